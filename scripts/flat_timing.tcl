# ============================================================================
# flat_timing.tcl : flat timing of the top and its four lanes
# ============================================================================

# Run with sta from the project root, one mode and one corner a session, with
# the inputs named in the environment (see scripts/checks.mk).

# Lines reach the log as they are printed, so a session that is stopped shows
# how far it got.
fconfigure stdout -buffering line

set flat_root  [file normalize [file join [file dirname [info script]] ..]]
set flat_start [clock seconds]
set flat_misses 0
if {![info exists flat_name]} { set flat_name flat_timing }

proc flat_miss {item detail} {
    incr ::flat_misses
    puts "MISS $item: $detail"
}

proc flat_pass {item detail} {
    puts "ok   $item: $detail"
}

proc flat_time {step} {
    puts [format "time %5d s  %s" [expr {[clock seconds] - $::flat_start}] $step]
}

proc flat_finish {} {
    puts "$::flat_name: $::flat_misses miss(es), [expr {[clock seconds] - $::flat_start}] s"
    exit [expr {$::flat_misses ? 1 : 0}]
}

proc flat_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# A spare flop with D, SI, SE and CLK on the tie net of its own group has
# no clock by design and is left out of the clock checks.
proc flat_tied_spare {clock_pin} {
    set flop [get_full_name [get_cells -of_objects $clock_pin]]
    if {![regexp {^(.*/)?(spare_\d+)_sdff_\d+$} $flop -> prefix group]} { return 0 }
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq "" || [get_full_name $net] ne "$prefix${group}_low"} { return 0 }
    foreach name {D SI SE} {
        set pin [get_pins -quiet $flop/$name]
        if {$pin eq "" || [get_full_name [get_nets -quiet -of_objects $pin]] ne [get_full_name $net]} { return 0 }
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} { return 0 }
    set tie [get_cells -of_objects $drivers]
    return [expr {[get_full_name $tie] eq "$prefix${group}_tie" && [string match TIELO* [get_property $tie ref_name]]}]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF} {
    set path [flat_setting $name ""]
    if {$path eq ""} {
        flat_miss inputs "$name is not set"
    } elseif {![file readable $path] || [file size $path] == 0} {
        flat_miss inputs "$name: cannot read $path"
    }
    set flat_file($name) $path
}

set flat_corner [flat_setting FLAT_CORNER ""]
set flat_mode   [flat_setting SIGNOFF_MODE ""]
if {$flat_corner ni {SS FF}} {
    flat_miss inputs "FLAT_CORNER is '$flat_corner', wanted SS or FF"
}
if {$flat_mode ni {func shift}} {
    flat_miss inputs "SIGNOFF_MODE is '$flat_mode', wanted func or shift"
}

set flat_sdc [flat_setting FLAT_SDC $flat_root/constraints/coquimbo_vce.sdc]
if {![file readable $flat_sdc]} {
    flat_miss inputs "cannot read $flat_sdc"
}

set flat_reports [flat_setting FLAT_REPORTS ""]
set flat_lanes   {u_lane0 u_lane1 u_lane2 u_lane3}
if {$flat_misses} { flat_finish }

# ============================================================================
# Libraries
# ============================================================================

# The kit's cells in the three flavors the flows use, and the SRAM's one
# view. A kit library comes first, so the session's units are ps and fF.
set flat_kit [file join [flat_setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set flat_libraries {}
foreach group {INVBUF_%_C_nldm_220122.lib.gz AO_%_C_nldm_211120.lib.gz OA_%_C_nldm_211120.lib.gz
               SEQ_%_C_nldm_220123.lib SIMPLE_%_C_nldm_211120.lib.gz} {
    foreach flavor {LVT RVT SLVT} {
        lappend flat_libraries $flat_kit/asap7sc7p5t_[string map [list % $flavor C $flat_corner] $group]
    }
}
lappend flat_libraries $flat_kit/fakeram7_128x64.lib

foreach library $flat_libraries {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        flat_miss libraries "cannot read $library"
    }
}
if {$flat_misses} { flat_finish }

# ============================================================================
# Netlists
# ============================================================================

# The lane netlist defines vce_lane, so no lane timing model is read and
# every placement is timed cell by cell.
foreach name {FLAT_LANE_NETLIST FLAT_TOP_NETLIST} {
    if {[catch {read_verilog $flat_file($name)} message]} {
        flat_miss netlists "$name: $message"
    }
}
if {$flat_misses} { flat_finish }
if {[catch {link_design coquimbo_vce} message]} {
    flat_miss netlists "coquimbo_vce does not link: $message"
    flat_finish
}

foreach lane $flat_lanes {
    set inst [get_cells -quiet $lane]
    if {[llength $inst] != 1 || [get_property $inst ref_name] ne "vce_lane"} {
        flat_miss netlists "$lane is not an instance of vce_lane"
    } elseif {[get_property $inst is_hierarchical] != 1} {
        flat_miss netlists "$lane is a leaf cell, the lane netlist did not define vce_lane"
    }
}
if {$flat_misses} { flat_finish }

# ============================================================================
# Constraints
# ============================================================================

# The top SDC alone. It is read as before the tree, so that its port delays
# count from the ideal clock edge, and every delay it sets is kept so that it
# can be set again against the top run's reference below.
set flat_port_delays {}
foreach command {set_input_delay set_output_delay} {
    rename $command flat_sdc_$command
    proc $command {args} [format {
        lappend ::flat_port_delays [list %1$s $args]
        uplevel 1 [list flat_sdc_%1$s {*}$args]
    } $command]
}

set ::SIGNOFF_MODE     $flat_mode
set ::clock_tree_built 0
set status [catch {source $flat_sdc} message]
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename flat_sdc_$command $command
}
if {$status} {
    flat_miss constraints "$flat_sdc: $message"
    flat_finish
}
set_propagated_clock [all_clocks]

