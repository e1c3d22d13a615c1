# ============================================================================
# global_place.tcl : scan chains and spare cells of the lane
# ============================================================================

set ::scan_chains 8
source $::env(LANE_ROOT)/flow/common/scan_stitch.tcl

# Spare groups on a 5 x 4 lattice, and more where a cell lies farther than
# 22 um from every group. The rule at the final database is 25 um, and the
# tree and repair cells added later stay close to the logic they serve.
set ::spare_lattice {5 4}
set ::spare_radius  22.0
source $::env(LANE_ROOT)/flow/common/spares.tcl
