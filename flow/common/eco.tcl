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
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "eco: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1 \
    -droute_end_iter [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]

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
