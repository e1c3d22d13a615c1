# ============================================================================
# scan.tcl : scan flops for the top's own registers
# ============================================================================

# Every flop except the synchronizer stages becomes a scan flop before
# placement, with scan_en on its enable.
set ::scan_enable_port scan_en
set ::scan_keep        {*u_sync_*}
source [file join [file dirname [info script]] .. common scan_swap.tcl]
