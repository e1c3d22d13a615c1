# ============================================================================
# post_cts.tcl : leaf delay match, port budgets on the tree, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
source [file join [file dirname [info script]] clock_common.tcl]
source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Target arrival
# ----------------------------------------------------------------------------
# The top's sinks are matched to the mean arrival of the partition
# registers at the slow corner: the arrival at the partition pins plus the
# partition's mean register insertion behind its pin, which the partition's
# abstract stage measures with the pin driven as clock_lane drives it
# (scripts/handoff/model.tcl). In R13/R14/R15 the midpoint of the view's
# clock_tree_path arcs stood in for it; those arcs leave out the pin's own
# net and slew, and the top's leaves ended about 20 ps ahead of the
# partition registers at SS (runs/r13_r14_partition_contract.rst).
set lane_clock [open $::env(TOP_LANE_CLOCK_SLOW)]
set lane_text [read $lane_clock]
close $lane_clock
if {![regexp -line {^clk mean ([0-9.]+)$} $lane_text -> lane_insertion]} {
    utl::error FLW 20 "no register insertion of clk in $::env(TOP_LANE_CLOCK_SLOW)"
}
utl::report [format "post_cts: partition register insertion %.1f ps behind its clock pin (slow)" $lane_insertion]

# Arrival of a rising clock edge at a pin, in ps
proc clock_arrival_ps {pin_name corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk $corner]} {
        return ""
    }
    return [expr {[dict get $found clk $corner] * 1e12}]
}

proc lane_pin_arrivals {corner} {
    set arrivals {}
    foreach lane {0 1 2 3} {
        lappend arrivals [clock_arrival_ps u_lane$lane/clk $corner]
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------------
# A group is found from its tap buffer. Its sinks are the register clock
# pins below the tap, or the bank clock pin that the tap drives alone.
proc group_sinks {tap} {
    set sinks {}
    set pending [list [[$tap findITerm Y] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master])} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $sinks
}

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_(\w+)$} [$inst getName] -> group]} {
        dict set groups $group [group_sinks $inst]
    }
}

proc group_mean {sinks corner} {
    set sum 0.0
    set count 0
    foreach pin $sinks {
        set arrival [clock_arrival_ps $pin $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# The first stage of a group's chain, the one on its feed net
proc chain_head {group} {
    set block [ord::get_db_block]
    set inst [$block findInst clock_tap_$group]
    while 1 {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_delay_${group}_* [[$driver getInst] getName]]} {
            return $inst
        }
        set inst [$driver getInst]
    }
}

proc add_stage {group} {
    set head [chain_head $group]
    set feed [[$head findITerm A] getNet]
    lassign [$head getLocation] x y
    set dbu [[ord::get_db_block] getDefUnits]
    set out [clock_delay_stage $group $feed [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    clock_move [$head findITerm A] $out
}

proc remove_stage {group} {
    set head [chain_head $group]
    if {![string match clock_delay_* [$head getName]]} {
        return 0
    }
    set feed [[$head findITerm A] getNet]
    set out [[$head findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            clock_move $iterm $feed
        }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $out
    return 1
}

# ----------------------------------------------------------------------------
# Delay match
# ----------------------------------------------------------------------------
# Every timing update here takes a quarter of a minute, so all groups are
# measured together and changed together in each round, in whole stages of
# about 20 ps at the slow corner.
set stage_ps 20.0
set lane_slow [lane_pin_arrivals slow]
set target [expr {[tcl::mathop::+ {*}$lane_slow] / 4.0 + $lane_insertion}]
utl::report [format "post_cts: partition pins at %s ps (slow), target %.1f ps" \
    [join [lmap value $lane_slow {format %.1f $value}] " "] $target]

proc group_errors {groups target} {
    set errors {}
    dict for {group sinks} $groups {
        dict set errors $group [expr {[group_mean $sinks slow] - $target}]
    }
    return $errors
}

for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {group error} [group_errors $groups $target] {
        set stages [expr {round(-$error / $stage_ps)}]
        utl::report [format "post_cts: round %d %-8s %+.1f ps, %+d stages" $round $group $error $stages]
        for {set step 0} {$step < $stages} {incr step} {
            add_stage $group
            incr changed
        }
        for {set step 0} {$step < -$stages} {incr step} {
            incr changed [remove_stage $group]
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Early sinks
# ----------------------------------------------------------------------------
# The tree builder can hang a few sinks of a large group right below its
# tap, 30 to 45 ps ahead of the group's mean (R25: a register of the
# coefficient bank and the core reset synchronizer in the core group, which
# set the skew to the partition registers). Such a sink gets delay buffers
# of its own in front of its clock pin. The core group's arrivals also lie
# in two clusters about 23 ps apart, so only a sink more than 1.25 stages
# ahead of the mean is taken (trial R27 took every sink a stage ahead, 191
# of them).
set early 0
dict for {group sinks} $groups {
    if {[llength $sinks] < 2} continue
    set mean [group_mean $sinks slow]
    foreach pin $sinks {
        set arrival [clock_arrival_ps $pin slow]
        if {$arrival eq "" || $mean - $arrival <= 1.25 * $stage_ps} continue
        set stages [expr {round(($mean - $arrival) / $stage_ps)}]
        set slash [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [clock_pin_center $iterm] x y
        for {set step 0} {$step < $stages} {incr step} {
            set net [$iterm getNet]
            set buffer [clock_buffer clock_early_$early BUFx2_ASAP7_75t_L $x $y]
            clock_connect $buffer A $net
            set out [clock_net clock_early_${early}_out]
            clock_connect $buffer Y $out
            clock_move $iterm $out
            incr early
        }
        utl::report [format "post_cts: %s %s %.1f ps ahead of its group, %d stages" $group $pin [expr {$mean - $arrival}] $stages]
    }
}
if {$early} {
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    set lanes [lane_pin_arrivals $corner]
    utl::report [format "post_cts: %s partition pins %s ps, spread %.1f ps" $corner \
        [join [lmap value $lanes {format %.1f $value}] " "] \
        [expr {[tcl::mathfunc::max {*}$lanes] - [tcl::mathfunc::min {*}$lanes]}]]
    dict for {group sinks} $groups {
        set arrivals [lmap pin $sinks {clock_arrival_ps $pin $corner}]
        utl::report [format "post_cts: %s %-8s %4d sinks, mean %.1f, from %.1f to %.1f ps" $corner $group \
            [llength $sinks] [group_mean $sinks $corner] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}

orfs_write_db $::env(RESULTS_DIR)/4_1_matched.odb

# The hold buffers HB1 to HB4 give about three times the delay of a BUFx2
# for their area. The platform bars them with every xp cell, so they are
# freed for the repair after the tree alone.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# ----------------------------------------------------------------------------
# Budgets and repair
# ----------------------------------------------------------------------------
# The SDC counts port budgets from the mean clock arrival at the top's own
# registers, which exists only once the tree is built, so it is read again
# here and the flow's own repair after the tree is skipped.
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
