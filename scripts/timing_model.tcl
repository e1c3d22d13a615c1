# ============================================================================
# timing_model.tcl : setup and hold values of a Liberty timing model with
# on-chip variation, and the rewrite of a model file
# ============================================================================
# Sourced by the partition's views in the flow (flow/vce_lane/abstract.tcl)
# and by the hand-off models (scripts/handoff/model.tcl), in a session that
# holds the design, its parasitics and its SDC with the derates.

# write_timing_model leaves the derates out, so its setup and hold values
# are nominal. Where the model is used, the design's derates reach its
# delay arcs but no check, which would leave the inputs about 5% of the
# data and clock paths optimistic. Each setup and hold value is therefore
# taken again from this session, with the data late and the clock early
# for setup and the reverse for hold. The resets are timed by a maximum
# delay without clock latency, so their setup value is the data path alone.
proc check_values_with_ocv {} {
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
    return $values
}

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
proc clock_port_arrivals {side} {
    set arrivals {}
    foreach source [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }] {
        set times {}
        foreach load [get_fanout -from [get_ports $source] -flat -pin_levels 1] {
            if {[get_full_name $load] eq $source} continue
            lappend times [get_property $load arrival_${side}_rise]
        }
        dict set arrivals $source [tcl::mathfunc::min {*}$times]
    }
    return $arrivals
}

