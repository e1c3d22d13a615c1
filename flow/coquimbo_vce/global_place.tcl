# ============================================================================
# global_place.tcl : channel report and top scan segments
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_halo_y [expr {round($::env(TOP_FENCE_HALO_Y) * $dbu)}]
set reach      [expr {round(2.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Response repeaters
# ----------------------------------------------------------------------------
# The repeaters were held fixed under their partition pins during global
# placement (pre_global_place.tcl). Detailed placement legalizes them.
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [info exists ::repeater_cells([$inst getName])]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::report "response repeaters: $released cells released for detailed placement"

# ----------------------------------------------------------------------------
# Channels of the port units
# ----------------------------------------------------------------------------
# The retiming registers of lane L are meant for the north channel above
# u_laneL and its stream queue for the south channel below it. No fence
# holds them there: the global placer diverges on a region beside the
# partitions (GPL-0304, GPL-0305), the detailed placer does not finish with
# a group on one, and moving the registers alone leaves their logic behind.
# The share of each unit's registers in its channel is reported.
foreach lane {0 1 2 3} {
    set box [[$block findInst u_lane$lane] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set channels [list \
        u_rx_retime$lane [list $x0 [expr {[$box yMax] + $row_halo_y}] $x1 [$core yMax]] \
        u_stream$lane    [list $x0 [$core yMin] $x1 [expr {[$box yMin] - $row_halo_y}]] \
        u_read_repeat$lane [list $x0 [$core yMin] $x1 [expr {[$box yMin] - $row_halo_y}]]]
    foreach {unit area} $channels {
        lassign $area cx0 cy0 cx1 cy1
        set members 0
        set inside 0
        foreach inst [$block getInsts] {
            if {![string match "$unit.*" [$inst getName]]} continue
            incr members
            lassign [$inst getLocation] x y
            if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
                incr inside
            }
        }
        utl::report [format "channel %-13s %4d of %4d registers in the channel" $unit $inside $members]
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
