# ============================================================================
# clock_common.tcl : shared procedures of the top clock hooks
# ============================================================================

# Centre of an instance pin in um
proc clock_pin_center {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer near x y (um), on the row and site grid of the core
proc clock_buffer {name master_name x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDefUnits]
    set core   [$block getCoreArea]
    set master [[ord::get_db] findMaster $master_name]
    set row    [[lindex [$block getRows] 0] getSite]
    set site_w [$row getWidth]
    set site_h [$row getHeight]
    set x [expr {round($x * $dbu) - [$master getWidth] / 2}]
    set y [expr {round($y * $dbu)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $site_h) * $site_h}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $site_h, $y))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc clock_move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# One more delay stage at the head of a group's chain: a buffer between the
# feed net and the chain's first input
proc clock_delay_stage {group net x y {master BUFx2_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst clock_delay_${group}_$index] ne "NULL"} {
        incr index
    }
    set stage [clock_buffer clock_delay_${group}_$index $master $x $y]
    clock_connect $stage A $net
    set out [clock_net clock_delay_${group}_${index}_out]
    clock_connect $stage Y $out
    return $out
}

# The nets below a clock net that drive register clock pins, followed
# through combinational cells such as the ring clock mux
proc clock_fanout_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$registers} {
            lappend found $current
        }
    }
    return $found
}

# The partition whose centre is nearest a point, by x
proc clock_nearest_lane {x} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set nearest 0
    set distance inf
    foreach lane {0 1 2 3} {
        set box [[$block findInst u_lane$lane] getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($x - $center) < $distance} {
            set distance [expr {abs($x - $center)}]
            set nearest $lane
        }
    }
    return $nearest
}

# The synthesized ring clock mux is built of x1 gates, placed apart and too
# weak for the wires between them. Each gate between the tap and the ring
# tree gets the x2 cell of its function in LVT and moves to x y (um).
proc clock_mux_upsize {net {x ""} {y ""}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^([A-Z0-9]+)x[0-9p]+_ASAP7_75t_[LRS]+$} $name -> function]} continue
        if {$function in {SDFH DFFHQN ICG BUF}} continue
        set stronger [[ord::get_db] findMaster ${function}x2_ASAP7_75t_L]
        if {$stronger ne "NULL"} {
            $inst swapMaster $stronger
        }
        if {$x ne ""} {
            set dbu [[ord::get_db_block] getDefUnits]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                clock_mux_upsize [$output getNet] $x $y
            }
        }
    }
}
