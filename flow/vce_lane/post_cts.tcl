# ============================================================================
# post_cts.tcl : bank clock buffers, budgets on the tree, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Bank clock buffers
# ============================================================================

# Each bank clock pin gets a buffer of its own next to it, driven from the
# tree net that puts the pin nearest the flops' mean arrival at the slow corner.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [::clock_arrival::measure clk] clock_name register_pins means
set mean [dict get $means slow]

# Clock arrival of a rising edge at a pin, slow corner; empty where none
proc lane_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found clk slow]} { return "" }
    return [dict get $found clk slow]
}

# Candidate taps: the output of every buffer of the ungated tree
set root [[$block findBTerm clk] getNet]
set taps {}
set nets [list $root]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set arrival [lane_arrival [$inst getName]/Y]
        if {$arrival ne ""} { lappend taps [list [$output getNet] $inst $arrival] }
        lappend nets [$output getNet]
    }
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set halo [expr {round($::env(LANE_BANK_HALO) * $dbu)}]
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    set bank_name [$bank getName]
    set pin [$bank findITerm clk]
    if {[$pin getNet] ne "NULL"} continue
    set box   [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set name   "[string map {/ _} $bank_name]_clock_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set bank_net [odb::dbNet_create $block "${name}_out"]
    $bank_net setSigType CLOCK
    [$buffer findITerm Y] connect $bank_net
    $pin connect $bank_net
    set bank_box [$bank getBBox]
    if {$pin_x > ([$bank_box xMin] + [$bank_box xMax]) / 2} {
        set x [expr {$pin_x + $halo}]
    } else {
        set x [expr {$pin_x - $halo - [$buffer_master getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - $pin_y % 270}]
    $buffer setPlacementStatus PLACED

    # Only taps within 25 um are tried, so that the tap's wire keeps a sharp
    # edge. They are ranked by arrival plus a delay that grows with the
    # distance, calibrated on the nearest tap, and the three best are timed.
    # Each timing needs fresh parasitics, about half a minute here.
    set ranked {}
    foreach tap $taps {
        lassign $tap net driver arrival
        lassign [$driver getLocation] tap_x tap_y
        lappend ranked [list [expr {abs($tap_x - $x) + abs($tap_y - $pin_y)}] $net $arrival]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set near 3
    while {$near < [llength $ranked] && [lindex $ranked $near 0] < 25 * $dbu} { incr near }
    set ranked [lrange $ranked 0 [expr {$near - 1}]]
    lassign [lindex $ranked 0] near_distance near_net near_arrival
    set input [$buffer findITerm A]
    $input connect $near_net
    estimate_parasitics -placement
    set near_delay [expr {[lane_arrival $bank_name/clk] - $near_arrival}]

    set guesses {}
    foreach entry $ranked {
        lassign $entry distance net arrival
        set guess [expr {$arrival + $near_delay + 0.5e-12 * ($distance - $near_distance) / $dbu}]
        lappend guesses [list [expr {abs($guess - $mean)}] $net]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $guesses] 0 2] {
        set net [lindex $candidate 1]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set error [expr {[lane_arrival $bank_name/clk] - $mean}]
        if {$best eq "" || abs($error) < abs([lindex $best 1])} { set best [list $net $error $buffer_master] }
    }
    $input disconnect
    $input connect [lindex $best 0]

    # A pin still early by more than 10 ps tries the weaker buffers on the same tap.
    if {[lindex $best 1] < -10e-12} {
        foreach weaker {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
            $buffer swapMaster [[ord::get_db] findMaster $weaker]
            estimate_parasitics -placement
            set error [expr {[lane_arrival $bank_name/clk] - $mean}]
            if {abs($error) < abs([lindex $best 1])} { set best [list [lindex $best 0] $error [$buffer getMaster]] }
        }
        $buffer swapMaster [lindex $best 2]
    }
    estimate_parasitics -placement
    puts [format "post_cts: %s clock by %s from %s, %.1f ps against a mean of %.1f ps" $bank_name \
        [[$buffer getMaster] getName] [[lindex $best 0] getName] \
        [expr {[lane_arrival $bank_name/clk] * 1e12}] [expr {$mean * 1e12}]]
}

# ============================================================================
# Budgets and repair
# ============================================================================

# The port budgets follow the tree, so the SDC is read again now that it is built.
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
