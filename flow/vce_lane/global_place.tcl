# ============================================================================
# global_place.tcl : scan chains of the lane
# ============================================================================

set ::scan_chains 8
source $::env(LANE_ROOT)/flow/common/scan_stitch.tcl
