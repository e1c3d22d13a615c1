# ============================================================================
# config.mk : ORFS settings of the lane partition
# ============================================================================

export DESIGN_NAME     = vce_lane
export DESIGN_NICKNAME = vce_lane
export PLATFORM        = asap7

LANE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)
export LANE_FLOW LANE_ROOT

# ============================================================================
# Sources
# ============================================================================

# The module files that the partition's design description lists, so that a
# change to a top-only module leaves the partition's stages as they are
LANE_DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                       $(LANE_ROOT)/designs/vce_lane.json)
ifeq ($(strip $(LANE_DESIGN_FILES)),)
$(error no module files read from $(LANE_ROOT)/designs/vce_lane.json)
endif
export VERILOG_FILES ?= $(addprefix $(LANE_ROOT)/,$(LANE_DESIGN_FILES))

# The flow reads the mode-free form of the SDC. SDC_FILE is unset after the
# tree is built, so the hooks take the path from LANE_SDC.
export SDC_FILE = $(LANE_ROOT)/constraints/vce_lane.sdc
export LANE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical is used only for the partition's own timing model
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# The stock adder map and the generic ABC pass both give slow trees here.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ============================================================================
# Floorplan
# ============================================================================

# Outline 137 x 85.05 um (315 rows), so that the cells of the current RTL
# fill about 53% of the core less the banks once the tree and repairs are
# in; core margin 1.08 um all round
LANE_WIDTH  = 137.0
LANE_HEIGHT = 85.05
LANE_MARGIN = 1.08
export DIE_AREA  = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = $(LANE_MARGIN) $(LANE_MARGIN) \
                   $(shell awk 'BEGIN { printf "%.3f %.3f", $(LANE_WIDTH) - $(LANE_MARGIN), $(LANE_HEIGHT) - $(LANE_MARGIN) }')

export POST_FLOORPLAN_TCL  = $(LANE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export PDN_TCL             = $(LANE_FLOW)/pdn.tcl
# pdngen's landing vias on the banks' M4 pins are replaced by legal ones,
# and the grid's M3 landings are drawn 40 nm tall
export POST_PDN_TCL        = $(LANE_FLOW)/post_pdn.tcl

# Keep-out around each bank, in um; tapcell cuts the rows to the same edge
export LANE_BANK_HALO     = 2.16
export MACRO_ROWS_HALO_X  = $(LANE_BANK_HALO)
export MACRO_ROWS_HALO_Y  = $(LANE_BANK_HALO)

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/global_place.tcl

# ============================================================================
# Clock tree
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(LANE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
