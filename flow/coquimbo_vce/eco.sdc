# ============================================================================
# eco.sdc : top constraints for the routed ECO
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. constraints coquimbo_vce.sdc]

# The ECO times the flow's extraction, which read coef0_ready into u_stream0
# 1.2 ps better than sign-off's in run R11 (+0.45 against -0.72 ps). Setup
# is repaired with 5 ps in hand to cover that difference.
set_clock_uncertainty -setup 30 [all_clocks]
