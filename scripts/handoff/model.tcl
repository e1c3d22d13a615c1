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
# because the model would count the clock driver into every arc.
foreach name {SIGNOFF_MODE SDC_MODE} {
    set ::$name func
}
set ::clock_tree_built 1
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

# Rewrites the model file under a new library name. Checks are replaced by
# the values given by pin, related pin, timing type and table (such as
# hold_rising rise_constraint), and clock to output tables (cell_rise,
# fall_transition and so on) by the figures measured at the loads of their
# own index, less the arrival at the related clock port. These tables count
# the port net's own wire, so an output pin keeps no capacitance of its own,
# which the timer would add to the load.
proc rewrite_model {source target library values measured offsets} {
    set in [open $source]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set out [open $target w]
    set pin ""
    set direction ""
    set related ""
    set type ""
    set table ""
    set index {}
    set rewritten 0
    foreach line $lines {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        } elseif {[regexp {^(\s*capacitance\s*:\s*)[0-9.]+;$} $line -> head] && $direction eq "output"
                  && [dict exists $measured $pin]} {
            set line "${head}0.0000;"
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*((rise|fall)_(constraint|transition)|cell_(rise|fall))\(} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> loads] && $table ne ""} {
            set index [lmap load [split $loads ,] { format %.5f [string trim $load] }]
        } elseif {[regexp {^(\s*values\(")[^"]+("\);)$} $line -> head tail] && $table ne ""} {
            set key [list $pin $related $type $table]
            if {[dict exists $values {*}$key]} {
                set line "$head[dict get $values {*}$key]$tail"
                incr rewritten
            } elseif {$type eq "rising_edge" && [dict exists $measured $pin $table]} {
                set figures [dict get $measured $pin $table]
                set offset [expr {[string match cell_* $table] ? [dict get $offsets $related] : 0}]
                set row [lmap load $index { format %.5f [expr {[dict get $figures $load] - $offset}] }]
                set line "$head[join $row ,]$tail"
                incr rewritten
            }
            set table ""
        }
        puts $out $line
    }
    close $out
    return $rewritten
}

proc picoseconds {seconds} {
    return [format %.5f [expr {$seconds * 1e12}]]
}

# Clock arrival at the loads of each clock port. A clock starts at its
# port at time zero, so a driver's delay shows first at the loads.
set clock_sources [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

proc clock_port_arrivals {side} {
    set arrivals {}
    foreach source $::clock_sources {
        set times {}
        foreach load [get_fanout -from [get_ports $source] -flat -pin_levels 1] {
            if {[get_full_name $load] eq $source} continue
            lappend times [get_property $load arrival_${side}_rise]
        }
        dict set arrivals $source [tcl::mathfunc::min {*}$times]
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Clock ports as integration drives them
# ----------------------------------------------------------------------------
# The figures below are measured with the source SDC's driving cell on the
# clock ports, so that each tree sees the clock slew it will see where the
# model is used. The driver's own delay at the port is taken out of every
# figure, because the model's clock pin gets a driver of its own there.
set in [open [handoff_setting HANDOFF_SOURCE_SDC]]
if {![regexp {set_driving_cell\s+(-lib_cell\s+\S+\s+-pin\s+\S+)} [read $in] -> driver]} {
    error "model: no set_driving_cell in [handoff_setting HANDOFF_SOURCE_SDC]"
}
close $in
set_driving_cell {*}$driver [get_ports $clock_sources]
handoff_read_spef $spef
puts "model: clock ports $clock_sources driven by $driver, arriving at their loads at [clock_port_arrivals max] ps"

# ----------------------------------------------------------------------------
# Checks with on-chip variation
# ----------------------------------------------------------------------------
# write_timing_model leaves the derates out, so its setup and hold values
# are nominal. Where the model is used, the design's derates reach its
# delay arcs but no check, which would leave the inputs about 5% of the
# data and clock paths optimistic. Each setup and hold value is therefore
# taken again from this session, with the data late and the clock early
# for setup and the reverse for hold. The resets are timed by a maximum
# delay without clock latency, so their setup value is the data path alone.
set early_clock [clock_port_arrivals min]
set late_clock  [clock_port_arrivals max]
set values {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} type {setup_rising hold_rising} {
        foreach edge {rise fall} {
            set end [lindex [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] 0]
            if {$end eq "" || !([$end is_check] || [$end is_path_delay])} continue
            set source [get_full_name [get_property [$end target_clk] sources]]
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            if {[$end is_path_delay]} {
                set value [expr {$data + [$end margin]}]
            } elseif {$side eq "max"} {
                set tree [expr {[$end target_clk_delay] - [dict get $early_clock $source] * 1e-12}]
                set value [expr {$data + [$end margin] - $tree}]
            } else {
                set tree [expr {[$end target_clk_delay] - [dict get $late_clock $source] * 1e-12}]
                set value [expr {$tree + [$end margin] - $data}]
            }
            dict set values $name $source $type ${edge}_constraint [picoseconds $value]
        }
    }
}

puts "model: [dict size $values] inputs checked again, [expr {[clock seconds] - $started}] s"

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
