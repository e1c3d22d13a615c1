# ============================================================================
# keepouts.tcl : keep-outs around the macros
# ============================================================================

# Sourced after macro placement, whose area check counts blockages and
# fences as used area and stops the flow (MPL-0065).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set inset      [expr {round(0.5 * $dbu)}]

# Top cells and buffers stay in the channels and the top core, clear of
# every macro by the row halo. Top signals cross the partitions on M6 and M7
# only, and the inset of 0.5 um keeps the edge pins reachable.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $row_halo_x}] [expr {[$box yMin] - $row_halo_y}] \
        [expr {[$box xMax] + $row_halo_x}] [expr {[$box yMax] + $row_halo_y}]
    if {[[$inst getMaster] getName] ne "vce_lane"} {
        continue
    }
    foreach layer_name {M1 M2 M3 M4 M5} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
    utl::report "keep-outs over [$inst getName]"
}
