# ============================================================================
# vce_lane.mk : flow targets of the lane partition
# ============================================================================

LANE_REPO    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LANE_WORK    ?= $(LANE_REPO)/build/flow/vce_lane
LANE_RESULTS  = $(LANE_WORK)/results/asap7/vce_lane/base
# The thread count is part of every stage's stamp, and the runs of record
# used 8, so a stage called alone keeps them only at that count.
LANE_CORES   ?= 8
FLOW_HOME    ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_FLOW = $(MAKE) -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(LANE_REPO)/flow/vce_lane/config.mk \
            WORK_HOME=$(LANE_WORK) \
            NUM_CORES=$(LANE_CORES) \
            DONT_USE_CELLS='$(LANE_DONT_USE)' \
            $(if $(LANE_VERILOG),VERILOG_FILES='$(LANE_VERILOG)')

.PHONY: vce_lane-synth vce_lane-floorplan vce_lane-global-place vce_lane-place \
        vce_lane-cts vce_lane-route vce_lane-final vce_lane-eco vce_lane-eco-run \
        vce_lane-abstract vce_lane-abstract-run \
        vce_lane-check-floorplan vce_lane-check-floorplan-fault vce_lane-clean

# ============================================================================
# Stages
# ============================================================================

vce_lane-synth:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_RUN,vce_lane,$(LANE_FLOW) synth)

vce_lane-floorplan:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_RUN,vce_lane,$(LANE_FLOW) floorplan)

# Synthesis to global placement with the scan chains stitched: the part CI runs
vce_lane-global-place:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_RUN,vce_lane,$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb)

vce_lane-place:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_RUN,vce_lane,$(LANE_FLOW) place)

vce_lane-cts:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_RUN,vce_lane,$(LANE_FLOW) cts)

vce_lane-route:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_RUN,vce_lane,$(LANE_FLOW) route)

vce_lane-final:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_RUN,vce_lane,$(LANE_FLOW) finish)

# ============================================================================
# ECO on the routed partition
# ============================================================================

# Slew, setup and hold repair with the final report's parasitics, written as
# the flow variant "eco", whose final report and GDS the flow then makes
LANE_FINAL = $(LANE_WORK)/results/asap7/vce_lane/eco
LANE_ECO_HOLD_MARGIN ?= 10

vce_lane-eco:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_KEPT,vce_lane,eco) || $(MAKE) --no-print-directory vce_lane-eco-run
	$(call STAMP_RECORD,vce_lane,eco)

