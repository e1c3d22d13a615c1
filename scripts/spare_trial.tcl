# ============================================================================
# spare_trial.tcl : trial tool, spare groups on a routed database
# ============================================================================

# Run through the flow's 'run' target of either level. TRIAL_IN is a final
# database, TRIAL_OUT the database written here as 6_1_fill.odb of a flow
# variant, and TRIAL_REPORTS the folder of this step's reports.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(TRIAL_IN)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(TRIAL_REPORTS)/spare_trial.rpt w]

proc note {text} {
    utl::report "spare trial: $text"
    puts $::report $text
    flush $::report
}

proc fill_cell {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Cells as they stand, for the count of what changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ============================================================================
# Groups
# ============================================================================

# A few groups a level. The partition's radius of 80 um gives three groups
# from the coverage step alone. The top gets two core groups, and its
# radius of 250 um adds two plain groups at the ends of the strip.
set ::spare_lattice {}
switch $::env(DESIGN_NAME) {
    vce_lane {
        set ::spare_radius 80.0
    }
    coquimbo_vce {
        set ::spare_radius       250.0
        set ::spare_core_units   {u_regs u_ring_node}
        set ::spare_core_groups  2
    }
    default {
        error "spare trial: no settings for $::env(DESIGN_NAME)"
    }
}

# The free-span search sees fixed cells only. Every placed cell but fill is
# locked first, so that a group lands only on a run of fill sites.
set locked {}
foreach inst [$block getInsts] {
    if {![fill_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source [file join [file dirname [info script]] .. flow common spares.tcl]

# ============================================================================
# Windows
# ============================================================================

# The fill under each group leaves, and the window is the extent of the
# fill removed there.
set windows {}
set removed [open $::env(TRIAL_REPORTS)/spare_trial_removed_fill.txt w]
set removed_count 0
foreach group $spare_groups {
    lassign $group name kind gx0 gy gx1
    set gy1 [expr {$gy + $row_height}]
    set wx0 $gx0
    set wx1 $gx1
    foreach inst [$block getInsts] {
        if {![fill_cell $inst]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $gy1 || [$box yMax] <= $gy || [$box xMin] >= $gx1 || [$box xMax] <= $gx0} continue
        set wx0 [expr {min($wx0, [$box xMin])}]
        set wx1 [expr {max($wx1, [$box xMax])}]
        puts $removed "$name [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr removed_count
    }
    lappend windows [list $wx0 $gy $wx1 $gy1]
    note [format "%s %-5s window %.3f %.3f %.3f %.3f um" $name $kind [expr {$wx0 / double($dbu)}] \
        [expr {$gy / double($dbu)}] [expr {$wx1 / double($dbu)}] [expr {$gy1 / double($dbu)}]]
}
close $removed
note "fill and decap cells removed: $removed_count"

proc inside_window {inst} {
    set box [$inst getBBox]
    foreach window $::windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Legalize and fill
# ============================================================================

# The groups are FIRM and every other cell is still locked, so this only
# checks that the groups stand on legal sites.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

filler_placement -prefix TRIAL_FILL_ $::env(FILL_CELLS)
set stray 0
set refilled 0
foreach inst [$block getInsts] {
    if {![string match TRIAL_FILL_* [$inst getName]]} continue
    if {[inside_window $inst]} {
        incr refilled
    } else {
        odb::dbInst_destroy $inst
        incr stray
    }
}
note "fill and decap cells placed in the windows: $refilled (outside them, removed again: $stray)"
global_connect
check_placement -verbose

# ============================================================================
# Route
# ============================================================================

# The tie nets are new and have no wires, and no existing pin moved.
global_route -end_incremental
detailed_route -output_drc $::env(TRIAL_REPORTS)/spare_trial_drc.rpt -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(TRIAL_REPORTS)/spare_trial_drc.rpt -verbose 1
}
if {![design_is_routed]} {
    error "spare trial: nets left unrouted"
}
write_db $::env(TRIAL_OUT)

# ============================================================================
# Changes
# ============================================================================

set added 0
set moved 0
set resized 0
set gone 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[fill_cell $inst]} continue
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$old_master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$old_location ne [$inst getLocation]} {
        incr moved
    }
}
dict for {name state} $before {
    if {![dict exists $present $name] && ![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
        incr gone
    }
}
set routed 0
foreach group $spare_groups {
    set net [$block findNet "[lindex $group 0]_low"]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        incr routed
    }
}
note "groups [llength $spare_groups], tie nets routed $routed"
note "logic cells added $added, removed $gone, moved $moved, resized $resized"
close $report
