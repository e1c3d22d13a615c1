# ============================================================================
# global_place.tcl : channel fences and top scan segments
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set row_halo_y [expr {round($::env(TOP_FENCE_HALO_Y) * $dbu)}]
set reach      [expr {round(2.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Channel fences
# ----------------------------------------------------------------------------
# The retiming registers of lane L stand in the north channel above u_laneL
# and its stream queue in the south channel below it, next to their pins.
# The global placer cannot take these fences: it counts the partitions'
# area against each region and diverges (GPL-0304), and the detailed placer
# does not finish with a group on an inclusive region. So each unit is
# moved into its channel here, after the last global placement, and the
# later steps move its cells only by legalisation. Cells of other units may
# use the channels.
set core [$block getCoreArea]
foreach lane {0 1 2 3} {
    set box [[$block findInst u_lane$lane] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set fences [list \
        u_rx_retime$lane [list $x0 [expr {[$box yMax] + $row_halo_y}] $x1 [$core yMax]] \
        u_stream$lane    [list $x0 [$core yMin] $x1 [expr {[$box yMin] - $row_halo_y}]]]
    foreach {unit area} $fences {
        lassign $area fx0 fy0 fx1 fy1
        set members {}
        set cell_area 0.0
        foreach inst [$block getInsts] {
            if {![string match "$unit.*" [$inst getName]]} continue
            lappend members $inst
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }

        # A unit that the placer left outside is spread over its fence in
        # the same order, so that legalisation moves each cell a little.
        set ux0 inf; set uy0 inf; set ux1 -inf; set uy1 -inf
        foreach inst $members {
            lassign [$inst getLocation] x y
            set ux0 [expr {min($ux0, $x)}]
            set uy0 [expr {min($uy0, $y)}]
            set ux1 [expr {max($ux1, $x)}]
            set uy1 [expr {max($uy1, $y)}]
        }
        set moved 0
        if {$ux0 < $fx0 || $uy0 < $fy0 || $ux1 > $fx1 - 2000 || $uy1 > $fy1 - 300} {
            set sx [expr {($fx1 - $fx0 - 2000) / double(max(1, $ux1 - $ux0))}]
            set sy [expr {($fy1 - $fy0 - 300) / double(max(1, $uy1 - $uy0))}]
            foreach inst $members {
                lassign [$inst getLocation] x y
                $inst setLocation [expr {$fx0 + round(($x - $ux0) * $sx)}] [expr {$fy0 + round(($y - $uy0) * $sy)}]
                incr moved
            }
        }
        set fence_area [expr {($fx1 - $fx0) * ($fy1 - $fy0) / double($dbu * $dbu)}]
        utl::report [format "fence %-13s %4d cells, %6.1f um2 in %7.1f um2 (%.1f%%), %d moved in" \
            $unit [llength $members] $cell_area $fence_area [expr {100.0 * $cell_area / $fence_area}] $moved]
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain c enters the top's own segment at the scan_out[c] of u_lane3, the
# last partition on the chain, and leaves at the port scan_out[c].
set ::scan_chains 8
set ::scan_heads {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    lappend ::scan_heads "u_lane3/scan_out\[$chain\]"
}
set ::scan_keep {*u_sync_*}
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
