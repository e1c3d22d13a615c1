# ============================================================================
# vce_lane.sdc : lane partition constraints, modes func and shift
# ============================================================================

# The sign-off modes are func and shift. With no mode set, the flow gets the
# func period with scan_en free, so that the shift paths also get hold repair.
# SDC_PORT_DRIVERS 0 leaves out the port drivers, and SDC_TIMING_MODEL 1 the
# func exception on scan_out, for the timing views.
proc lane_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set lane_mode    [lane_setting SDC_MODE flow]
set lane_drivers [lane_setting SDC_PORT_DRIVERS 1]
set lane_model   [lane_setting SDC_TIMING_MODEL 0]
if {$lane_mode ni {func shift flow}} {
    error "vce_lane.sdc: unknown SDC_MODE $lane_mode"
}

# ============================================================================
# Clock clk
# ============================================================================

set lane_period [expr {$lane_mode eq "shift" ? 10000.0 : 909.0}]

create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own arcs carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ============================================================================
# Modes
# ============================================================================

if {$lane_mode eq "func"} {
    # The top holds scan_en low in operation, so only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
}

if {$lane_mode eq "shift"} {
    # Scan shift holds scan_en high, so the chains through SI are timed.
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Port environment
# ============================================================================

if {$lane_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers behind the
# ports, so one set holds in all four placements. Each group's figures are
# derived in the budget sheet from the measured use of both sides.
source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival clk]
set lane_shift   [expr {$lane_mode eq "shift"}]

# Outside share by group: max in func, max in shift, min in both
proc lane_budget {group side} {
    set budgets {
        rx       {370 4880 -25}
        control  {460 5010  -5}
        readout  {380 4920 -30}
        scan_in  {465 5925 -40}
        scan_out {380 5220   0}
    }
    lassign [dict get $budgets $group] func shift min
    if {$side eq "min"} { return $min }
    return [expr {$::lane_shift ? $shift : $func}]
}

# ============================================================================
# Lane input bus (north)
# ============================================================================

# The top's retiming register sits close to the pins, so its data can arrive
# before the mean clock arrival. The partition repairs that hold.
set lane_rx [get_ports {rx_valid rx_sample[*] rx_symbol[*]}]
set_input_delay {*}$lane_outside -max [lane_budget rx max] $lane_rx
set_input_delay {*}$lane_outside -min [lane_budget rx min] $lane_rx

# ============================================================================
# Reset, enable and readout (south)
# ============================================================================

set lane_control [get_ports {rst_n cfg_enable rd_req rd_addr[*] est_release}]
set_input_delay {*}$lane_outside -max [lane_budget control max] $lane_control
set_input_delay {*}$lane_outside -min [lane_budget control min] $lane_control

set lane_readout [get_ports {rd_valid rd_data[*] est_done est_dropped}]
set_output_delay {*}$lane_outside -max [lane_budget readout max] $lane_readout
set_output_delay {*}$lane_outside -min [lane_budget readout min] $lane_readout

# ============================================================================
# Scan (west in, east out)
# ============================================================================

# The flow times scan_en at the func period only to repair hold on the shift
# paths. Its setup belongs to shift, at 10 ns, so the flow gives it no budget
# outside rather than buffer the enable tree for a period it never runs at.
# Both sign-off modes hold scan_en by case analysis, so its figures bind in
# the flow only.
set lane_enable_max [expr {$lane_mode eq "flow" ? 0 : [lane_budget scan_in max]}]

set lane_scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$lane_outside -max [lane_budget scan_in max] [get_ports {scan_in[*]}]
set_input_delay {*}$lane_outside -max $lane_enable_max          [get_ports scan_en]
set_input_delay {*}$lane_outside -min [lane_budget scan_in min] $lane_scan_in

set lane_scan_out [get_ports {scan_out[*]}]
set_output_delay {*}$lane_outside -max [lane_budget scan_out max] $lane_scan_out
set_output_delay {*}$lane_outside -min [lane_budget scan_out min] $lane_scan_out

# The timing views keep this path, because the top times its chains
# through them in shift.
if {$lane_mode eq "func" && !$lane_model} {
    # scan_out feeds only the next segment's scan_in, which a scan flop takes
    # while scan_en is high. func holds scan_en low, so nothing captures it.
    set_false_path -to $lane_scan_out
}
