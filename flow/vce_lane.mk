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

# The LEF, then one timing model a corner, each in a session of its own
LANE_ABSTRACT_SOURCE ?= 6_final
LANE_ABSTRACT_DIR     = $(if $(filter 6_%,$(LANE_ABSTRACT_SOURCE)),$(LANE_FINAL),$(LANE_RESULTS))
LANE_VIEWS           ?= $(LANE_WORK)/views
LANE_LIBS = $(shell $(LANE_FLOW) -s --no-print-directory print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
LANE_VIEW = LANE_ROOT=$(LANE_REPO) LANE_RESULTS=$(LANE_ABSTRACT_DIR) LANE_SOURCE=$(LANE_ABSTRACT_SOURCE) LANE_VIEWS=$(LANE_VIEWS) \
            LANE_SDC=$(LANE_REPO)/constraints/vce_lane.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
            openroad -no_init -exit -threads $(LANE_CORES) $(LANE_REPO)/flow/vce_lane/abstract.tcl

vce_lane-abstract:
	$(call STAMP_CHECK,vce_lane)
	$(call STAMP_KEPT,vce_lane,abstract) || $(MAKE) --no-print-directory vce_lane-abstract-run
	$(call STAMP_RECORD,vce_lane,abstract)

vce_lane-abstract-run:
	mkdir -p $(LANE_VIEWS)
	LANE_VIEW=lef $(LANE_VIEW) > $(LANE_WORK)/abstract_lef.log 2>&1
	LANE_VIEW=slow LANE_LIBS="$(call LANE_LIBS,SLOW)" $(LANE_VIEW) > $(LANE_WORK)/abstract_slow.log 2>&1
	LANE_VIEW=typical LANE_LIBS="$(call LANE_LIBS,TYPICAL)" $(LANE_VIEW) > $(LANE_WORK)/abstract_typical.log 2>&1
	LANE_VIEW=fast LANE_LIBS="$(call LANE_LIBS,FAST)" $(LANE_VIEW) > $(LANE_WORK)/abstract_fast.log 2>&1

# ============================================================================
# Checks
# ============================================================================

LANE_CHECKED ?= $(LANE_RESULTS)/3_3_place_gp.odb
LANE_CHECK    = CHECK_LEVEL=vce_lane CHECK_CONFIG=$(LANE_REPO)/flow/vce_lane/config.mk \
                openroad -no_init -exit -threads 1 $(LANE_REPO)/scripts/check_floorplan.tcl

vce_lane-check-floorplan:
	CHECK_ODB=$(LANE_CHECKED) $(LANE_CHECK)

# The check must fail on a copy with one pin moved, and without a database
vce_lane-check-floorplan-fault:
	CASE_ODB=$(LANE_CHECKED) CASE_OUT=$(LANE_WORK)/moved_pin.odb \
	    openroad -no_init -exit $(LANE_REPO)/tests/cases/check_floorplan_moved_pin.tcl \
	    > $(LANE_WORK)/moved_pin.log 2>&1
	if CHECK_ODB=$(LANE_WORK)/moved_pin.odb $(LANE_CHECK) > $(LANE_WORK)/check_moved_pin.log 2>&1; then \
	    echo "check_floorplan passed a moved pin"; exit 1; fi
	grep 'MISS pins rx_sample\[5\]: on south edge, wanted north' $(LANE_WORK)/check_moved_pin.log
	if CHECK_ODB=$(LANE_WORK)/no_such.odb $(LANE_CHECK) > $(LANE_WORK)/check_no_odb.log 2>&1; then \
	    echo "check_floorplan passed without a database"; exit 1; fi
	grep 'MISS inputs' $(LANE_WORK)/check_no_odb.log

vce_lane-clean:
	rm -rf $(LANE_WORK)
