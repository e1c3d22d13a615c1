# ============================================================================
# model_drive.tcl : model check values less the driver into each pin
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. timing_model.tcl]

# The check values of model.tcl count the data path from the input delay,
# with the budget's driver on the port net. Where the model is used, the same
# driver sees only the pin's capacitance, and the timer adds its delay there.
# This session times the model as its user will, and takes that delay out of
# every setup value and adds it to every hold value.
suppress_msg 1212 1010

set level  [handoff_setting HANDOFF_LEVEL]
set corner [handoff_setting HANDOFF_CORNER]
set late   [handoff_setting HANDOFF_MODEL]
set early  [handoff_setting HANDOFF_MODEL_EARLY]

# ----------------------------------------------------------------------------
# Model in a wrapper, with the level's plain SDC
# ----------------------------------------------------------------------------
handoff_read_libraries $corner
read_liberty -max $late
read_liberty -min $early
set wrapper [file rootname $late].wrapper.v
handoff_model_wrapper $level [handoff_setting HANDOFF_NETLIST] $wrapper
read_verilog $wrapper
link_design ${level}_model
read_sdc [handoff_setting HANDOFF_DRIVE_SDC]
handoff_analysis

# Arrivals are read as properties, which this timer gives only once a report
# has run.
with_output_to_variable report { report_worst_slack -max ; report_worst_slack -min }

# ----------------------------------------------------------------------------
# Driver delay at each model pin
# ----------------------------------------------------------------------------
proc pins_by_name {instance prefix} {
    set pins {}
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        dict set pins [string range [get_full_name $pin] [string length $prefix] end] $pin
    }
    $iterator finish
    return $pins
}
set ports [pins_by_name [sta::top_instance] ""]
set model [pins_by_name [get_cells u_model] u_model/]

set in [open [handoff_setting HANDOFF_CHECKS]]
set values [read $in]
close $in

set corrected 0
set largest 0.0
dict for {name sources} $values {
    if {![dict exists $ports $name] || ![dict exists $model $name]} {
        error "model_drive: $name is not a port of the wrapper and the model"
    }
    dict for {source checks} $sources {
        dict for {type tables} $checks {
            set side [expr {$type eq "setup_rising" ? "max" : "min"}]
            dict for {table value} $tables {
                set edge [lindex [split $table _] 0]
                set departure [get_property [dict get $ports $name] arrival_${side}_$edge]
                set arrival   [get_property [dict get $model $name] arrival_${side}_$edge]
                if {![string is double -strict $departure] || ![string is double -strict $arrival]
                    || abs($arrival) > 1e20 || abs($departure) > 1e20} {
                    error "model_drive: no arrival at $name for $type $table"
                }
                set delay [expr {$arrival - $departure}]
                if {$delay > $largest} { set largest $delay }
                set value [expr {$type eq "setup_rising" ? $value - $delay : $value + $delay}]
                dict set values $name $source $type $table [format %.5f $value]
                incr corrected
            }
        }
    }
}
puts [format "model_drive: %d check values corrected, largest driver delay %.2f ps" $corrected $largest]

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------
foreach source [list $late $early] target [list [handoff_setting HANDOFF_OUT] [handoff_setting HANDOFF_EARLY]] \
        library [list ${level}_$corner ${level}_${corner}_early] {
    set rewritten [rewrite_model $source $target $library $values {} {}]
    if {$rewritten != $corrected} {
        error "model_drive: $rewritten values rewritten in $target, $corrected expected"
    }
    puts "model_drive: $target, $rewritten check values"
}
