# ============================================================================
# bad_flat_timing_virtual_clock.sdc : a port budget on a clock without registers
# ============================================================================

# The project's constraints, then a second budget on coef0_ready against a
# virtual clock. flat_timing.tcl finds no register of that clock to measure
# a reference on, so it must stop with a MISS.
source [file join [file dirname [info script]] .. .. constraints coquimbo_vce.sdc]

create_clock -name board_clk -period 909
set_input_delay -clock board_clk -max 365 -add_delay [get_ports coef0_ready]
