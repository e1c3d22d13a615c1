# ============================================================================
# eco.tcl : repair on a routed database with extracted parasitics
# ============================================================================

# Run through the flow's 'run' target, so that both corners' libraries are
# read as in the flow. ECO_IN and ECO_OUT are databases, ECO_SDC the
# project's SDC, ECO_SPEF the extracted parasitics of ECO_IN.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets take their reference register from the clock arrivals at
# the time the SDC is read, so it is read again once the parasitics are in.
read_sdc $::env(ECO_SDC)

proc eco_report {label} {
    utl::report "eco $label: worst slack over both corners"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# ============================================================================
# Repair
# ============================================================================

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
# ECO_SETUP_OPTIONS can hold the setup repair to moves that keep every net,
# such as -skip_pin_swap and -skip_buffering: a net that a move changes
# loses its extracted parasitics and is then timed without wires.
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
repair_timing -setup -setup_margin 0 {*}$setup_options -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# A level's own step after the repair, such as the top's hold against the
# partition output budgets (flow/coquimbo_vce/eco_budgets.tcl)
if {[info exists ::env(ECO_AFTER_REPAIR)] && $::env(ECO_AFTER_REPAIR) ne ""} {
    source $::env(ECO_AFTER_REPAIR)
}

# repair_design can leave a slew pin: in the top trial R15 a BUFx2 that
# drives two partition pins 150 um apart kept 330.9 ps against 320 ps. Each
# slew pin that is left gets its driver one size up, where the driver is a
# buffer or an inverter, for up to three rounds; the nets keep their
# extracted parasitics, since a resized cell stands where it stood.
proc eco_slew_pins {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend found $pin
        }
    }
    return $found
}

proc eco_next_size {master} {
    if {![regexp {^(BUF|INV)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive part fast vt]} {
        return ""
    }
    set current [expr {$drive + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
    set best ""
    set best_drive 1e9
    foreach cell [get_lib_cells */${kind}x*_$vt] {
        set name [get_name $cell]
        if {![regexp "^${kind}x(\[0-9\]+)(p\[0-9\]+)?(f?)_$vt\$" $name -> size size_part]} continue
        if {[get_property $cell dont_use]} continue
        set value [expr {$size + ($size_part eq "" ? 0 : double("0.[string range $size_part 1 end]"))}]
        if {$value > $current && $value < $best_drive} {
            set best $name
            set best_drive $value
        }
    }
    return $best
}

for {set round 0} {$round < 3} {incr round} {
    set pins [eco_slew_pins]
    if {![llength $pins]} break
    set drivers [dict create]
    foreach name $pins {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set resized 0
    foreach inst [dict keys $drivers] {
        set master [get_name [get_lib_cells -of_objects [get_cells $inst]]]
        set larger [eco_next_size $master]
        if {$larger eq ""} {
            utl::report "eco slew: $inst ($master) has no larger size and is left"
            continue
        }
        replace_cell [get_cells $inst] [lindex [get_lib_cells */$larger] 0]
        utl::report "eco slew: $inst $master to $larger"
        incr resized
    }
    if {!$resized} break
}
eco_report repaired

# Only new and resized cells move in legalisation.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# The router stops on a pin of an untouched cell whose old access point a new
# or moved neighbour now blocks (DRT-1231, seen on the partition's scan
# enable pins). The signal nets of every cell that abuts a changed cell in
# its row are rerouted too, so that their pins get new access points. When
# the route still stops, the same is done within two rows and 2 um, once.
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc eco_neighbour_nets {moved reach_x reach_rows} {
    upvar touched touched rows rows row_height row_height
    set added 0
    foreach inst $moved {
        set box [$inst getBBox]
        for {set row -$reach_rows} {$row <= $reach_rows} {incr row} {
            set y [expr {[$box yMin] + $row * $row_height}]
            if {![dict exists $rows $y]} continue
            foreach entry [dict get $rows $y] {
                lassign $entry x0 x1 other
                if {$x1 < [$box xMin] - $reach_x || $x0 > [$box xMax] + $reach_x} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                    if {![dict exists $touched [$net getName]]} {
                        dict set touched [$net getName] $net
                        incr added
                    }
                }
            }
        }
    }
    return $added
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend moved $inst
    }
}
set neighbour_nets [eco_neighbour_nets $moved $site_width 0]

proc eco_destroy_wires {} {
    upvar touched touched
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
eco_destroy_wires
utl::report "eco: [llength $changed] new or resized cells, [dict size $touched] nets rerouted,\
    $neighbour_nets of them beside a changed cell"

global_route -end_incremental
set route_iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
if {[catch {detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1 \
               -droute_end_iter $route_iterations} message]} {
    set wider [eco_neighbour_nets $moved [expr {round(2.0 * [$block getDbUnitsPerMicron])}] 2]
    utl::report "eco: detailed route stopped ($message), rerouting $wider more nets within two rows and 2 um"
    eco_destroy_wires
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
}

# The grid's tall M3 landings are kept 25 nm from wire ends (M3.S.2)
source [file join [file dirname [info script]] landing_trim.tcl]

# ============================================================================
# Fill and save
# ============================================================================

if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
estimate_parasitics -global_routing
write_db $::env(ECO_OUT)
utl::report "eco: written $::env(ECO_OUT)"
