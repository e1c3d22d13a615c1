# ============================================================================
# keepouts.tcl : keep-outs around the macros and channel fences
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

# ----------------------------------------------------------------------------
# Channel fences
# ----------------------------------------------------------------------------
# The retiming registers of lane L stand in the north channel above u_laneL
# and its stream queue in the south channel below it, next to their pins.
# Cells of other units may still use the channels.
set die [$block getDieArea]
set reach [expr {round(2.0 * $dbu)}]
foreach lane {0 1 2 3} {
    set box [[$block findInst u_lane$lane] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set fences [list \
        u_rx_retime$lane [list $x0 [expr {[$box yMax] + $row_halo_y}] $x1 [$die yMax]] \
        u_stream$lane    [list $x0 [$die yMin] $x1 [expr {[$box yMin] - $row_halo_y}]]]
    foreach {unit area} $fences {
        set region [odb::dbRegion_create $block $unit]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$area
        set members 0
        foreach inst [$block getInsts] {
            if {[string match "$unit.*" [$inst getName]]} {
                $region addInst $inst
                incr members
            }
        }
        utl::report "fence $unit: $members cells"
    }
}
