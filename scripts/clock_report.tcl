# ============================================================================
# clock_report.tcl : flat clock insertion and skew over both levels
# ============================================================================

# Run with sta from the project root, one corner a session, with the inputs
# of flat_timing.tcl. The mode is func unless SIGNOFF_MODE names another.

set insertion_limit 595.0
set skew_limit      100.0
set clock_name      clk
set ring_clock_name ring_clk
set sram_cell       fakeram7_128x64

if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""} {
    set ::env(SIGNOFF_MODE) func
}
set flat_name       clock_report
set flat_setup_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ============================================================================
# Arrivals
# ============================================================================

# Early and late arrival in ps of the clock's rising edge at a pin, each with
# the pins of its path from the clock port, taken from the timer's own paths
# so that an inverted branch is never mistaken for a late one. OpenSTA lists
# a path's pins from its end. Empty where the rising edge does not arrive.
proc clock_paths {pin {transition rise}} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
            if {$clock ne $::clock_name || $mark ne "^"} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $side]} {
                set known [lindex [dict get $found $side] 0]
                if {$side eq "max" ? $time <= $known : $time >= $known} continue
            }
            set pins [$path pins]
            if {[get_full_name [lindex $pins end]] eq $::clock_name} {
                set pins [lreverse $pins]
            }
            dict set found $side [list $time $pins]
        }
        $paths finish
    }
    if {[dict size $found] != 2} { return {} }
    return [list {*}[dict get $found min] {*}[dict get $found max]]
}

set clock [get_clocks -quiet $clock_name]
if {$clock eq "" || ![get_property $clock is_propagated] || [get_ports -quiet $clock_name] eq ""} {
    flat_miss clocks "no propagated clock $clock_name on a port in mode $flat_mode"
    flat_finish
}

# The path iterators read the arrivals of the last search, so one runs first.
worst_slack -max
worst_slack -min

# ============================================================================
# Sinks
# ============================================================================

# Every edge-triggered register and SRAM clock pin is a sink of clk, except
# the ring registers, which run on ring_clk in operation.
set ring_pins {}
if {[get_clocks -quiet $ring_clock_name] ne ""} {
    foreach pin [all_registers -clock $ring_clock_name -edge_triggered -clock_pins] {
        dict set ring_pins [get_full_name $pin] 1
    }
}
set clocked {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
}

set sinks {}
set unclocked {}
set rerouted {}
set spares 0
set sink_pins [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name==$sram_cell"] {
    lappend sink_pins [get_pins -of_objects $sram -filter "name==clk"]
}
foreach pin [lsort -unique $sink_pins] {
    set name [get_full_name $pin]
    if {[dict exists $ring_pins $name]} continue
    set arrivals [expr {[dict exists $clocked $name] ? [clock_paths $pin] : {}}]
    if {$arrivals eq "" && [flat_tied_spare $pin]} {
        incr spares
        continue
    }
    if {$arrivals eq ""} {
        lappend unclocked $name
        continue
    }
    lassign $arrivals early early_path late late_path
    if {$early_path ne $late_path || [get_full_name [lindex $late_path 0]] ne $clock_name} {
        lappend rerouted $name
    }
    set group top
    regexp {^(u_lane\d)/} $name -> group
    set sram [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell}]
    lappend sinks [list $name $group $sram $early $late $late_path]
}

if {[llength $unclocked]} {
    flat_miss sinks "[llength $unclocked] flop or SRAM clock pins get no rising edge from the rising edge of $clock_name, first: [join [lrange [lsort $unclocked] 0 4] {, }]"
}
if {![llength $sinks]} {
    flat_miss sinks "no sinks of $clock_name"
    flat_finish
}

# The common-path credit below follows each sink's late path from the clock
# port, so a sink whose early path takes another branch would get a credit
# it does not have.
if {[llength $rerouted]} {
    flat_miss sinks "[llength $rerouted] sinks have early and late clock paths that differ or do not start at $clock_name, first: [join [lrange [lsort $rerouted] 0 4] {, }]"
}
puts "note: [dict size $ring_pins] ring registers on $ring_clock_name left out"
puts "note: $spares spare flops tied off by their groups left out"
flat_time "clock paths traced"

# ============================================================================
# Skew under OCV
# ============================================================================

