# ============================================================================
# post_pdn.tcl : the partition's POST_PDN hook
# ============================================================================
#
# Legal landing vias on the banks' M4 supply pins, then the M3 landings of
# the grid's via stacks drawn 40 nm tall (see each script's header).

source [file join [file dirname [info script]] .. common bank_vias.tcl]
source [file join [file dirname [info script]] .. common grid_landings.tcl]