# OpenSTA stops the rising edge at an ICG whose scan_en reaches it as a
# constant 1, which leaves every register behind a clock gate unclocked in
# shift. The constant is moved from the port to the scan flops' SE pins, so
# the gates pass the clock and every chain is still held in shift.
if {$flat_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~SDFH*"] -filter "name==SE"]
    set_case_analysis 1 $scan_enables
    puts "note shift: scan_en held at 1 on [llength $scan_enables] scan flop SE pins instead of at the port"
}

flat_time "netlists and constraints read"

# ============================================================================
# Parasitics
# ============================================================================

# The parasitics are read once, after the SDC. A set_load that follows them
# is timed wrongly, and a second read_spef doubled some partition delays.
if {[catch {read_spef $flat_file(FLAT_TOP_SPEF)} message]} {
    flat_miss parasitics "top: $message"
}
foreach lane $flat_lanes {
    if {[catch {read_spef -path $lane $flat_file(FLAT_LANE_SPEF)} message]} {
        flat_miss parasitics "$lane: $message"
    }
}
if {$flat_misses} { flat_finish }
flat_time "parasitics read"

# ============================================================================
# Port reference
# ============================================================================

# In the top run and in sign-off the partitions are macros, so the SDC counts
# the port budgets from the register nearest the mean clock arrival at the
# top's own registers. Read flat, the same SDC would average over every
# partition flop as well, a reference 20 to 25 ps later, and the port checks
# would not be those of the top run. The reference is therefore measured
# here with the SDC's own helper, the partition instances and the SRAMs left
# out, and every port delay is set again against it.
set flat_sram         fakeram7_128x64
set flat_lane_pattern {^u_lane\d/}

proc flat_delay_clock {delay} {
    set words [lindex $delay 1]
    set index [lsearch -exact $words -clock]
    if {$index < 0} { return "" }
    return [lindex $words $index+1]
}

proc flat_ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

if {[catch {::clock_arrival::latencies $flat_sram} flat_latencies]} {
    flat_miss reference "cannot measure the clock arrivals: $flat_latencies"
    flat_finish
}

set flat_references {}
foreach clock [lsort -unique [lmap delay $flat_port_delays {flat_delay_clock $delay}]] {
    if {$clock eq "" || ![dict exists $flat_latencies $clock]} {
        flat_miss reference "port delays on '$clock', which reaches no register"
        continue
    }
    set top_times {}
    set all_times {}
    set top_pins  {}
    dict for {pin corners} [dict get $flat_latencies $clock] {
        set time [lindex [dict values $corners] 0]
        lappend all_times $time
        if {![regexp $flat_lane_pattern [get_full_name $pin]]} {
            lappend top_times $time
            lappend top_pins $pin
        }
    }
    if {![llength $top_pins]} {
        flat_miss reference "$clock reaches none of the top's own registers"
        continue
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
    set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]

    # Nearest register with the clock upright at its pin, ties by name
    set ranked {}
    foreach pin $top_pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} continue
        set time [lindex [dict values [dict get $rising $clock]] 0]
        lappend ranked [list [expr {abs($time - $top_mean)}] [get_full_name $pin] $pin $time]
    }
    if {![llength $ranked]} {
        flat_miss reference "$clock reaches every register of the top inverted"
        continue
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin time
    dict set flat_references $clock $pin

    puts "reference $clock $flat_corner [flat_ps $top_mean] ps ([llength $top_times] registers of the top), at $name [flat_ps $time] ps"
    puts "flat mean $clock $flat_corner [flat_ps $all_mean] ps ([llength $all_times] registers of the block)"
}
if {$flat_misses} { flat_finish }

