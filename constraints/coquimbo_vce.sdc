# ============================================================================
# coquimbo_vce.sdc : top-level constraints, modes func and shift
# ============================================================================

# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE. The flow
# sets none and runs with func clocks and scan_en and test_mode left free, so
# that shift paths also get hold repair.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift}} {
    error "coquimbo_vce.sdc: unknown mode $sdc_mode"
}

set lane_inputs   [get_ports {rx*_valid rx*_sample[*] rx*_symbol[*]}]
set coef_inputs   [get_ports {coef*_ready}]
set coef_outputs  [get_ports {coef*_valid coef*_first coef*_last coef*_data[*]}]
set ring_inputs   [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs  [get_ports {ring_out_valid ring_out_data[*]}]
set test_inputs   [get_ports {scan_en test_mode}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]
set reset_inputs  [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk      -period 909  [get_ports clk]
    create_clock -name ring_clk -period 4000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds both test inputs low, so the ring node runs on
# ring_clk and the clock gates follow their enables.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift holds both high, so every ring register shifts on clk through
# the clock mux and every clock gate is open.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Each partition ties the three low bits of its energy field to 0, because
# the energy is a multiple of 8. Their views have no arc to these pins, so
# the response repeater registers behind them are held at 0 here.
set_case_analysis 0 [get_pins {u_lane*/rd_data[0] u_lane*/rd_data[1] u_lane*/rd_data[2]}]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The coefficient banks have a typical view alone, so their arcs get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0  [all_outputs]
set_load 10.0 $ring_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Lane input and coefficient stream, on clk
if {$sdc_mode ne "shift"} {
    set_input_delay  {*}$core_outside -max 320 $lane_inputs
    set_input_delay  {*}$core_outside -min 0   $lane_inputs
    set_input_delay  {*}$core_outside -max 365 $coef_inputs
    set_input_delay  {*}$core_outside -min 0   $coef_inputs
    set_output_delay {*}$core_outside -max 365 $coef_outputs
    set_output_delay {*}$core_outside -min 0   $coef_outputs
}

# Ring, on ring_clk
if {$sdc_mode ne "shift"} {
    set ring_outside [at_mean_arrival ring_clk]
    set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
    set_input_delay  {*}$ring_outside -min 0    $ring_inputs
    set_output_delay {*}$ring_outside -max 2000 $ring_outputs
    set_output_delay {*}$ring_outside -min 0    $ring_outputs
}

# Test inputs and scan, on clk
if {$sdc_mode eq "shift"} {
    set_input_delay  {*}$core_outside -max 2000 $scan_inputs
    set_input_delay  {*}$core_outside -min 0    $scan_inputs
    set_output_delay {*}$core_outside -max 2000 $scan_outputs
    set_output_delay {*}$core_outside -min 0    $scan_outputs
    set_input_delay  {*}$core_outside -max 2000 $test_inputs
    set_input_delay  {*}$core_outside -min 0    $test_inputs
} else {
    set_input_delay  {*}$core_outside -max 182 $scan_inputs
    set_input_delay  {*}$core_outside -min 0   $scan_inputs
    set_output_delay {*}$core_outside -max 182 $scan_outputs
    set_output_delay {*}$core_outside -min 0   $scan_outputs
    set_input_delay  {*}$core_outside -max 182 $test_inputs
    set_input_delay  {*}$core_outside -min 0   $test_inputs
}

# The flow times the test inputs on the 909 ps clock so that shift paths get
# hold repair. scan_en and test_mode are held low in func and change only
# between shift edges 10 ns apart in shift, so in the flow their setup is
# checked over 11 clk periods, with hold left at the launch edge.
if {$sdc_mode eq "flow"} {
    set_multicycle_path -setup 11 -from $test_inputs
    set_multicycle_path -hold  10 -from $test_inputs
}

# Every functional port in shift, on clk at 20% of the period
if {$sdc_mode eq "shift"} {
    set shift_inputs  [concat $lane_inputs $coef_inputs $ring_inputs]
    set shift_outputs [concat $coef_outputs $ring_outputs]
    set_input_delay  {*}$core_outside -max 2000 $shift_inputs
    set_input_delay  {*}$core_outside -min 0    $shift_inputs
    set_output_delay {*}$core_outside -max 2000 $shift_outputs
    set_output_delay {*}$core_outside -min 0    $shift_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asserted at any time and reach only the first
# stage of their two-flop synchronizers. The bound keeps the wire short and
# hold has no meaning for an asynchronous edge.
set_max_delay 900 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Ring crossings
# ----------------------------------------------------------------------------
# ring_clk is asynchronous to clk. The ring node and the register file trade
# a four-phase request and acknowledge through two-flop synchronizers, and
# the command and response words are held stable while the request or the
# acknowledge is high. The core reset state reaches the node through its own
# synchronizer. Each of these paths is bounded to one clk period, without
# clock latency, and has no hold check.
if {$sdc_mode ne "shift"} {
    set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Flow only
# ----------------------------------------------------------------------------
# With test_mode free, the ring registers are also clocked by clk through
# the clock mux. The ring ports belong to ring_clk alone, and shift mode
# times them against clk at its own period.
if {$sdc_mode eq "flow"} {
    set_false_path -from $ring_inputs -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -to $ring_outputs
}

# scan_en is held low in func, and in shift the ring registers run on clk,
# so its paths to ring_clk registers exist in neither mode.
if {$sdc_mode eq "flow"} {
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# test_mode changes only between modes, never while a clock runs, so the
# gating checks that the timer infers on the clock mux do not apply. Both
# signoff modes hold it by case analysis instead.
if {$sdc_mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}
