# ============================================================================
# mode_report.tcl : slack and clock arrival of one stage in one mode
# ============================================================================

# Run through the flow's 'run' target with REPORT_ODB, REPORT_MODE (func or
# shift) and REPORT_PARASITICS (placement, global_routing or a SPEF file).
# The SDC is read in a session of its own for each mode, because the flow
# mode's exceptions cannot be taken back.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6

set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Parasitics of the stage
switch -glob -- $::env(REPORT_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        # The database keeps no global routes, so they are built again as
        # in the stage.
        source $::env(PLATFORM_DIR)/fastroute.tcl
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
        estimate_parasitics -global_routing
    }
    *.spef {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(REPORT_PARASITICS)
        }
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc worst_slack_ps {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

foreach corner $::env(CORNERS) {
    utl::report [format "mode_report: %s %s setup %s ps, hold %s ps" $::env(REPORT_MODE) $corner \
        [worst_slack_ps $corner max] [worst_slack_ps $corner min]]
}
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] clock_name register_pins means
foreach corner $::env(CORNERS) {
    set arrivals {}
    dict for {pin corners} $register_pins {
        lappend arrivals [expr {[dict get $corners $corner] * 1e12}]
    }
    set lanes {}
    foreach lane {0 1 2 3} {
        set vertex [lindex [[sta::get_port_pin_error pin u_lane$lane/clk] vertices] 0]
        lappend lanes [format %.1f [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]]
    }
    set banks {}
    foreach bank [get_pins -hierarchical */clk] {
        if {[string match u_lane* [get_full_name $bank]]} continue
        set vertex [lindex [$bank vertices] 0]
        lappend banks [format %.1f [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]]
    }
    utl::report [format "mode_report: %s %s partition pins %s ps, banks %s ps" $::env(REPORT_MODE) $corner $lanes $banks]
    utl::report [format "mode_report: %s %s %d top registers, mean %.1f ps, from %.1f to %.1f ps" \
        $::env(REPORT_MODE) $corner [llength $arrivals] [expr {[dict get $means $corner] * 1e12}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Hold buffers are the repair's own, named hold*. Cell area counts standard
# cells alone, fillers and tap cells left out.
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
utl::report [format "mode_report: %d standard cells, %.1f um2; %d hold buffers, %.1f um2 (%.1f%%)" \
    $cells $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
