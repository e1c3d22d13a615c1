# ============================================================================
# eco_budgets.tcl : hold of the top's side of the partition output budgets
# ============================================================================
# Sourced by flow/coquimbo_vce/eco_after_repair.tcl (ECO_AFTER_REPAIR of
# flow/common/eco.tcl) after the ECO's hold repair, in the ECO session of
# the top, with both corners, the SDC and the extracted parasitics loaded.
#
# The top's SDC times each partition output from the partition view's own
# early arc, so the ECO's hold repair meets hold against what the partition
# does, not against its min budget. The budget check (make check-budgets,
# scripts/handoff/budgets.tcl) judges the top's side against the budget:
# a partition output may change as early as its min budget before the
# reference, which is the clock arrival at the partition pin (midway
# between early and late) plus the partition's mean register insertion
# behind its pin, and the top must still capture it. In the release run of
# 2.0 (R30) the response repeaters of u_lane1 missed that by up to 2.6 ps
# at SS, while their hold against the view passed by 22.9 ps.
#
# Here the same figure is taken at each corner for every partition output
# of the budget groups, and each output that falls short of
# ECO_BUDGET_HOLD_MARGIN at either corner gets a delay buffer in front of
# its loads, for up to two rounds, after which the figure is taken once
# more. The insertion comes from the partition views (ECO_LANE_CLOCKS,
# written by the partition's abstract stage), which read 3.6 to 3.8 ps
# above the budget check's reference in R30, so that the figure here is
# that much optimistic; the margin covers it.
#
# Settings:
#   ECO_LANE_CLOCKS         corner=file pairs of the views' clock insertion
#   ECO_LANE_SDC            the partition SDC, whose lane_budget table gives
#                           the min budgets
#   ECO_BUDGET_HOLD_MARGIN  ps of outside hold slack wanted at each corner
#   ECO_BUDGET_BUFFER       the delay cell

set eco_budget_margin [expr {double($::env(ECO_BUDGET_HOLD_MARGIN))}]
set eco_budget_buffer [lindex [get_lib_cells */$::env(ECO_BUDGET_BUFFER)] 0]
if {$eco_budget_buffer eq ""} {
    utl::error FLW 31 "eco budgets: no cell $::env(ECO_BUDGET_BUFFER)"
}
if {![namespace exists ::clock_arrival]} {
    utl::error FLW 32 "eco budgets: the SDC did not load the clock arrival procedures"
}

# Mean register insertion behind the partition's clock pin, by corner, ps
set eco_budget_insertion [dict create]
foreach pair $::env(ECO_LANE_CLOCKS) {
    lassign [split $pair =] corner file
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp -line {^clk mean ([0-9.]+)$} $text -> value]} {
        utl::error FLW 33 "eco budgets: no register insertion of clk in $file"
    }
    dict set eco_budget_insertion $corner $value
}

# Min budgets of the output groups, from the partition SDC's table
set in [open $::env(ECO_LANE_SDC)]
set text [read $in]
close $in
if {![regexp {set budgets \{(.*?)\n\s*\}} $text -> table]} {
    utl::error FLW 34 "eco budgets: no lane_budget table in $::env(ECO_LANE_SDC)"
}
set eco_budget_groups {readout {rd_valid rd_data[*] est_done est_dropped} scan_out {scan_out[*]}}
set eco_budget_min [dict create]
foreach group [dict keys $eco_budget_groups] {
    if {![dict exists $table $group] || [llength [dict get $table $group]] != 3} {
        utl::error FLW 35 "eco budgets: no budget of group $group in $::env(ECO_LANE_SDC)"
    }
    dict set eco_budget_min $group [lindex [dict get $table $group] 2]
}

set eco_budget_lanes [get_cells -filter "ref_name == vce_lane"]
if {[llength $eco_budget_lanes] != 4} {
    utl::error FLW 36 "eco budgets: [llength $eco_budget_lanes] partition placements, 4 expected"
}

# Reference of each placement at each corner: clock arrival at its pin,
# midway between early and late, plus the insertion behind the pin, in ps
proc eco_budget_references {} {
    sta::worst_slack_cmd max
    set references [dict create]
    foreach lane $::eco_budget_lanes {
        set name [get_full_name $lane]
        set vertex [lindex [[get_pins $name/clk] vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        dict for {corner insertion} $::eco_budget_insertion {
            if {![dict exists $arrivals clk $corner]} {
                utl::error FLW 37 "eco budgets: no clk arrival at $name/clk at corner $corner"
            }
            dict set references $name $corner [expr {[dict get $arrivals clk $corner] * 1e12 + $insertion}]
        }
    }
    return $references
}

# Earliest data arrival at a pin at one corner, in ps, or "" if none
proc eco_budget_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set earliest ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] ne $corner} continue
            set time [expr {[$path arrival] * 1e12}]
            if {$earliest eq "" || $time < $earliest} { set earliest $time }
        }
        $paths finish
    }
    return $earliest
}

# Outside hold slack of every timed partition output at each corner:
# {pin {corner slack}}. The required time at the pin is its earliest
# arrival less the worst hold slack through it.
proc eco_budget_slacks {} {
    set references [eco_budget_references]
    set slacks [dict create]
    foreach lane $::eco_budget_lanes {
        set name [get_full_name $lane]
        dict for {group patterns} $::eco_budget_groups {
            set minimum [dict get $::eco_budget_min $group]
            foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $name/ $pattern }]] {
                if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
                dict for {corner -} $::eco_budget_insertion {
                    set ends [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1]
                    if {![llength $ends]} continue
                    set arrival [eco_budget_arrival $pin $corner]
                    if {$arrival eq ""} continue
                    set slack [get_property [lindex $ends 0] slack]
                    set change [expr {[dict get $references $name $corner] - $minimum}]
                    dict set slacks [get_full_name $pin] $corner [expr {$slack - ($arrival - $change)}]
                }
            }
        }
    }
    return $slacks
}

proc eco_budget_worst {slacks} {
    set worst ""
    dict for {pin corners} $slacks {
        dict for {corner slack} $corners {
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin $corner] }
        }
    }
    return $worst
}

set eco_budget_block [ord::get_db_block]
set eco_budget_units [$eco_budget_block getDbUnitsPerMicron]
set eco_budget_added 0
for {set round 0} {1} {incr round} {
    set slacks [eco_budget_slacks]
    if {![dict size $slacks]} {
        utl::error FLW 38 "eco budgets: no partition output is timed"
    }
    lassign [eco_budget_worst $slacks] worst worst_pin worst_corner
    utl::report [format "eco budgets: round %d, %d outputs, worst outside hold %.1f ps at %s (%s)" \
                     $round [dict size $slacks] $worst $worst_pin $worst_corner]
    set short {}
    dict for {pin corners} $slacks {
        foreach slack [dict values $corners] {
            if {$slack < $eco_budget_margin} { lappend short $pin; break }
        }
    }
    if {![llength $short] || $round == 2} break
    foreach name $short {
        set pin [get_pins $name]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![llength $loads]} continue
        set first [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
        lassign [$first getLocation] x y
        set label budget_hold_${eco_budget_added}
        insert_buffer -buffer_cell [get_name $eco_budget_buffer] -load_pins $loads \
            -location [list [expr {double($x) / $eco_budget_units}] [expr {double($y) / $eco_budget_units}]] \
            -buffer_name $label -net_name ${label}_net
        incr eco_budget_added
    }
    utl::report "eco budgets: round $round, [llength $short] outputs under $eco_budget_margin ps, each given a [get_name $eco_budget_buffer]"
}
utl::report "eco budgets: $eco_budget_added delay buffers at partition outputs"
