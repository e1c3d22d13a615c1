# ============================================================================
# global_place.tcl : top scan segments stitched by location
# ============================================================================

# Chain c enters the top's own segment at the scan_out[c] of u_lane3, the
# last partition on the chain, and leaves at the port scan_out[c].
set ::scan_chains 8
set ::scan_heads {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend ::scan_heads "u_lane3/scan_out\[$chain\]"
}
set ::scan_keep {*u_sync_*}
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