# The OCV skew of two sinks is the late arrival at one less the early arrival
# at the other, less the common-path credit: the late less the early arrival
# at the last pin that their clock paths share, where the derates of the
# shared part cancel, as OpenSTA's CRPR takes it. The sinks' paths are
# merged into one tree of pins. At every pin where the tree branches, the
# latest sink under one branch and the earliest under another give the worst
# pair that diverges there, so the worst pair over all sinks is the worst of
# these, and no pair is left out.
proc common_credit {pin} {
    if {[info exists ::credits($pin)]} { return $::credits($pin) }
    set credits {}
    foreach transition {rise fall} {
        set arrivals [clock_paths $pin $transition]
        if {$arrivals ne ""} {
            lappend credits [expr {[lindex $arrivals 2] - [lindex $arrivals 0]}]
        }
    }
    if {![llength $credits]} {
        error "no arrival of $::clock_name at [get_full_name $pin]"
    }
    set ::credits($pin) [tcl::mathfunc::min {*}$credits]
    return $::credits($pin)
}

# The worst difference late - early between two branches, from lists of
# {time sink branch}, one entry a branch
proc worst_split {latest earliest} {
    if {![llength $latest] || ![llength $earliest]} { return {} }
    set by_late  [lsort -real -decreasing -index 0 $latest]
    set by_early [lsort -real -index 0 $earliest]
    lassign [lindex $by_late 0]  late  late_name  late_branch
    lassign [lindex $by_early 0] early early_name early_branch
    if {$late_branch ne $early_branch} {
        return [list $late $late_name $early $early_name]
    }

    # Latest and earliest under one branch: the better of the runners-up
    set options {}
    if {[llength $by_early] > 1} {
        lassign [lindex $by_early 1] other other_name
        lappend options [list $late $late_name $other $other_name]
    }
    if {[llength $by_late] > 1} {
        lassign [lindex $by_late 1] other other_name
        lappend options [list $other $other_name $early $early_name]
    }
    set best {}
    foreach option $options {
        if {$best eq "" || [lindex $option 0] - [lindex $option 2] > [lindex $best 0] - [lindex $best 2]} {
            set best $option
        }
    }
    return $best
}

# {skew late_sink early_sink late early credit common_pin} of the worst pair
# of rows, or with a group named, of the worst pair between that group and
# the other rows
proc ocv_skew {rows {group ""}} {
    set sides [expr {$group eq "" ? {all} : {own other}}]
    array set latest   {}
    array set earliest {}
    array set branches {}
    foreach row $rows {
        lassign $row name row_group sram early late path
        set side [expr {$group eq "" ? "all" : ($row_group eq $group ? "own" : "other")}]
        set parent ""
        foreach node [concat $path [list "sink $name"]] {
            if {$parent ne ""} {
                dict set branches($parent) $node 1
            }
            set key [list $side $node]
            if {![info exists latest($key)] || $late > [lindex $latest($key) 0]} {
                set latest($key) [list $late $name]
            }
            if {![info exists earliest($key)] || $early < [lindex $earliest($key) 0]} {
                set earliest($key) [list $early $name]
            }
            set parent $node
        }
    }

    set worst {}
    foreach node [array names branches] {
        set next [dict keys $branches($node)]
        if {[llength $next] < 2} continue
        foreach late_side $sides {
            foreach early_side $sides {
                if {$group ne "" && $late_side eq $early_side} continue
                set late_list  {}
                set early_list {}
                foreach branch $next {
                    if {[info exists latest([list $late_side $branch])]} {
                        lappend late_list [list {*}$latest([list $late_side $branch]) $branch]
                    }
                    if {[info exists earliest([list $early_side $branch])]} {
                        lappend early_list [list {*}$earliest([list $early_side $branch]) $branch]
                    }
                }
                set split [worst_split $late_list $early_list]
                if {$split eq ""} continue
                lassign $split late late_name early early_name
                set skew [expr {$late - $early - [common_credit $node]}]
                if {$worst eq "" || $skew > [lindex $worst 0]} {
                    set worst [list $skew $late_name $early_name $late $early [common_credit $node] [get_full_name $node]]
                }
            }
        }
    }
    return $worst
}

# ============================================================================
# Table
# ============================================================================

# Insertion is the late arrival, with the OCV derate of the SDC and the delay
# of the SDC's driver at the clk pin, so it errs long.
# The nominal skew is the spread of the arrivals midway between early and
# late. The OCV skew of a group is its worst pair with common-path credit,
# and for a partition placement "to top" is the worst pair with one sink in
# the placement and the other among the top's own sinks.
proc summary {rows} {
    set late  [lmap row $rows {lindex $row 4}]
    set mid   [lmap row $rows {expr {([lindex $row 3] + [lindex $row 4]) / 2.0}}]
    set srams 0
    foreach row $rows { incr srams [lindex $row 2] }
    return [list [llength $rows] $srams [tcl::mathfunc::min {*}$late] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathfunc::max {*}$mid] - [tcl::mathfunc::min {*}$mid]}]]
}