# A delay that has a reference pin must never be replaced or unset, since
# OpenSTA crashes later on. The plain delays are unset first, and then every
# delay of the SDC is set again in its own order with the reference pin.
foreach delay $flat_port_delays {
    lassign $delay command words
    set clock [flat_delay_clock $delay]
    un$command -clock $clock [lindex $words end]
}
foreach delay $flat_port_delays {
    lassign $delay command words
    $command -reference_pin [dict get $flat_references [flat_delay_clock $delay]] {*}$words
}

# The constraints as timed, for the record and to show that no port delay
# was left without the reference.
if {$flat_reports ne ""} {
    file mkdir $flat_reports
    set written [file join $flat_reports constraints_${flat_mode}_${flat_corner}.sdc]
} else {
    close [file tempfile written .sdc]
}
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set referenced 0
set plain      0
foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {[string match "* -reference_pin *" $line]} { incr referenced } else { incr plain }
}
if {$plain || !$referenced} {
    flat_miss reference "$plain of [expr {$plain + $referenced}] port delays in $written have no reference pin"
} else {
    puts "note reference: $referenced port delays against the reference pins, written to $written"
}
if {$flat_reports eq ""} { file delete $written }
if {$flat_misses} { flat_finish }
flat_time "port delays referenced"

if {[info exists ::flat_setup_only] && $::flat_setup_only} { return }

# ============================================================================
# Annotation
# ============================================================================

# A driver without a load (an unused SRAM output bit) has no net to extract
# and is listed apart. A net joined by pin overlap alone has no wire either,
# so a few loaded drivers (ten over the four placements) may go without.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    flat_miss annotation "report_parasitic_annotation gave no summary"
}
set allowed  [flat_setting FLAT_UNANNOTATED 10]
set loaded   {}
set dangling 0
set listed   0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S.*\S)\s*$} $line -> name]} continue
    incr listed
    if {[llength $loaded] > $allowed} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        flat_miss annotation "cannot find unannotated driver $name"
        continue
    }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
        lappend loaded $name
    } else {
        incr dangling
    }
}
if {[llength $loaded] > $allowed} {
    flat_miss annotation "$listed drivers without parasitics, more than $allowed of them loaded, first: [join [lrange $loaded 0 4] {, }]"
} else {
    flat_pass annotation "[llength $loaded] loaded drivers without parasitics ($allowed allowed), $dangling without a load"
}

# ============================================================================
# Clocked registers
# ============================================================================

# A register whose clock pin sees no rising edge is left out of every slack
# figure below, so it fails the run.
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
set spares    0
set registers [all_registers -edge_triggered -clock_pins]
foreach pin $registers {
    set name [get_full_name $pin]
    if {![dict exists $clocked $name] || [get_property $pin arrival_max_rise] eq "-INF"} {
        if {[flat_tied_spare $pin]} {
            incr spares
        } else {
            lappend unclocked $name
        }
    }
}
if {[llength $unclocked]} {
    flat_miss clocks "[llength $unclocked] of [llength $registers] register clock pins see no rising clock edge, first: [join [lrange $unclocked 0 4] {, }]"
} else {
    flat_pass clocks "all [expr {[llength $registers] - $spares}] register clock pins see a rising clock edge, $spares spare flops tied off"
}

# ============================================================================
# Slack
# ============================================================================

foreach {check side} {setup max hold min} {
    set result($check) [list [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
    if {$flat_reports ne ""} {
        report_checks -path_delay $side -group_path_count 50 -fields {slew capacitance fanout} -digits 1 \
            > [file join $flat_reports ${check}_${flat_mode}_${flat_corner}.rpt]
    }
    flat_time "$check timed"
}

puts ""
puts [format "%-6s %-6s %-6s %10s %12s %10s" mode corner check "WNS (ps)" "TNS (ps)" violations]
foreach check {setup hold} {
    puts [format "%-6s %-6s %-6s %10.1f %12.1f %10d" $flat_mode $flat_corner $check {*}$result($check)]
}
puts ""

foreach {check side} {setup max hold min} {
    lassign $result($check) worst total count
    set figure "$flat_mode $flat_corner WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, $count endpoints"
    if {$worst < 0} {
        flat_miss $check $figure
        report_checks -path_delay $side -format end -group_path_count 5
    } else {
        flat_pass $check $figure
    }
}

flat_finish
