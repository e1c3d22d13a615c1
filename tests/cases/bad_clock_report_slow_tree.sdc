# ============================================================================
# bad_clock_report_slow_tree.sdc : top constraints with a clock tree three times slower
# ============================================================================

# The project's constraints, then a late derate of 3 on every clock path.
# Any tree of more than 200 ps then reads over the insertion limit of 595 ps
# in clock_report.tcl.
source [file join [file dirname [info script]] .. .. constraints coquimbo_vce.sdc]

set_timing_derate -clock -late 3.0
