# ============================================================================
# config.mk : ORFS settings of the top level coquimbo_vce
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/coquimbo_vce

export DESIGN_NAME     = coquimbo_vce
export DESIGN_NICKNAME = coquimbo_vce
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Partition and SRAM views
# ----------------------------------------------------------------------------
LANE_VIEWS      ?= $(PROJECT_ROOT)/build/flow/vce_lane/views
VCE_LANE_LEF    ?= $(LANE_VIEWS)/vce_lane.lef
VCE_LANE_LIB_SS ?= $(LANE_VIEWS)/vce_lane_slow.lib
VCE_LANE_LIB_FF ?= $(LANE_VIEWS)/vce_lane_fast.lib
VCE_LANE_GDS    ?= $(PROJECT_ROOT)/build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.gds
SRAM_LEF         = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS = $(VCE_LANE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(VCE_LANE_LIB_SS) $(SRAM_LIB)
export ADDITIONAL_GDS  = $(VCE_LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# vce_lane is a black box read from its Liberty view. Its own file stays out
# of the list, because the reader takes the genvar of a black-boxed module
# for a parameter and then fails to bind the instances. Its units are never
# elaborated below the black box.
export VERILOG_FILES         ?= $(filter-out $(PROJECT_ROOT)/rtl/vce_lane.v,$(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE               = $(PROJECT_ROOT)/constraints/coquimbo_vce.sdc
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT
export SYNTH_HIERARCHICAL     = 0

# The stock adder map builds ripple chains of HAxp5 and FAx1, which the
# divider's quotient conversion cannot afford at 909 ps.
export ADDER_MAP_FILE        :=

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VCE_LANE_LIB_SS) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VCE_LANE_LIB_FF) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Four partitions in a row with channels of 6, 8, 8, 40 (top core), 8, 8 and
# 6 um across and of 10 um along the north and south edges, so the outline
# follows the partition's size.
LANE_SIZE  := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(VCE_LANE_LEF) 2>/dev/null)
DIE_WIDTH  := $(shell echo $(LANE_SIZE) | awk '{printf "%.3f", 4 * $$1 + 84}')
DIE_HEIGHT := $(shell echo $(LANE_SIZE) | awk '{printf "%.3f", $$2 + 20}')
CORE_EDGE  := $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54}')

export DIE_AREA             = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA            = 0.540 0.540 $(CORE_EDGE)
export FOOTPRINT_TCL        = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.08
export MACRO_PLACE_HALO     = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepouts.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl
# The grid's M3 landings are drawn 40 nm tall
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/common/grid_landings.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export TNS_END_PERCENT       = 100
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# The placement stage clears the floorplan's variables, so the fences
# take the row halo under a name of their own.
export TOP_FENCE_HALO_Y      = $(MACRO_ROWS_HALO_Y)

# The stock flow repairs setup only after the tree, so a first pass runs on
# the placed database.
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the SDC is read again after it. The flow
# unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)
export TOP_LANE_LIB_SLOW      = $(VCE_LANE_LIB_SS)
export TOP_LANE_CLOCK_SLOW    = $(LANE_VIEWS)/vce_lane_slow.clock
export TOP_LANE_CLOCK_FAST    = $(LANE_VIEWS)/vce_lane_fast.clock
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
# Hold is repaired in full only on the routed database, with the extracted
# parasitics (coquimbo_vce-eco). Before routing, the estimate of the lane
# input paths reads about 23 ps more pessimistic than sign-off, so repair
# there takes only what lies beyond that.
export HOLD_SLACK_MARGIN      = -20
# The ECO stage's own steps after its hold repair: the top's side of the
# partition output budgets (flow/coquimbo_vce/eco_budgets.tcl) and LVT for
# a slew pin's driver of the largest RVT size (eco_slew_vt.tcl)
export ECO_AFTER_REPAIR       = $(TOP_FLOW_DIR)/eco_after_repair.tcl
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# test_mode selects the ring clock ahead of the port budgets' reference
# pins, and the stage metrics at global route then run without end.
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