# The arrival at a partition's clock pin is read at the first cells inside
# it, since a hierarchical pin has no timing node of its own.
proc partition_pin {lane} {
    set times {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$::clock_name]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set arrivals [clock_paths $pin]
        if {$arrivals ne ""} {
            lappend times [lindex $arrivals 2]
        }
    }
    if {![llength $times]} { return "-" }
    return [format %.1f [tcl::mathfunc::min {*}$times]]
}

set top_rows [lsearch -all -inline -index 1 $sinks top]
set format "%-8s %7s %6s %8s %8s %8s %8s %8s %8s %9s"
puts ""
puts "clock $clock_name, mode $flat_mode, corner $flat_corner, arrival from the $clock_name pin in ps"
puts [format $format group sinks srams pin "min" "mean" "max" skew "OCV skew" "to top"]
foreach group [concat $flat_lanes top block] {
    set rows [expr {$group eq "block" ? $sinks : [lsearch -all -inline -index 1 $sinks $group]}]
    if {![llength $rows]} {
        flat_miss sinks "no sinks of $clock_name in $group"
        continue
    }
    set to_top {}
    if {[catch {
        set inside [ocv_skew $rows]
        if {[string match u_lane* $group]} {
            set to_top [ocv_skew [concat $rows $top_rows] $group]
        }
    } message]} {
        flat_miss skew "$group: $message"
        continue
    }
    set pin [expr {[string match u_lane* $group] ? [partition_pin $group] : "-"}]
    lassign [summary $rows] count srams low mean high spread
    set ocv  [expr {$inside eq "" ? "-" : [format %.1f [lindex $inside 0]]}]
    set both [expr {$to_top eq "" ? "-" : [format %.1f [lindex $to_top 0]]}]
    puts [format $format $group $count $srams $pin [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
        [format %.1f $spread] $ocv $both]
    set result($group) [list $high $spread $inside]
}
puts ""
flat_time "skew computed"
if {![info exists result(block)]} { flat_finish }

# ============================================================================
# Worst pins
# ============================================================================

puts "latest pins (late insertion):"
foreach row [lrange [lsort -real -decreasing -index 4 $sinks] 0 4] {
    puts [format "  %8.1f  %s" [lindex $row 4] [lindex $row 0]]
}
set by_mid [lsort -real -index 6 [lmap row $sinks {list {*}[lrange $row 0 4] {} [expr {([lindex $row 3] + [lindex $row 4]) / 2.0}]}]]
puts "earliest pins (mid arrival):"
foreach row [lrange $by_mid 0 4] {
    puts [format "  %8.1f  %s" [lindex $row 6] [lindex $row 0]]
}
puts "latest pins (mid arrival):"
foreach row [lreverse [lrange $by_mid end-4 end]] {
    puts [format "  %8.1f  %s" [lindex $row 6] [lindex $row 0]]
}
lassign [lindex $result(block) 2] skew late_name early_name late early credit common
puts "worst pair under OCV:"
puts [format "  %8.1f  late at %s" $late $late_name]
puts [format "  %8.1f  early at %s" $early $early_name]
puts [format "  %8.1f  credit at %s, the last common pin" $credit $common]
puts ""

# ============================================================================
# Limits
# ============================================================================

lassign $result(block) high spread
set worst [lindex [lsort -real -decreasing -index 4 $sinks] 0]
set figure [format "%.1f ps at %s, limit %.0f ps" [lindex $worst 4] [lindex $worst 0] $insertion_limit]
if {$high > $insertion_limit} {
    flat_miss insertion $figure
} else {
    flat_pass insertion $figure
}

puts [format "note nominal skew: %.1f ps between %s and %s, not judged" $spread \
    [lindex $by_mid 0 0] [lindex $by_mid end 0]]

set figure [format "%.1f ps under OCV between %s and %s after %.1f ps of common-path credit, limit %.0f ps" \
    $skew $late_name $early_name $credit $skew_limit]
if {$skew > $skew_limit} {
    flat_miss skew $figure
} else {
    flat_pass skew $figure
}

flat_finish