vce_lane-eco-run:
	mkdir -p $(LANE_FINAL) $(LANE_WORK)/logs/asap7/vce_lane/eco $(LANE_WORK)/reports/asap7/vce_lane/eco
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_FINAL)/6_1_fill.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_FINAL)/5_route.sdc
	ECO_IN=$(LANE_RESULTS)/6_final.odb ECO_OUT=$(LANE_FINAL)/6_1_fill.odb \
	ECO_SDC=$(LANE_REPO)/constraints/vce_lane.sdc ECO_SPEF=$(LANE_RESULTS)/6_final.spef \
	ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) ECO_REPORTS=$(LANE_WORK)/reports/asap7/vce_lane/eco \
	    $(LANE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(LANE_REPO)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(LANE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# One step again without its inputs, e.g. vce_lane-do-4_1_cts
vce_lane-do-%:
	$(LANE_FLOW) do-$*

# ============================================================================
# Views
# ============================================================================

# The LEF, then one timing model a corner, each in a session of its own.
# The models are made as the hand-off's are (scripts/handoff/model.tcl and
# model_drive.tcl): clock to output measured at every load of its index with
# the derates at 1.0, so that the top's derates apply to them as to the
# cells, and check values from the derated paths with the budget's driver on
# every input, less that driver's delay into the model pin. The top reads one
# file a corner, which holds the late and the early output arcs side by side
# under complementary conditions on the clock pin, so that setup reads the
# late and hold the early arcs at every corner (scripts/handoff/merge_views.py).
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_ABSTRACT_DIR     = $(if $(filter 6_%,$(LANE_ABSTRACT_SOURCE)),$(LANE_FINAL),$(LANE_RESULTS))
LANE_VIEWS           ?= $(LANE_WORK)/views
LANE_MODELS           = $(LANE_VIEWS)/models
LANE_LIBS = $(shell $(LANE_FLOW) -s --no-print-directory print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
LANE_VIEW = LANE_ROOT=$(LANE_REPO) LANE_RESULTS=$(LANE_ABSTRACT_DIR) LANE_SOURCE=$(LANE_ABSTRACT_SOURCE) LANE_VIEWS=$(LANE_VIEWS) \
            openroad -no_init -exit -threads $(LANE_CORES) $(LANE_REPO)/flow/vce_lane/abstract.tcl

LANE_MODEL_SESSION = HANDOFF_ROOT=$(LANE_REPO) HANDOFF_PLATFORM=$(FLOW_HOME)/platforms/asap7 HANDOFF_LEVEL=vce_lane \
    HANDOFF_DB_NAMES=as_built \
    HANDOFF_ODB=$(LANE_ABSTRACT_DIR)/$(LANE_ABSTRACT_SOURCE).odb \
    HANDOFF_SPEF=$(if $(filter 6_%,$(LANE_ABSTRACT_SOURCE)),$(LANE_ABSTRACT_DIR)/$(LANE_ABSTRACT_SOURCE).spef,placement)
LANE_MODEL_FILES = HANDOFF_CORNER=$(1) HANDOFF_CHECKS=$(LANE_MODELS)/vce_lane_$(1).checks \
    HANDOFF_MODEL=$(LANE_MODELS)/vce_lane_$(1).lib HANDOFF_MODEL_EARLY=$(LANE_MODELS)/vce_lane_$(1)_early.lib

# $(1) corner, $(2) view name. Each view holds the late and the early output
# arcs side by side (scripts/handoff/merge_views.py), so that the top reads
# setup from the late and hold from the early tables at every corner, and
# the register clock insertion behind the clock pin, with which the top
# matches its own leaves (flow/coquimbo_vce/post_cts.tcl). Views of a placed
# partition (CI) have no clock tree: the clock reaches its registers over one
# unbuffered net's placement estimate (422 ps at SS in late analysis), and
# the late and early tables, each taken less that arrival in its own
# analysis, put the early tables up to 85 ps above the late ones, which
# merge_views.py refuses. Those views keep the late model alone, for the
# top's synthesis.
define LANE_TIMING_VIEW
	$(LANE_MODEL_SESSION) HANDOFF_MODE=func HANDOFF_CORNER=$(1) HANDOFF_SDC=$(LANE_REPO)/constraints/vce_lane.sdc \
	    HANDOFF_OUT=$(LANE_MODELS)/vce_lane_func_$(1).sdc HANDOFF_SLACK=$(LANE_MODELS)/vce_lane_func_$(1).slack \
	    openroad -no_init -exit -threads $(LANE_CORES) $(LANE_REPO)/scripts/handoff/sdc.tcl \
	    > $(LANE_WORK)/abstract_$(2)_sdc.log 2>&1
	$(LANE_MODEL_SESSION) $(call LANE_MODEL_FILES,$(1)) HANDOFF_SDC=$(LANE_MODELS)/vce_lane_model.sdc \
	    HANDOFF_SOURCE_SDC=$(LANE_REPO)/constraints/vce_lane.sdc HANDOFF_OUT=$(LANE_MODELS)/vce_lane_$(1).lib \
	    HANDOFF_EARLY=$(LANE_MODELS)/vce_lane_$(1)_early.lib \
	    HANDOFF_CLOCK=$(LANE_VIEWS)/vce_lane_$(2).clock HANDOFF_CLOCK_DRIVER=$(LANE_CLOCK_DRIVER) \
	    openroad -no_init -exit -threads $(LANE_CORES) $(LANE_REPO)/scripts/handoff/model.tcl \
	    > $(LANE_WORK)/abstract_$(2).log 2>&1
	$(LANE_MODEL_SESSION) $(call LANE_MODEL_FILES,$(1)) HANDOFF_NETLIST=$(LANE_MODELS)/vce_lane.v \
	    HANDOFF_DRIVE_SDC=$(LANE_MODELS)/vce_lane_func_$(1).sdc \
	    HANDOFF_OUT=$(LANE_MODELS)/vce_lane_$(1)_final.lib HANDOFF_EARLY=$(LANE_MODELS)/vce_lane_$(1)_final_early.lib \
	    sta -no_init -exit -threads $(LANE_CORES) $(LANE_REPO)/scripts/handoff/model_drive.tcl \
	    > $(LANE_WORK)/abstract_$(2)_drive.log 2>&1
	$(if $(filter 6_%,$(LANE_ABSTRACT_SOURCE)),python3 $(LANE_REPO)/scripts/handoff/merge_views.py \
	    $(LANE_MODELS)/vce_lane_$(1)_final.lib $(LANE_MODELS)/vce_lane_$(1)_final_early.lib $(LANE_VIEWS)/vce_lane_$(2).lib,\
	    cp $(LANE_MODELS)/vce_lane_$(1)_final.lib $(LANE_VIEWS)/vce_lane_$(2).lib)
endef

vce_lane-abstract:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_KEPT,vce_lane,abstract) || $(MAKE) --no-print-directory vce_lane-abstract-run
	$(call STAMP_RECORD,vce_lane,abstract)

vce_lane-abstract-run:
	rm -rf $(LANE_MODELS)
	mkdir -p $(LANE_VIEWS) $(LANE_MODELS)
	LANE_VIEW=lef $(LANE_VIEW) > $(LANE_WORK)/abstract_lef.log 2>&1
	$(LANE_MODEL_SESSION) HANDOFF_OUT=$(LANE_MODELS)/vce_lane.v \
	    openroad -no_init -exit $(LANE_REPO)/scripts/handoff/netlist.tcl > $(LANE_WORK)/abstract_netlist.log 2>&1
	grep -q '^[[:space:]]*set_driving_cell' $(LANE_REPO)/constraints/vce_lane.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $(LANE_REPO)/constraints/vce_lane.sdc > $(LANE_MODELS)/vce_lane_model.sdc
	$(call LANE_TIMING_VIEW,SS,slow)
	$(call LANE_TIMING_VIEW,TT,typical)
	$(call LANE_TIMING_VIEW,FF,fast)

# ============================================================================
# Views read back
# ============================================================================

# Each timing view, read in a wrapper as the top reads it, must give the port
# slacks of the partition netlist with the same parasitics and plain SDC, at
# every corner, setup and hold, within the hand-off's model tolerance. The
# clock pin is driven by the cell that drives it in the top (clock_lane in
# flow/coquimbo_vce/pre_cts.tcl). By default the session reads the netlist,
# plain SDCs and parasitics that the views were made from. The hand-off's
# files, with sign-off's parasitics, serve by LANE_CHECK_FILES=handoff.
LANE_CHECK_FILES  ?= flow
LANE_CHECK_VIEWS  ?= $(LANE_WORK)/views_check
LANE_CLOCK_DRIVER ?= BUFx6f_ASAP7_75t_L
LANE_VIEW_TOLERANCE ?= 10
LANE_HANDOFF      ?= $(LANE_REPO)/build/handoff
LANE_CHECK_SOURCE  = $(if $(filter handoff,$(LANE_CHECK_FILES)),$(LANE_HANDOFF),$(LANE_MODELS))
LANE_CHECK_SPEF    = $(if $(filter handoff,$(LANE_CHECK_FILES)),$(LANE_HANDOFF)/vce_lane_$(1).spef,$(LANE_ABSTRACT_DIR)/$(LANE_ABSTRACT_SOURCE).spef)

# $(1) step, $(2) corner, $(3) reference slack file or none, $(4) log name;
# the shell variable view names the view of the corner
LANE_READBACK = HANDOFF_ROOT=$(LANE_REPO) HANDOFF_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
    HANDOFF_STEP=$(1) HANDOFF_LEVEL=vce_lane HANDOFF_MODE=func HANDOFF_CORNER=$(2) \
    HANDOFF_VIEWS=$(LANE_CHECK_VIEWS) HANDOFF_SLACK=$(LANE_CHECK_VIEWS)/$(4).slack \
    HANDOFF_REFERENCE=$(3) HANDOFF_TOLERANCE=$(LANE_VIEW_TOLERANCE) \
    HANDOFF_MODEL=$(LANE_VIEWS)/vce_lane_$${view}.lib HANDOFF_MODEL_EARLY=$(LANE_VIEWS)/vce_lane_$${view}.lib \
    HANDOFF_SAMPLES='rx_sample[5] rx_symbol[64] rx_valid rd_req rd_addr[3] cfg_enable est_release rd_data[40] rd_valid est_done scan_in[2] scan_out[2]' \
    sta -no_init -exit -threads $(LANE_CORES) $(LANE_REPO)/scripts/handoff/readback.tcl > $(LANE_CHECK_VIEWS)/$(4).log 2>&1

.PHONY: vce_lane-check-views
vce_lane-check-views:
	@rm -rf $(LANE_CHECK_VIEWS)
	@mkdir -p $(LANE_CHECK_VIEWS)
	@ln -s $(LANE_CHECK_SOURCE)/vce_lane.v $(LANE_CHECK_VIEWS)/vce_lane.v
	@failed=0; \
	for corner in SS TT FF; do \
	    case $${corner} in SS) view=slow;; TT) view=typical;; *) view=fast;; esac; \
	    ln -s $(call LANE_CHECK_SPEF,$${corner}) $(LANE_CHECK_VIEWS)/vce_lane_$${corner}.spef; \
	    { cat $(LANE_CHECK_SOURCE)/vce_lane_func_$${corner}.sdc; echo; \
	      echo "# The clock pin as the top's clock_lane buffer drives it"; \
	      echo "set_driving_cell -lib_cell $(LANE_CLOCK_DRIVER) -pin Y [get_ports clk]"; \
	    } > $(LANE_CHECK_VIEWS)/vce_lane_func_$${corner}.sdc; \
	    if ! $(call LANE_READBACK,netlist,$${corner},none,netlist_$${corner}); then \
	        echo "FAIL  partition netlist $${corner}, see $(LANE_CHECK_VIEWS)/netlist_$${corner}.log"; failed=1; continue; \
	    fi; \
	    if $(call LANE_READBACK,model,$${corner},$(LANE_CHECK_VIEWS)/netlist_$${corner}.slack,view_$${corner}); then \
	        echo "PASS  view vce_lane_$${view}.lib against the netlist at $${corner}"; \
	    else \
	        echo "FAIL  view vce_lane_$${view}.lib at $${corner}, see $(LANE_CHECK_VIEWS)/view_$${corner}.log"; failed=1; \
	    fi; \
	    grep -E '^(MISS|largest) ' $(LANE_CHECK_VIEWS)/view_$${corner}.log | head -12 | sed 's/^/      /'; \
	done; \
	exit $$failed

