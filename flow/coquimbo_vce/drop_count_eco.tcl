# ============================================================================
# drop_count_eco.tcl : release 1.2 register ECO on the routed top
# ============================================================================

# Run through the flow's 'run' target with both corners' libraries. ECO_IN
# is the released top, ECO_SPEF its extracted parasitics, ECO_OUT the
# database written here and ECO_REPORTS the folder of this stage's reports.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(ECO_SDC)

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set report [open $::env(ECO_REPORTS)/drop_count_eco.rpt w]

proc note {text} {
    utl::report "eco: $text"
    puts $::report $text
    flush $::report
}

# ============================================================================
# Registers
# ============================================================================

# Names as written by synthesis, without the escapes of the database
set by_name [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_regs\.|^u_ring_node\.core_|^u_reset\.} $name]} {
        dict set by_name $name $inst
    }
}

proc register {pattern} {
    set found {}
    dict for {name inst} $::by_name {
        if {[regexp "^[string map {. \\. [ \\[ ] \\]} $pattern]\\$" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# Every register here is a scan or plain flop with only an inverted output,
# so each of its nets carries the complement of the stored bit.
proc inverted_output {inst} {
    set pin [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "eco: [$inst getName] has no connected QN"
    }
    return [$pin getNet]
}

proc data_input {inst} {
    return [[$inst findITerm D] getNet]
}

for {set lane 0} {$lane < 4} {incr lane} {
    set seen($lane) [register "u_regs.dropped_seen\[$lane\]"]
    for {set bit 0} {$bit < 16} {incr bit} {
        set count($lane,$bit) [register "u_regs.drop_count\[$lane\]\[$bit\]"]
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    set address_n($bit) [inverted_output [register "u_ring_node.core_address\[$bit\]"]]
}
set write_n    [inverted_output [register "u_ring_node.core_write"]]
set seen_n     [inverted_output [register "u_regs.u_sync_request.data_out"]]
set armed_n    [inverted_output [register "u_regs.request_armed"]]
set ack_n      [inverted_output [register "u_regs.ring_acknowledge"]]
set read_data0 [register "u_regs.ring_read_data\[0\]"]
set read_data1 [register "u_regs.ring_read_data\[1\]"]

# ============================================================================
# Timing before
# ============================================================================

proc endpoint_slack {label pins} {
    foreach kind {max min} {
        set worst 1e9
        foreach pin $pins {
            set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
        note [format "%-28s %-3s worst slack %8.1f ps over %d endpoints" $label $kind $worst [llength $pins]]
    }
}

# Timing names of the database's escaped instance names do not match as
# patterns, so pins are found through their nets.
proc input_pins {nets} {
    set pins {}
    foreach net $nets {
        lappend pins {*}[get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    }
    return $pins
}

proc count_inputs {} {
    set nets {}
    for {set lane 0} {$lane < 4} {incr lane} {
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend nets [data_input $::count($lane,$bit)]
        }
    }
    return [input_pins $nets]
}

proc id_inputs {} {
    return [input_pins [list [data_input $::read_data0] [data_input $::read_data1]]]
}

note "before the ECO, flow mode, both corners, released parasitics"
endpoint_slack "DROP_COUNT inputs" [count_inputs]
endpoint_slack "read data bits 0 and 1" [id_inputs]

# ============================================================================
# Count logic
# ============================================================================

# The next-count logic of a lane is the fan-in of its 16 count inputs, down
# to registers. Its data part is what the count and drop nets reach in it.
proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {DFF|SDF|DLL|DHL|ICG} [$master getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc next_count_logic {lane} {
    set cone [dict create]
    set queue {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend queue [data_input $::count($lane,$bit)]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set source [driver $net]
        if {$source eq "" || [sequential [$source getInst]]} {
            continue
        }
        set inst [$source getInst]
        if {[dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }

    set data [dict create]
    set queue [list [inverted_output $::seen($lane)]]
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend queue [inverted_output $::count($lane,$bit)]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![$iterm isInputSignal] || ![dict exists $cone $name] || [dict exists $data $name]} {
                continue
            }
            dict set data $name 1
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $data
}

# True when every load of the cell lies in the lane's data logic or is a
# count input of the lane
proc private_to {inst data lane} {
    set inputs [dict create]
    for {set bit 0} {$bit < 16} {incr bit} {
        dict set inputs [[$::count($lane,$bit) findITerm D] getNet] 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        if {[dict exists $inputs [$iterm getNet]]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && ![dict exists $data [[$load getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

# The load pins in the lane's data logic where a count or drop net is cut,
# each with the polarity of the net there (1: the complement of the bit). A
# cell that also serves other logic (the read multiplexer) is passed when it
# is a buffer or an inverter, and its own loads are cut instead.
proc cut_pins {net inverted data lane} {
    set cuts {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![dict exists $data [$inst getName]]} {
            continue
        }
        if {[private_to $inst $data $lane]} {
            lappend cuts [list $iterm $inverted]
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)} $master kind]} {
            error "eco: [$inst getName] ($master) is shared and is no buffer or inverter"
        }
        set output [[$inst findITerm Y] getNet]
        set next [expr {$kind eq "INV" ? !$inverted : $inverted}]
        lappend cuts {*}[cut_pins $output $next $data $lane]
    }
    return $cuts
}

# ============================================================================
# Window
# ============================================================================

# The registers that the new cells join, with a margin, clipped to the core
set anchors [list $read_data0 $read_data1]
for {set lane 0} {$lane < 4} {incr lane} {
    lappend anchors $seen($lane)
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend anchors $count($lane,$bit)
    }
}
set margin [expr {round($::env(ECO_WINDOW_MARGIN) * $dbu)}]
set core   [$block getCoreArea]
set x0 [$core xMax]
set y0 [$core yMax]
set x1 [$core xMin]
set y1 [$core yMin]
foreach inst $anchors {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set x0 [expr {max([$core xMin], $x0 - $margin)}]
set y0 [expr {max([$core yMin], $y0 - $margin)}]
set x1 [expr {min([$core xMax], $x1 + $margin)}]
set y1 [expr {min([$core yMax], $y1 + $margin)}]
note [format "window %.3f %.3f %.3f %.3f um" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

proc inside {inst} {
    set box [$inst getBBox]
    return [expr {[$box xMin] >= $::x0 && [$box xMax] <= $::x1 && [$box yMin] >= $::y0 && [$box yMax] <= $::y1}]
}

proc fill_cell {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Cells as they stand, for the count of what changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Fill and decaps leave the window only
set removed [open $::env(ECO_REPORTS)/drop_count_eco_removed_fill.txt w]
set removed_count 0
foreach inst [$block getInsts] {
    if {[fill_cell $inst] && [inside $inst]} {
        puts $removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr removed_count
    }
}
close $removed
note "fill and decap cells removed from the window: $removed_count"

global_route -start_incremental

# ============================================================================
# New cells
# ============================================================================

set touched_nets [dict create]
set new_cells {}
set cell_index 0

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "eco: no cell $name"
    }
    return $found
}

# A cell of the given master, its inputs on the given nets, its output on a
# new net, placed at the mean of the pins it joins and kept in the window
proc add_cell {label cell inputs} {
    set inst [odb::dbInst_create $::block [master $cell] "eco_${label}_$::cell_index"]
    set output [odb::dbNet_create $::block "eco_${label}_${::cell_index}_y"]
    incr ::cell_index
    set x 0
    set y 0
    set joined 0
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        dict set ::touched_nets [$net getName] $net
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                set location [$other_inst getLocation]
                incr x [lindex $location 0]
                incr y [lindex $location 1]
                incr joined
            }
        }
    }
    [$inst findITerm Y] connect $output
    dict set ::touched_nets [$output getName] $output
    if {$joined} {
        set x [expr {$x / $joined}]
        set y [expr {$y / $joined}]
    }
    set x [expr {min(max($x, $::x0), $::x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $::y0), $::y1 - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $output
}

# Moves the given load pins from their net to a new one
proc move_loads {pins net} {
    foreach pin $pins {
        dict set ::touched_nets [[$pin getNet] getName] [$pin getNet]
        $pin disconnect
        $pin connect $net
    }
    dict set ::touched_nets [$net getName] $net
}

# ----------------------------------------------------------------------------
# Performed reads of 0x00 and of 0x14 to 0x17
# ----------------------------------------------------------------------------
# perform is request seen, armed and not yet acknowledged; every register
# below gives the complement of its bit.
set upper_zero [add_cell read_decode AND4x1_ASAP7_75t_R \
    [dict create A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(3)]]
set armed      [add_cell read_decode NOR2x1_ASAP7_75t_R [dict create A $seen_n B $armed_n]]
set drop_page  [add_cell read_decode NOR2x1_ASAP7_75t_R [dict create A $address_n(4) B $address_n(2)]]
set drop_read  [add_cell read_decode AND5x2_ASAP7_75t_R \
    [dict create A $upper_zero B $drop_page C $armed D $ack_n E $write_n]]
set address1   [add_cell read_decode INVx1_ASAP7_75t_R [dict create A $address_n(1)]]
set address0   [add_cell read_decode INVx1_ASAP7_75t_R [dict create A $address_n(0)]]

# ----------------------------------------------------------------------------
# Clear on read and saturation, each lane
# ----------------------------------------------------------------------------
# The drop is blocked at the increment logic's input while the count is
# 0xFFFF. The clear acts at the count inputs, behind the increment logic,
# so that the ring address does not pass through the carry chain: bits 1 to
# 15 are cleared, and bit 0 takes the drop, which core reset overrides as it
# does in the increment logic.
set sync_n    [inverted_output [register "u_reset.u_sync_core_reset.data_out"]]
set stretch_n [inverted_output [register "u_reset.stretch_done"]]
set in_reset  [add_cell reset OR2x2_ASAP7_75t_R [dict create A $sync_n B $stretch_n]]

proc sole_load {net inst} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads != 1} {
        error "eco: the input net of [$inst getName] has $loads loads"
    }
}

for {set lane 0} {$lane < 4} {incr lane} {
    set first [llength $new_cells]
    set low    [expr {$lane & 1 ? $address0 : $address_n(0)}]
    set high   [expr {$lane & 2 ? $address1 : $address_n(1)}]
    set clear  [add_cell clear$lane AND3x2_ASAP7_75t_R [dict create A $drop_read B $high C $low]]
    set keep   [add_cell clear$lane INVx3_ASAP7_75t_R [dict create A $clear]]

    set partial {}
    for {set group 0} {$group < 4} {incr group} {
        set inputs [dict create]
        foreach pin {A B C D} offset {0 1 2 3} {
            dict set inputs $pin [inverted_output $count($lane,[expr {4 * $group + $offset}])]
        }
        lappend partial [add_cell full$lane OR4x1_ASAP7_75t_R $inputs]
    }
    set not_full [add_cell full$lane OR4x1_ASAP7_75t_R \
        [dict create A [lindex $partial 0] B [lindex $partial 1] C [lindex $partial 2] D [lindex $partial 3]]]
    set full [add_cell full$lane INVx1_ASAP7_75t_R [dict create A $not_full]]

    set data [next_count_logic $lane]
    set drop_n [inverted_output $seen($lane)]
    set cuts [cut_pins $drop_n 1 $data $lane]
    if {![llength $cuts]} {
        error "eco: the drop of lane $lane reaches no increment logic"
    }
    foreach cut $cuts {
        lassign $cut pin inverted
        if {!$inverted} {
            error "eco: the drop of lane $lane enters the increment logic uninverted at [[$pin getInst] getName]"
        }
    }
    set blocked [add_cell drop$lane OR2x2_ASAP7_75t_R [dict create A $drop_n B $full]]
    move_loads [lmap cut $cuts {lindex $cut 0}] $blocked

    for {set bit 1} {$bit < 16} {incr bit} {
        set flop $count($lane,$bit)
        set next [data_input $flop]
        sole_load $next $flop
        move_loads [list [$flop findITerm D]] [add_cell count$lane AND2x2_ASAP7_75t_R [dict create A $next B $keep]]
    }
    set flop $count($lane,0)
    set next [data_input $flop]
    sole_load $next $flop
    set restart [add_cell count$lane NOR2x1_ASAP7_75t_R [dict create A $drop_n B $in_reset]]
    move_loads [list [$flop findITerm D]] [add_cell count$lane AO22x1_ASAP7_75t_R \
        [dict create A1 $restart A2 $clear B1 $next B2 $keep]]
    note "lane $lane: [expr {[llength $new_cells] - $first}] cells, [llength $cuts] drop pins moved"
}

# ----------------------------------------------------------------------------
# Identifier 0x56434502
# ----------------------------------------------------------------------------
# A performed read of 0x00 loaded bit 0 and cleared bit 1. Outside reset the
# old bit 0 input is 1 on such a read, which keeps reset out of bit 1.
set low_zero [add_cell id_decode AND4x1_ASAP7_75t_R \
    [dict create A $address_n(4) B $address_n(2) C $address_n(1) D $address_n(0)]]
set id_read  [add_cell id_decode AND5x1_ASAP7_75t_R \
    [dict create A $upper_zero B $low_zero C $armed D $ack_n E $write_n]]
set id_read_n [add_cell id_decode INVx1_ASAP7_75t_R [dict create A $id_read]]
set old_bit0 [data_input $read_data0]
set old_bit1 [data_input $read_data1]
set bit0 [add_cell id_bit0 AND2x2_ASAP7_75t_R [dict create A $old_bit0 B $id_read_n]]
set bit1 [add_cell id_bit1 AO21x1_ASAP7_75t_R [dict create A1 $old_bit0 A2 $id_read B $old_bit1]]
move_loads [list [$read_data0 findITerm D]] $bit0
move_loads [list [$read_data1 findITerm D]] $bit1

note "logic cells added: [llength $new_cells]"

# ============================================================================
# Legalize and fill
# ============================================================================

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set outside 0
foreach inst $new_cells {
    if {![inside $inst]} {
        note "outside the window after legalization: [$inst getName]"
        incr outside
    }
}
if {$outside} {
    error "eco: $outside new cells left the window"
}

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set stray 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]] && ![inside $inst]} {
        odb::dbInst_destroy $inst
        incr stray
    }
}
set refilled 0
foreach inst [$block getInsts] {
    if {[string match ECO_FILL_* [$inst getName]]} {
        incr refilled
    }
}
note "fill and decap cells placed in the window: $refilled (outside it, removed again: $stray)"
global_connect
check_placement -verbose

# ============================================================================
# Route
# ============================================================================

dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets given new wires: [dict size $touched_nets]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/drop_count_eco_drc.rpt -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_REPORTS)/drop_count_eco_drc.rpt -verbose 1
}
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

# The database is written ahead of extraction, which reorders every wire of
# the block and drops the router's minimum-area patches on the way.
write_db $::env(ECO_OUT)

# ============================================================================
# Timing after
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORTS)/drop_count_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_REPORTS)/drop_count_eco.spef
}
read_sdc $::env(ECO_SDC)

