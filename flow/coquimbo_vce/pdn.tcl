# ============================================================================
# pdn.tcl : top supply grid from the cell rails to the M9 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# global_connect skips dont_touch cells, so the revision cells, dont_touch
# since the floorplan, are released for it alone
set revision_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_regs.u_revision.bit* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend revision_cells $inst
    }
}
global_connect
foreach inst $revision_cells {
    $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rails and block mesh
# ----------------------------------------------------------------------------
# M5 straps feed the channel and top-core rows and stop at the partitions,
# whose own M5 straps are their supply pins. M6 and M7 straps cross the
# partitions and reach the M8 and M9 mesh, and the M9 straps are the block
# supply pins. The pitches follow the drop budget of the specification
# (section 8.6): M7 every 10.8 um and M8 every 7.2 um keep each strap's span
# short, and M8 and M9 carry no signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 3.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 7.2  -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 14.4 -offset 6.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays between M6 and M7, and between M8 and M9,
# break the cut spacing of the rule deck. The cut pitch spreads them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
define_pdn_grid -name lane -macro -cells vce_lane -voltage_domains CORE \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# Coefficient banks
# ----------------------------------------------------------------------------
# The 0.120 um M5 straps land on the banks' M4 pins with one row of two
# cuts, whose 0.024 um landing is legal.
define_pdn_grid -name bank -macro -cells fakeram7_128x64 -voltage_domains CORE \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid bank -layers {M4 M5}

# ----------------------------------------------------------------------------
# Rows beside the partitions' halo
# ----------------------------------------------------------------------------
# The macro grids exclude the halo, so the row rail on the halo's edge above
# and below a partition gets no via from the grid. In run R14 a clock delay
# chain in that row read 16 mV of VSS drop. The row is kept empty, and its
# tap cells, which serve no cell there, are removed.
set block  [ord::get_db_block]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]

# The first whole row over the partition beyond the halo's edge, as y0 y1.
# Rows that the halo cuts over the partition are passed over.
proc row_beside {block x0 x1 edge direction} {
    set slack 10
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
        if {$direction > 0 && [$box yMin] >= $edge - $slack} {
            if {![llength $best] || [$box yMin] < [lindex $best 0]} { set best [list [$box yMin] [$box yMax]] }
        }
        if {$direction < 0 && [$box yMax] <= $edge + $slack} {
            if {![llength $best] || [$box yMax] > [lindex $best 1]} { set best [list [$box yMin] [$box yMax]] }
        }
    }
    return $best
}

set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vce_lane"} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach span [list [row_beside $block $x0 $x1 [expr {[$box yMax] + $halo_y}] 1] \
                       [row_beside $block $x0 $x1 [expr {[$box yMin] - $halo_y}] -1]] {
        if {![llength $span]} {
            utl::error FLW 30 "no row beside the halo of [$inst getName]"
        }
        lassign $span y0 y1
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        utl::report [format "rows: %s kept empty from y %.3f to %.3f um" [$inst getName] [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
        foreach tap [$block getInsts] {
            if {![string match TAP_* [$tap getName]]} continue
            set tap_box [$tap getBBox]
            if {[$tap_box yMax] > $y0 && [$tap_box yMin] < $y1 && [$tap_box xMax] > $x0 && [$tap_box xMin] < $x1} {
                odb::dbInst_destroy $tap
                incr removed_taps
            }
        }
    }
}
utl::report "rows beside the partition halos kept empty, $removed_taps tap cells removed"