# The fast view read against the netlist at SS must fail. It takes the
# netlist session that vce_lane-check-views leaves.
.PHONY: vce_lane-check-views-bad
vce_lane-check-views-bad:
	@view=fast; \
	if [ ! -s $(LANE_CHECK_VIEWS)/netlist_SS.slack ]; then \
	    echo "FAIL  no netlist session in $(LANE_CHECK_VIEWS), run vce_lane-check-views first"; exit 1; fi; \
	if $(call LANE_READBACK,model,SS,$(LANE_CHECK_VIEWS)/netlist_SS.slack,bad_view_SS); then \
	    echo "FAIL  the fast view read at SS: the check passed"; exit 1; fi; \
	grep -q '^MISS setup: output' $(LANE_CHECK_VIEWS)/bad_view_SS.log || \
	    { echo "FAIL  the fast view read at SS: no output setup miss in $(LANE_CHECK_VIEWS)/bad_view_SS.log"; exit 1; }; \
	echo "PASS  the fast view read at SS: failed as it must"

# ============================================================================
# Checks
# ============================================================================

LANE_CHECKED ?= $(LANE_RESULTS)/3_3_place_gp.odb
LANE_CHECK    = CHECK_LEVEL=vce_lane CHECK_CONFIG=$(LANE_REPO)/flow/vce_lane/config.mk \
                openroad -no_init -exit -threads 1 $(LANE_REPO)/scripts/check_floorplan.tcl

