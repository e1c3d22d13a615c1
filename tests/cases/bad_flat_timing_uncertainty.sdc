# ============================================================================
# bad_flat_timing_uncertainty.sdc : top constraints with no setup margin left
# ============================================================================

# The project's constraints, then a setup uncertainty as long as the shift
# period of clk, so every clk path of a flat run must fail setup in either mode.
source [file join [file dirname [info script]] .. .. constraints coquimbo_vce.sdc]

set_clock_uncertainty -setup 10000 [get_clocks clk]
