# ============================================================================
# macros.tcl : accumulator banks and their keep-outs
# ============================================================================

# The banks sit in the south corners, flush with the core, next to the
# readout pins. Their pins (the LEF's west edge, M4) face inwards to the
# column logic: u_bank0 is mirrored, u_bank1 is not.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set halo  [expr {round($::env(LANE_BANK_HALO) * $dbu)}]

# Distance from a coordinate to the nearest track at or above it
proc lane_track_step {grid value} {
    set index [lsearch -integer -sorted -bisect $grid $value]
    if {$index >= 0 && [lindex $grid $index] == $value} { return 0 }
    return [expr {[lindex $grid [expr {$index + 1}]] - $value}]
}
set tech [[ord::get_db] getTech]
set rows_m4 [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set columns_m5 [[$block findTrackGrid [$tech findLayer M5]] getGridX]

set placements {
    *u_bank0* MY west
    *u_bank1* R0 east
}

foreach {pattern orient side} $placements {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] instances match $pattern"
    }
    set bank   [lindex $found 0]
    set master [$bank getMaster]

    if {$side eq "west"} {
        set x [$core xMin]
    } else {
        set site [[lindex [$block getRows] 0] getSite]
        set pitch [$site getWidth]
        set x [expr {[$core xMax] - [$master getWidth]}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $pitch) * $pitch}]
    }
    set y [$core yMin]

    $bank setOrient $orient
    $bank setLocation $x $y

    # The pins sit 0.144 um apart on M4. The bank moves inwards until they
    # lie on M4 tracks and under M5 tracks, or the router misses some of them.
    set pin [[$bank findITerm clk] getBBox]
    set y [expr {$y + [lane_track_step $rows_m4 [expr {([$pin yMin] + [$pin yMax]) / 2}]]}]
    set step [lane_track_step $columns_m5 [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {$side eq "west"} {
        set x [expr {$x + $step}]
    } elseif {$step} {
        set x [expr {$x + $step - 48}]
    }
    $bank setLocation $x $y
    $bank setPlacementStatus FIRM

    # Keep-out: no standard cell within the halo of a bank
    set box [$bank getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set keepout [odb::dbBlockage_create $block \
        [expr {max([$core xMin], $x0 - $halo)}] [expr {max([$core yMin], $y0 - $halo)}] \
        [expr {min([$core xMax], $x1 + $halo)}] [expr {min([$core yMax], $y1 + $halo)}]]
    puts "macros.tcl: [$bank getName] $orient at [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]"
}
