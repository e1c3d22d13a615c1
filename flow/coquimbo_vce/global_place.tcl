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

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
# The four tie pairs stand abutted in one row beside the register block,
# each TIELO next to its TIEHI, so that a metal change can move a bit's net
# to the other cell of its pair.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || [string match u_regs.u_revision.* [$inst getName]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
}
set revision_order {}
foreach bit {0 1 2 3} {
    foreach side {low high} {
        set inst [$block findInst u_regs.u_revision.bit${bit}_$side]
        if {$inst eq "NULL"} {
            utl::error FLW 30 "u_regs.u_revision.bit${bit}_$side not found"
        }
        lappend revision_order $inst
    }
}
set revision_width 0
foreach inst $revision_order {
    incr revision_width [[$inst getMaster] getWidth]
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set target_x   [expr {$sum_x / $count - $revision_width / 2}]
set target_y   [expr {$sum_y / $count}]
set revision_spot ""
set revision_cost 0
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_x1 [expr {$row_x + [$row getSiteCount] * $site_width}]
    if {abs($row_y + $row_height / 2 - $target_y) > 4 * $row_height} continue
    set x [expr {$row_x + max(0, ($target_x - $row_x) / $site_width) * $site_width}]
    for {set shift 0} {$shift < 200} {incr shift} {
        foreach x0 [list [expr {$x + $shift * $site_width}] [expr {$x - $shift * $site_width}]] {
            set x1 [expr {$x0 + $revision_width}]
            if {$x0 < $row_x || $x1 > $row_x1} continue
            set free 1
            foreach other [$block getInsts] {
                if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
                set box [$other getBBox]
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set cost [expr {abs($x0 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}]
            if {$revision_spot eq "" || $cost < $revision_cost} {
                set revision_spot [list $x0 $row_y [$row getOrient]]
                set revision_cost $cost
            }
            break
        }
        if {$revision_spot ne "" && $shift * $site_width > $revision_cost} break
    }
}
if {$revision_spot eq ""} {
    utl::error FLW 31 "no free row span beside the register block for the revision cells"
}
lassign $revision_spot x row_y orient
foreach inst $revision_order {
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
}
utl::report [format "revision cells at %.3f %.3f, beside the register block centre %.3f %.3f" \
    [expr {[lindex $revision_spot 0] / double($dbu)}] [expr {$row_y / double($dbu)}] \
    [expr {$sum_x / $count / double($dbu)}] [expr {$target_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Eleven groups with four-input gates within 40 um of the register block and
# the ring node, groups along the mid rows of the north and south channels
# and of the channels beside the partitions, and more wherever a cell still
# lies farther than 23.5 um from every group. A horizontal line with cells
# up to h from it takes a group every 2 (r - h) plus the group's length.
# No group stands where the clock trunk's buffers go (pre_cts.tcl): the
# root and branch points at the trunk height, the partition drivers in the
# north channel and the ring clock repeaters.
set spare_reach 23.5
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set lane_boxes {}
foreach lane {0 1 2 3} {
    set box [[$block findInst u_lane$lane] getBBox]
    lappend lane_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
lassign [lindex $lane_boxes 0] lane_x0 lane_y0 lane_x1 lane_y1
set halo_y     [expr {$row_halo_y / double($dbu)}]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_x1    [expr {[$core xMax] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]
set ::spare_lines {}
foreach {y0 y1} [list $core_y0 [expr {$lane_y0 - $halo_y}] [expr {$lane_y1 + $halo_y}] $core_y1] {
    set half  [expr {($y1 - $y0) / 2}]
    set pitch [expr {2 * ($spare_reach - $half) + 4.4}]
    set count [expr {int(ceil(($core_x1 - $core_x0) / $pitch))}]
    lappend ::spare_lines [list $core_x0 [expr {$y0 + $half}] $core_x1 [expr {$y0 + $half}] $count]
}
set channel_edges [list $core_x0 [lindex $lane_boxes 0 0] [lindex $lane_boxes 0 2] [lindex $lane_boxes 1 0] \
                        [lindex $lane_boxes 2 2] [lindex $lane_boxes 3 0] [lindex $lane_boxes 3 2] $core_x1]
foreach {x0 x1} $channel_edges {
    set x [expr {($x0 + $x1) / 2}]
    lappend ::spare_lines [list $x $lane_y0 $x $lane_y1 2]
}
# The centre channel, 56 um wide, has the core groups in its west half
# around the register block. Its east edge gets a line of its own, 3 um off
# the partition: repair_design puts buffers of the nets that cross u_lane2
# over the partition, and legalization moves them to the nearest row, at
# that edge (in R43 wire5601 came from 386.3 um to 340.9 um, 27.35 um from
# the nearest group). Three groups along the partition's 85 um leave at most
# 14.2 um to a group in y, and the line points' search reach of 3 um and
# the 3 um offset keep it within the 23.5 um reach.
set centre_x [expr {[lindex $lane_boxes 2 0] - 3.0}]
lappend ::spare_lines [list $centre_x $lane_y0 $centre_x $lane_y1 3]

set lane_top   $lane_y1
set trunk_y    [expr {$lane_top - 5.0}]
set channel_y  [expr {$lane_top + 1.6}]
set lane_pin_x {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "vce_lane"} continue
    set box [$iterm getBBox]
    dict set lane_pin_x [[$iterm getInst] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set west_x [expr {([dict get $lane_pin_x u_lane0] + [dict get $lane_pin_x u_lane1]) / 2}]
set east_x [expr {([dict get $lane_pin_x u_lane2] + [dict get $lane_pin_x u_lane3]) / 2}]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_y   [expr {[$ring_box yMin] / double($dbu)}]
set ::spare_keepouts {}
foreach x [list [expr {$die_width / 2}] $west_x $east_x] {
    lappend ::spare_keepouts [list [expr {$x - 4.0}] [expr {$trunk_y - 2.0}] [expr {$x + 6.0}] [expr {$trunk_y + 1.5}]]
}
dict for {lane x} $lane_pin_x {
    lappend ::spare_keepouts [list [expr {$x - 3.0}] [expr {$channel_y - 1.0}] [expr {$x + 8.0}] [expr {$channel_y + 1.5}]]
}
foreach x [list 3.0 $west_x] {
    lappend ::spare_keepouts [list [expr {$x - 3.0}] [expr {$ring_y - 1.0}] [expr {$x + 3.0}] [expr {$ring_y + 1.0}]]
}
set ::spare_lattice     {}
set ::spare_radius      $spare_reach
set ::spare_core_units  {u_regs u_ring_node}
set ::spare_core_groups 11
set ::spare_core_reach  40.0
source [file join [file dirname [info script]] .. common spares.tcl]
