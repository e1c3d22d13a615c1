# ============================================================================
# coquimbo_vce.mk : top-level flow stages through ORFS
# ============================================================================

TOP_WORK    := $(CURDIR)/$(BUILD)/flow/coquimbo_vce
TOP_CONFIG  := $(CURDIR)/flow/coquimbo_vce/config.mk
# Part of every stage's stamp (see flow/vce_lane.mk)
TOP_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: coquimbo_vce-synth coquimbo_vce-floorplan coquimbo_vce-place
.PHONY: coquimbo_vce-cts coquimbo_vce-route coquimbo_vce-final coquimbo_vce-clean coquimbo_vce-report

coquimbo_vce-synth:
	$(call STAMP_CHECK,coquimbo_vce)
	$(call STAMP_RUN,coquimbo_vce,$(TOP_ORFS) synth)

coquimbo_vce-floorplan:
	$(call STAMP_CHECK,coquimbo_vce)
	$(call STAMP_RUN,coquimbo_vce,$(TOP_ORFS) floorplan)

coquimbo_vce-place:
	$(call STAMP_CHECK,coquimbo_vce)
	$(call STAMP_RUN,coquimbo_vce,$(TOP_ORFS) place)

coquimbo_vce-cts:
	$(call STAMP_CHECK,coquimbo_vce)
	$(call STAMP_RUN,coquimbo_vce,$(TOP_ORFS) cts)

coquimbo_vce-route:
	$(call STAMP_CHECK,coquimbo_vce)
	$(call STAMP_RUN,coquimbo_vce,$(TOP_ORFS) route)

coquimbo_vce-final:
	$(call STAMP_CHECK,coquimbo_vce)
	$(call STAMP_RUN,coquimbo_vce,$(TOP_ORFS) finish)

coquimbo_vce-clean:
	rm -rf $(TOP_WORK)

# ============================================================================
# Stage reports
# ============================================================================

# Slack and clock arrival of one stage in one mode, each in a session of
# its own, e.g. make coquimbo_vce-report REPORT_STAGE=5_1_grt REPORT_MODE=shift
TOP_RESULTS       = $(TOP_WORK)/results/asap7/coquimbo_vce/base
REPORT_STAGE     ?= 4_cts
REPORT_MODE      ?= func
REPORT_PARASITICS = $(if $(filter 6_final,$(REPORT_STAGE)),$(TOP_RESULTS)/6_final.spef,$(if $(filter 5%,$(REPORT_STAGE)),global_routing,placement))

coquimbo_vce-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/coquimbo_vce/mode_report.tcl \
		REPORT_ODB=$(TOP_RESULTS)/$(REPORT_STAGE).odb REPORT_MODE=$(REPORT_MODE) \
		REPORT_PARASITICS=$(REPORT_PARASITICS) REPORT_GUIDES=$(TOP_RESULTS)/route.guide \
		RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)_$(REPORT_MODE)

# ============================================================================
# ECO on the routed top
# ============================================================================

# Slew, setup and hold repair with the final report's parasitics, written as
# the flow variant "eco", whose final report and GDS the flow then makes.
# A net that a repair changes loses its extracted parasitics and is timed
# without wires, so the first pass can leave setup misses that only its
# routed result shows. The second pass repairs that result with the
# extraction of the first pass's final report, and its setup repair changes
# cell sizes alone, which keep every net as extracted.
TOP_FINAL            = $(TOP_WORK)/results/asap7/coquimbo_vce/eco
TOP_ECO_HOLD_MARGIN ?= 3
# Outside hold wanted at each partition output after the repair
# (flow/coquimbo_vce/eco_budgets.tcl), and its delay cell
TOP_ECO_BUDGET_HOLD_MARGIN ?= 6
TOP_ECO_BUDGET_BUFFER      ?= BUFx2_ASAP7_75t_R

.PHONY: coquimbo_vce-eco coquimbo_vce-eco-run
coquimbo_vce-eco:
	$(call STAMP_CHECK,coquimbo_vce)
	$(call STAMP_KEPT,coquimbo_vce,eco) || $(MAKE) --no-print-directory coquimbo_vce-eco-run
	$(call STAMP_RECORD,coquimbo_vce,eco)

TOP_ECO_SIZING = -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# $(1) input database, $(2) its parasitics, $(3) log name, $(4) setup repair options
TOP_ECO_PASS = ECO_IN=$(1) ECO_OUT=$(TOP_FINAL)/6_1_fill.odb ECO_SETUP_OPTIONS='$(4)' \
	ECO_SDC=$(CURDIR)/flow/coquimbo_vce/eco.sdc ECO_SPEF=$(2) \
	ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_REPORTS=$(TOP_WORK)/reports/asap7/coquimbo_vce/eco \
	ECO_LANE_SDC=$(CURDIR)/constraints/vce_lane.sdc \
	ECO_LANE_CLOCKS='slow=$(LANE_VIEWS)/vce_lane_slow.clock fast=$(LANE_VIEWS)/vce_lane_fast.clock' \
	ECO_BUDGET_HOLD_MARGIN=$(TOP_ECO_BUDGET_HOLD_MARGIN) ECO_BUDGET_BUFFER=$(TOP_ECO_BUDGET_BUFFER) \
	    $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(3)

coquimbo_vce-eco-run:
	mkdir -p $(TOP_FINAL) $(TOP_WORK)/logs/asap7/coquimbo_vce/eco $(TOP_WORK)/reports/asap7/coquimbo_vce/eco
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/5_route.sdc
	$(call TOP_ECO_PASS,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,6_0_eco)
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	cp $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_0_routed.odb
	cp $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_0_routed.spef
	$(call TOP_ECO_PASS,$(TOP_FINAL)/6_0_routed.odb,$(TOP_FINAL)/6_0_routed.spef,6_0_eco_routed,$(TOP_ECO_SIZING))
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
