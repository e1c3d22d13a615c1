# ============================================================================
# bad_clock_report_ocv_derate.sdc : top constraints with 50% OCV on the clock
# ============================================================================

# The project's constraints, then clock derates of 0.5 early and 1.5 late,
# which leave the nominal arrivals as they are. The OCV skew of
# clock_report.tcl at FF then reads more than twice its limit of 100 ps,
# while the late insertion stays under 595 ps.
source [file join [file dirname [info script]] .. .. constraints coquimbo_vce.sdc]

set_timing_derate -clock -early 0.5
set_timing_derate -clock -late  1.5
