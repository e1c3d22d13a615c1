# ============================================================================
# pre_global_place.tcl : response repeaters under their partition pins
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_halo_y [expr {round($::env(TOP_FENCE_HALO_Y) * [$block getDbUnitsPerMicron])}]
array unset ::repeater_cells

# Each lane's repeater registers go to the south channel right below the
# partition pin that drives them, so that the partition's leg stays short and
# the whole cycle after them is left for the hop to the divider. They are
# held fixed while the global placer runs, because it otherwise puts them
# near the readout and buffers the long net from the pin. A pulse register
# takes its input through the reset gate, which goes with it.
proc repeater_source_pin {net partition} {
    foreach source [$net getITerms] {
        if {[$source getInst] ne $partition} continue
        if {[regexp {^(rd_valid|rd_data|est_done|est_dropped)} [[$source getMTerm] getName]]} {
            return $source
        }
    }
    return ""
}

proc repeater_place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus FIRM
    set ::repeater_cells([$inst getName]) 1
}

foreach lane {0 1 2 3} {
    set partition [$block findInst u_lane$lane]
    set box [$partition getBBox]
    set channel_y [expr {([$core yMin] + [$box yMin] - $row_halo_y) / 2}]
    set placed 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match "u_read_repeat$lane.*" [$inst getName]]} continue
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            utl::error FLW 21 "[$inst getName] has no connected D pin"
        }
        set net [$data getNet]
        set pin [repeater_source_pin $net $partition]
        set gate ""
        if {$pin eq ""} {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                foreach input [[$driver getInst] getITerms] {
                    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                    set pin [repeater_source_pin [$input getNet] $partition]
                    if {$pin ne ""} {
                        set gate [$driver getInst]
                        break
                    }
                }
            }
        }
        if {$pin eq ""} {
            utl::error FLW 22 "[$inst getName] takes its input from no readout pin of u_lane$lane"
        }
        set shape [$pin getBBox]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        repeater_place $inst $x $channel_y
        incr placed
        if {$gate ne ""} {
            repeater_place $gate $x [expr {$channel_y - [[$gate getMaster] getHeight]}]
            incr gates
        }
    }
    if {$placed == 0} {
        utl::error FLW 20 "no register of u_read_repeat$lane found"
    }
    utl::report "response repeater u_read_repeat$lane: $placed registers and $gates gates fixed in the south channel under their pins"
}