note "after the ECO, flow mode, both corners, extracted parasitics"
endpoint_slack "DROP_COUNT inputs" [count_inputs]
endpoint_slack "read data bits 0 and 1" [id_inputs]

# A path through the new cells that misses stops the stage, with the
# database and the paths written for a look.
set new_pins {}
foreach inst $new_cells {
    lappend new_pins [get_pins [$inst getName]/Y]
}
set repaired 0
foreach kind {max min} {
    set worst 1e9
    foreach pin $new_pins {
        set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    note [format "paths through the new cells, %s: worst slack %.1f ps" $kind $worst]
    if {$worst < 0} {
        incr repaired
    }
}

set paths $::env(ECO_REPORTS)/drop_count_eco_paths.rpt
report_checks -path_delay max -through $new_pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > $paths
report_checks -path_delay min -through $new_pins -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $paths
if {$repaired} {
    file rename -force $::env(ECO_OUT) $::env(ECO_OUT).failed
    error "eco: a path through the new cells misses, see drop_count_eco_paths.rpt and [file tail $::env(ECO_OUT)].failed"
}

# ============================================================================
# Changes
# ============================================================================

set added 0
set moved 0
set resized 0
set gone 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[fill_cell $inst]} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$old_master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$old_location ne [$inst getLocation]} {
        incr moved
    }
}
dict for {name state} $before {
    if {![dict exists $present $name] && ![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
        incr gone
    }
}
note "logic cells added $added, removed $gone, moved $moved, resized $resized"
close $report
