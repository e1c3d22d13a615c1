# ============================================================================
# clock_report.tcl : flat clock insertion and skew over both levels
# ============================================================================

# Run with sta from the project root, one corner a session, with the inputs
# of flat_timing.tcl (FLAT_TOP_NETLIST, FLAT_LANE_NETLIST, FLAT_TOP_SPEF,
# FLAT_LANE_SPEF, FLAT_CORNER). The mode is func unless SIGNOFF_MODE names
# another. A miss or an input that can't be read ends the run with exit
# status 1.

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

# Early and late arrival in ps of the clock's rising edge at a pin, taken
# from the timer's own paths so that an inverted branch is never mistaken
# for a late one. Empty where the rising edge does not arrive.
proc rise_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
            if {$clock ne $::clock_name || $mark ne "^"} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {[dict exists $found $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    if {[dict size $found] != 2} { return {} }
    return [list [dict get $found min] [dict get $found max]]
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
set sink_pins [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name==$sram_cell"] {
    lappend sink_pins [get_pins -of_objects $sram -filter "name==clk"]
}
foreach pin [lsort -unique $sink_pins] {
    set name [get_full_name $pin]
    if {[dict exists $ring_pins $name]} continue
    set arrivals [expr {[dict exists $clocked $name] ? [rise_arrivals $pin] : {}}]
    if {$arrivals eq ""} {
        lappend unclocked $name
        continue
    }
    lassign $arrivals early late
    set group top
    regexp {^(u_lane\d)/} $name -> group
    set sram [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell}]
    lappend sinks [list $name $group $sram $early $late]
}

if {[llength $unclocked]} {
    flat_miss sinks "[llength $unclocked] flop or SRAM clock pins get no rising edge from the rising edge of $clock_name, first: [join [lrange [lsort $unclocked] 0 4] {, }]"
}
if {![llength $sinks]} {
    flat_miss sinks "no sinks of $clock_name"
    flat_finish
}
puts "note: [dict size $ring_pins] ring registers on $ring_clock_name left out"

# ============================================================================
# Table
# ============================================================================

# Insertion is the late arrival, with the OCV derate of the SDC and the delay
# of the SDC's driver at the clk pin (about 25 ps at SS), so it errs long.
# Skew is the spread of the mid arrivals (between early and late), so the
# derate on the unshared branches, which flat timing already charges, is
# not counted twice.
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
        set arrivals [rise_arrivals $pin]
        if {$arrivals ne ""} {
            lappend times [lindex $arrivals 1]
        }
    }
    if {![llength $times]} { return "-" }
    return [format %.1f [tcl::mathfunc::min {*}$times]]
}

set format "%-8s %7s %6s %10s %10s %10s %10s %10s"
puts ""
puts "clock $clock_name, mode $flat_mode, corner $flat_corner, late arrival from the $clock_name pin in ps"
puts [format $format group sinks srams "pin" "min" "mean" "max" skew]
foreach group [concat $flat_lanes top] {
    set rows [lsearch -all -inline -index 1 $sinks $group]
    if {![llength $rows]} {
        flat_miss sinks "no sinks of $clock_name in $group"
        continue
    }
    set pin [expr {$group eq "top" ? "-" : [partition_pin $group]}]
    lassign [summary $rows] count srams low mean high spread
    puts [format $format $group $count $srams $pin [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $spread]]
}
lassign [summary $sinks] count srams low mean high spread
puts [format $format block $count $srams "" [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $spread]]
puts ""

# ============================================================================
# Worst pins
# ============================================================================

puts "latest pins (late insertion):"
foreach row [lrange [lsort -real -decreasing -index 4 $sinks] 0 4] {
    puts [format "  %8.1f  %s" [lindex $row 4] [lindex $row 0]]
}
set by_mid [lsort -real -index 5 [lmap row $sinks {concat $row [expr {([lindex $row 3] + [lindex $row 4]) / 2.0}]}]]
puts "earliest pins (mid arrival):"
foreach row [lrange $by_mid 0 4] {
    puts [format "  %8.1f  %s" [lindex $row 5] [lindex $row 0]]
}
puts "latest pins (mid arrival):"
foreach row [lreverse [lrange $by_mid end-4 end]] {
    puts [format "  %8.1f  %s" [lindex $row 5] [lindex $row 0]]
}
puts ""

# ============================================================================
# Limits
# ============================================================================

set worst [lindex [lsort -real -decreasing -index 4 $sinks] 0]
set figure [format "%.1f ps at %s, limit %.0f ps" [lindex $worst 4] [lindex $worst 0] $insertion_limit]
if {$high > $insertion_limit} {
    flat_miss insertion $figure
} else {
    flat_pass insertion $figure
}

set figure [format "%.1f ps between %s and %s, limit %.0f ps" $spread \
    [lindex $by_mid 0 0] [lindex $by_mid end 0] $skew_limit]
if {$spread > $skew_limit} {
    flat_miss skew $figure
} else {
    flat_pass skew $figure
}

flat_finish