vce_lane-check-floorplan:
	CHECK_ODB=$(LANE_CHECKED) $(LANE_CHECK)

# The check must fail on a copy with one pin moved, on a copy with a spare
# flop on the clock, and without a database
vce_lane-check-floorplan-fault:
	CASE_ODB=$(LANE_CHECKED) CASE_OUT=$(LANE_WORK)/moved_pin.odb \
	    openroad -no_init -exit $(LANE_REPO)/tests/cases/check_floorplan_moved_pin.tcl \
	    > $(LANE_WORK)/moved_pin.log 2>&1
	if CHECK_ODB=$(LANE_WORK)/moved_pin.odb $(LANE_CHECK) > $(LANE_WORK)/check_moved_pin.log 2>&1; then \
	    echo "check_floorplan passed a moved pin"; exit 1; fi
	grep 'MISS pins rx_sample\[5\]: on south edge, wanted north' $(LANE_WORK)/check_moved_pin.log
	CASE_ODB=$(LANE_CHECKED) CASE_OUT=$(LANE_WORK)/spare_clock.odb \
	    openroad -no_init -exit $(LANE_REPO)/tests/cases/check_floorplan_spare_clock.tcl \
	    > $(LANE_WORK)/spare_clock.log 2>&1
	if CHECK_ODB=$(LANE_WORK)/spare_clock.odb $(LANE_CHECK) > $(LANE_WORK)/check_spare_clock.log 2>&1; then \
	    echo "check_floorplan passed a spare flop on the clock"; exit 1; fi
	grep 'MISS chains: 1 of [0-9]* scan flops are on no chain' $(LANE_WORK)/check_spare_clock.log
	if CHECK_ODB=$(LANE_WORK)/no_such.odb $(LANE_CHECK) > $(LANE_WORK)/check_no_odb.log 2>&1; then \
	    echo "check_floorplan passed without a database"; exit 1; fi
	grep 'MISS inputs' $(LANE_WORK)/check_no_odb.log

vce_lane-clean:
	rm -rf $(LANE_WORK)
