# ============================================================================
# model.tcl : Liberty timing model of one level at one corner
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set level  [handoff_setting HANDOFF_LEVEL]
set corner [handoff_setting HANDOFF_CORNER]
set output [handoff_setting HANDOFF_OUT]

# ----------------------------------------------------------------------------
# Design with its extracted parasitics
# ----------------------------------------------------------------------------
source [handoff_setting HANDOFF_PLATFORM]/liberty_suppressions.tcl

# clk and ring_clk share no period, which the timer repeats at every path
# query. Their crossings are bounded by set_max_delay in the SDC.
suppress_message STA 1010

handoff_read_libraries $corner
handoff_read_partition_model
handoff_read_db [handoff_setting HANDOFF_ODB]
set spef [handoff_setting HANDOFF_SPEF]
handoff_read_spef $spef

# The model is of the functional mode. The SDC copy has no driving cells,
# because the model would count the clock driver into every arc. The
# partition's func exception on scan_out is left out, so that the model
# keeps the arc by which the top times its chains in shift.
foreach name {SIGNOFF_MODE SDC_MODE} {
    set ::$name func
}
set ::SDC_TIMING_MODEL 1
set ::clock_tree_built [handoff_tree_built]
set here [pwd]
cd [handoff_setting HANDOFF_ROOT]
source [handoff_setting HANDOFF_SDC]
cd $here
handoff_analysis
handoff_read_spef $spef

foreach clock [all_clocks] {
    puts [format "model: %s mean arrival %.2f ps at %s" [get_name $clock] [mean_clock_arrival $clock] $corner]
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set started [clock seconds]
write_timing_model -library_name ${level}_$corner -cell_name $level $output
puts "model: $output in [expr {[clock seconds] - $started}] s"

source [file join [file dirname [info script]] .. timing_model.tcl]

# ----------------------------------------------------------------------------
# Register clock insertion behind the clock pin, as the top drives it
# ----------------------------------------------------------------------------
# The clock_tree_path arcs of the model give the earliest and latest edge
# without the pin's own net and with an ideal edge at the pin. The top
# matches its own registers to the mean of the partition's, so the mean is
# measured here from the pin, with the pin driven by the cell that drives it
# in the top (HANDOFF_CLOCK_DRIVER), and written to HANDOFF_CLOCK.
set clock_file [handoff_setting HANDOFF_CLOCK none]
if {$clock_file ne "none"} {
    set clock_driver [handoff_setting HANDOFF_CLOCK_DRIVER]
    set out [open $clock_file w]
    puts $out "# Register clock insertion of $level at $corner behind its clock pin, in ps,"
    puts $out "# with the pin driven by $clock_driver (written by scripts/handoff/model.tcl)"
    if {![handoff_tree_built]} {
        puts $out "# no clock tree in [handoff_setting HANDOFF_ODB]: no insertion to give"
    }
    set measured [expr {[handoff_tree_built] ? [all_clocks] : ""}]
    foreach clock $measured {
        set port [get_ports [get_full_name [get_property $clock sources]]]
        set_driving_cell -lib_cell $clock_driver -pin Y $port
        handoff_read_spef $spef
        with_output_to_variable report { report_worst_slack -max }
        set at_port [get_property [sta::get_port_pin_error pin [get_full_name $port]] arrival_max_rise]
        set mean [mean_clock_arrival $clock]
        if {![string is double -strict $at_port] || ![string is double -strict $mean]} {
            error "model: no clock arrival at [get_full_name $port] or its registers"
        }
        set insertion [expr {$mean - $at_port}]
        puts $out [format "%s mean %.2f" [get_name $clock] $insertion]
        puts [format "model: %s register mean %.2f ps behind the pin driven by %s at %s" \
            [get_name $clock] $insertion $clock_driver $corner]
    }
    close $out
}

set clock_sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# ----------------------------------------------------------------------------
# Ports as integration drives them
# ----------------------------------------------------------------------------
# The figures below are measured with the source SDC's driving cell on every
# input, so that each port net sees the slew it will see where the model is
# used. An ideal edge at a data port made a short port net with a wide
# fanout read up to 11 ps optimistic at SS. At a clock port, the arrival at
# its loads is taken out of every figure, because the model's clock pin gets
# a driver of its own there.
set in [open [handoff_setting HANDOFF_SOURCE_SDC]]
if {![regexp {set_driving_cell\s+(-lib_cell\s+\S+\s+-pin\s+\S+)} [read $in] -> driver]} {
    error "model: no set_driving_cell in [handoff_setting HANDOFF_SOURCE_SDC]"
}
close $in
set_driving_cell {*}$driver [all_inputs]
handoff_read_spef $spef
puts "model: [llength [all_inputs]] inputs driven by $driver, clock ports $clock_sources arriving at their loads at [clock_port_arrivals max] ps"

# ----------------------------------------------------------------------------
# Checks with on-chip variation (scripts/timing_model.tcl)
# ----------------------------------------------------------------------------
set values [check_values_with_ocv]
puts "model: [dict size $values] inputs checked again, [expr {[clock seconds] - $started}] s"

# The checks count each data path from the input delay, and so hold the
# driver's delay into the port net. model_drive.tcl takes out the delay that
# the driver has into the model's own pin and writes the final files.
set out [open [handoff_setting HANDOFF_CHECKS] w]
puts $out $values
close $out

# ----------------------------------------------------------------------------
# Clock to output, late and early
# ----------------------------------------------------------------------------
# write_timing_model loads the outputs after the port nets have been
# reduced, and the timer keeps the reduced nets until the parasitics are
# read again, so its clock to output tables miss most of a long port net.
# The tables are measured again here at every load of their index, with
# the parasitics read again after each load. They are taken without
# derates, because the design's derates apply where the model is used. The
# late paths fill the model, and the early paths an early model beside it,
# which hold analysis reads.
set in [open $output]
set pin ""
set loads {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> row] && $pin ne "" && $direction eq "output"} {
        foreach load [split $row ,] { dict set loads [format %.5f [string trim $load]] 1 }
    }
}
close $in
set loads [lsort -real [dict keys $loads]]

set_timing_derate -early 1.0
set_timing_derate -late  1.0
set pins {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output"} { lappend pins $pin }
}
$iterator finish

set late  {}
set early {}
foreach load $loads {
    set_load -pin_load $load [all_outputs]
    handoff_read_spef $spef
    foreach pin $pins {
        set name [get_full_name $pin]
        foreach edge {rise fall} {
            foreach side {max min} measured {late early} {
                set arrival [get_property $pin arrival_${side}_$edge]
                set slew    [get_property $pin slew_${side}_$edge]
                if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
                dict set $measured $name cell_$edge $load [format %.5f $arrival]
                dict set $measured $name ${edge}_transition $load [format %.5f $slew]
            }
        }
    }
}
puts "model: [dict size $late] outputs measured at [llength $loads] loads, [expr {[clock seconds] - $started}] s"

set early_output [handoff_setting HANDOFF_EARLY]
set rewritten [rewrite_model $output $early_output ${level}_${corner}_early $values $early [clock_port_arrivals min]]
puts "model: $early_output, $rewritten tables rewritten"
set rewritten [rewrite_model $output $output ${level}_$corner $values $late [clock_port_arrivals max]]
puts "model: $output, $rewritten tables rewritten"
