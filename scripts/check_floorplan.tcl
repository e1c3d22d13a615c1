# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Inputs come from the environment: CHECK_LEVEL (a row of the table below),
# CHECK_ODB (a placed or later database) and CHECK_CONFIG (the level's ORFS
# config.mk). Every miss prints a MISS line, and any miss or unreadable input
# ends the run with exit status 1.

# ============================================================================
# Targets by level
# ============================================================================

# utilization   standard cells over the core less macros, in %: target, tolerance
#               (taps counted, fill and decap not)
# macros        pattern: orientation, core edge (or none), side the pins face, keep-out in um
# pins          edge: port patterns, first match wins; centred: port, edge, tolerance in um
# layers        top signal layer (pins, wires, flow setting) and top supply layer
# chains        count, head and tail buses, enable port, scan flop cells, patterns left
#               unscanned, allowed spread of chain lengths; through names a hardened
#               block whose chain c joins its scan_in[c] to its scan_out[c]
set levels {
    vce_lane {
        utilization {53.0 4.0}
        macros {
            *u_bank0* {orient MY edge south pins east keepout 2.16}
            *u_bank1* {orient R0 edge south pins west keepout 2.16}
        }
        pins {
            north {clk rx_*}
            south {rst_n cfg_enable rd_* est_*}
            west  {scan_en scan_in*}
            east  {scan_out*}
        }
        centred {clk north 2.0}
        layers {signal M5 supply M5}
        chains {count 8 heads scan_in tails scan_out enable scan_en flops SDFH* keep *u_sync_* spread 1}
    }
    coquimbo_vce {
        utilization {15.0 10.0}
        macros {
            u_lane0   {orient R0 edge none pins north keepout 1.0}
            u_lane1   {orient R0 edge none pins north keepout 1.0}
            u_lane2   {orient R0 edge none pins north keepout 1.0}
            u_lane3   {orient R0 edge none pins north keepout 1.0}
            *u_bank0* {orient R0 edge none pins west keepout 1.0}
            *u_bank1* {orient R0 edge none pins west keepout 1.0}
        }
        pins {
            north {clk rst_n rx*}
            south {coef*}
            east  {ring_out_* scan_out*}
            west  {ring_* scan_* test_mode}
        }
        centred {clk north 2.0}
        layers {signal M7 supply M9}
        chains {count 8 heads scan_in tails scan_out enable scan_en flops SDFH* keep *u_sync_* spread 1
                through {vce_lane scan_in scan_out}}
    }
}

# ============================================================================
# Inputs
# ============================================================================

set misses 0
proc miss {item detail} {
    incr ::misses
    puts "MISS $item: $detail"
}
proc pass {item detail} {
    puts "ok   $item: $detail"
}
proc finish {} {
    puts "check_floorplan: $::misses miss(es)"
    exit [expr {$::misses ? 1 : 0}]
}

foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        miss inputs "$name is not set"
    }
}
if {$misses} { finish }

set level $::env(CHECK_LEVEL)
if {![dict exists $levels $level]} {
    miss inputs "no row for level $level"
    finish
}
set targets [dict get $levels $level]

if {![file readable $::env(CHECK_ODB)] || [catch {read_db $::env(CHECK_ODB)} message]} {
    miss inputs "cannot read database $::env(CHECK_ODB)"
    finish
}
if {[catch {open $::env(CHECK_CONFIG)} channel]} {
    miss inputs "cannot read $::env(CHECK_CONFIG)"
    finish
}
set config [read $channel]
close $channel

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { return [format %.2f [expr {$value / $::dbu}]] }

# ============================================================================
# Utilization
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
lassign [dict get $targets utilization] target tolerance
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core less %.0f um2 of macros), target %.1f +- %.1f" \
    $utilization $cell_area $core_area $macro_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    miss utilization $figure
} else {
    pass utilization $figure
}

# ============================================================================
# Macros and keep-outs
# ============================================================================

set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cells are legal once every one sits on a site of a row
set row_box [[lindex [$block getRows] 0] getBBox]
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {($x - [$row_box xMin]) % [$site getWidth] || ($y - [$row_box yMin]) % [$site getHeight]} {
        set legal 0
        break
    }
}

dict for {pattern wanted} [dict get $targets macros] {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        miss "macro $pattern" "[llength $found] instances match"
        continue
    }
    set macro [lindex $found 0]
    set name  [$macro getName]
    set box   [$macro getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

    set orient [$macro getOrient]
    if {$orient ne [dict get $wanted orient]} {
        miss "macro $name" "orientation $orient, wanted [dict get $wanted orient]"
    } else {
        pass "macro $name" "orientation $orient"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "macro $name" "placement status [$macro getPlacementStatus], not fixed"
    }

    set edge [dict get $wanted edge]
    set gaps [dict create \
        south [expr {$y0 - [$core yMin]}] north [expr {[$core yMax] - $y1}] \
        west  [expr {$x0 - [$core xMin]}] east  [expr {[$core xMax] - $x1}]]
    if {$edge eq "none"} {
        if {[tcl::mathfunc::min {*}[dict values $gaps]] < 0} {
            miss "macro $name" "reaches outside the core"
        } else {
            pass "macro $name" "inside the core"
        }
    } elseif {![dict exists $gaps $edge]} {
        miss "macro $name" "no core edge named $edge"
    } elseif {[dict get $gaps $edge] > $dbu} {
        miss "macro $name" "[um [dict get $gaps $edge]] um from the core's $edge edge"
    } else {
        pass "macro $name" "on the core's $edge edge"
    }

    # The side the pins face, from their mean position against the centre
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set dx [expr {$sum_x / $count - ($x0 + $x1) / 2.0}]
    set dy [expr {$sum_y / $count - ($y0 + $y1) / 2.0}]
    if {abs($dx) > abs($dy)} {
        set facing [expr {$dx > 0 ? "east" : "west"}]
    } else {
        set facing [expr {$dy > 0 ? "north" : "south"}]
    }
    if {$facing ne [dict get $wanted pins]} {
        miss "macro $name" "pins face $facing, wanted [dict get $wanted pins]"
    } else {
        pass "macro $name" "pins face $facing"
    }

    # Keep-out: a placement blockage over the ring, and no cell inside it
    set halo [expr {round([dict get $wanted keepout] * $dbu)}]
    set k0 [expr {max([$core xMin], $x0 - $halo)}]
    set k1 [expr {max([$core yMin], $y0 - $halo)}]
    set k2 [expr {min([$core xMax], $x1 + $halo)}]
    set k3 [expr {min([$core yMax], $y1 + $halo)}]
    set covered 0
    foreach blockage $blockages {
        lassign $blockage b0 b1 b2 b3
        if {$b0 <= $k0 && $b1 <= $k1 && $b2 >= $k2 && $b3 >= $k3} { set covered 1 }
    }
    if {!$covered} {
        miss "keep-out $name" "no placement blockage covers [dict get $wanted keepout] um around it"
    }
    set rows_inside 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $k0 && [$box xMin] < $k2 && [$box yMax] > $k1 && [$box yMin] < $k3} { incr rows_inside }
    }
    if {$rows_inside} {
        miss "keep-out $name" "$rows_inside rows reach into it"
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $k0 && [$cell xMin] < $k2 && [$cell yMax] > $k1 && [$cell yMin] < $k3} {
            lappend intruders [$inst getName]
        }
    }
    if {[llength $intruders] && $legal} {
        miss "keep-out $name" "[llength $intruders] cells within [dict get $wanted keepout] um, e.g. [lindex $intruders 0]"
    } elseif {[llength $intruders]} {
        puts "note keep-out $name: [llength $intruders] cells within it before legalization, not judged; rows and blockage judged"
    } elseif {$covered && !$rows_inside} {
        pass "keep-out $name" "[dict get $wanted keepout] um clear, blocked and without rows"
    }
}

# ============================================================================
# Pins
# ============================================================================

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { return -1 }
    return [$layer getRoutingLevel]
}
set signal_top [layer_level [dict get $targets layers signal]]
set supply_top [layer_level [dict get $targets layers supply]]

set pin_misses 0
set pin_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pin_count

    set wanted ""
    dict for {edge patterns} [dict get $targets pins] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
        }
    }
    set pins [$term getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        miss "pins $name" "not placed"
        incr pin_misses
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    set edges {}
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }

    if {$wanted eq ""} {
        miss "pins $name" "no edge is planned for it"
        incr pin_misses
    } elseif {$wanted ni $edges} {
        miss "pins $name" "on [expr {[llength $edges] ? [join $edges /] : {no}}] edge, wanted $wanted"
        incr pin_misses
    }
    if {[$layer getRoutingLevel] > $signal_top} {
        miss "pins $name" "on [$layer getName], above [dict get $targets layers signal]"
        incr pin_misses
    }
}
if {!$pin_misses} {
    pass pins "$pin_count signal pins on their planned edges"
}

lassign [dict get $targets centred] name edge tolerance
set term [$block findBTerm $name]
if {$term eq "NULL" || ![llength [$term getBPins]]} {
    miss "pins $name" "missing or unplaced"
} else {
    set box [[lindex [$term getBPins] 0] getBBox]
    if {$edge in {north south}} {
        set off [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
    } else {
        set off [expr {([$box yMin] + [$box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0}]
    }
    if {abs($off) > $tolerance * $dbu} {
        miss "pins $name" "[um $off] um from the middle of the $edge edge"
    } else {
        pass "pins $name" "[um $off] um from the middle of the $edge edge"
    }
}

# ============================================================================
# Layers
# ============================================================================

set signal_name [dict get $targets layers signal]
if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $config -> setting]} {
    miss layers "MAX_ROUTING_LAYER is not set in $::env(CHECK_CONFIG)"
} elseif {[layer_level $setting] < 0 || [layer_level $setting] > $signal_top} {
    miss layers "MAX_ROUTING_LAYER is $setting, above $signal_name"
} else {
    pass layers "MAX_ROUTING_LAYER is $setting"
}

set high_supply 0
set high_wires 0
set routed 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set top [expr {$supply ? $supply_top : $signal_top}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
                if {$supply} { incr high_supply } else { incr high_wires }
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} { incr routed }
}

# Signal wires are read back from a DEF, whose routing statements name
# their layers; odb gives no layer per wire segment to Tcl.
if {$routed} {
    set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid].def]
    write_def $def_file
    set channel [open $def_file]
    set in_nets 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        if {[regexp {^END NETS} $line]} { set in_nets 0 }
        if {!$in_nets} continue
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            if {[layer_level $layer] > $signal_top} { incr high_wires }
        }
    }
    close $channel
    file delete $def_file
}
if {$high_wires} {
    miss layers "$high_wires signal shapes above $signal_name"
} elseif {$routed} {
    pass layers "no signal shape of $routed routed nets above $signal_name"
} else {
    puts "note layers: no signal net is routed yet, so pins and the flow setting are judged"
}
if {$high_supply} {
    miss layers "$high_supply supply shapes above [dict get $targets layers supply]"
} else {
    pass layers "no supply shape above [dict get $targets layers supply]"
}

# ============================================================================
# Scan chains
# ============================================================================

set chain_targets [dict get $targets chains]
set flop_pattern  [dict get $chain_targets flops]
set through       [expr {[dict exists $chain_targets through] ? [dict get $chain_targets through] : {}}]
set tail_pattern  "[dict get $chain_targets tails]\\\[*"
set keep          [dict get $chain_targets keep]

proc kept {name} {
    foreach pattern $::keep {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc sequential {master} {
    foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

# A repeater has one signal input and one signal output.
proc repeater_output {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [sequential $master]} { return "" }
    set inputs 0
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { set output [$mterm getName] }
        }
    }
    if {$inputs != 1 || $output eq ""} { return "" }
    return [$inst findITerm $output]
}

# Scan inputs and chain output ports reached from a net through repeaters
proc chain_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match $::tail_pattern [$term getName]]} {
                lappend found $term
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[string match $::flop_pattern [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found $iterm
                continue
            }
            if {[llength $::through] && [[$inst getMaster] getName] eq [lindex $::through 0]
                    && [regexp "^[lindex $::through 1](\\\[\\d+\\\])\$" $pin -> bit]} {
                set output [$inst findITerm "[lindex $::through 2]$bit"]
                if {$output ne "NULL"} { lappend nets [$output getNet] }
                continue
            }
            set output [repeater_output $inst]
            if {$output ne ""} { lappend nets [$output getNet] }
        }
    }
    return $found
}

# The port or cell that drives a net, looking back through repeaters
proc net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "nothing" }
        set output [repeater_output $driver]
        if {$output eq ""} { return [$driver getName] }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return "nothing"
}

# A spare flop stays off the chains with D, SI, SE and CLK on the tie cell
# of its own group, and is counted apart. One wired otherwise is held to
# the chains like any other flop.
proc tied_spare {inst} {
    if {![regexp {^(spare_\d+)_sdff_\d+$} [$inst getName] -> group]} { return 0 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low" || [llength [$net getBTerms]]} { return 0 }
    foreach pin {SI SE CLK} {
        if {[[$inst findITerm $pin] getNet] ne $net} { return 0 }
    }
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    return [expr {[llength $drivers] == 1 && [[lindex $drivers 0] getName] eq "${group}_tie"
                  && [string match TIELO* [[[lindex $drivers 0] getMaster] getName]]}]
}

set scan_flops {}
set unscanned {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![sequential $master]} continue
    if {[string match $flop_pattern [$master getName]] && [tied_spare $inst]} {
        incr spare_flops
    } elseif {[string match $flop_pattern [$master getName]]} {
        dict set scan_flops $inst 0
    } elseif {[string match DFF* [$master getName]] && ![kept [$inst getName]]} {
        lappend unscanned [$inst getName]
    }
}
if {[llength $unscanned]} {
    miss chains "[llength $unscanned] plain flops outside every chain, e.g. [lindex $unscanned 0]"
}
puts "note chains: $spare_flops spare flops tied off by their groups, left off the chains"

set enable [dict get $chain_targets enable]
set wrong_enable {}
set sources {}
dict for {inst unused} $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $sources $net]} { dict set sources $net [net_source $net] }
    if {[dict get $sources $net] ne $enable} { lappend wrong_enable [$inst getName] }
}
if {[llength $wrong_enable]} {
    miss chains "[llength $wrong_enable] scan flops with SE not on $enable, e.g. [lindex $wrong_enable 0]"
} else {
    pass chains "SE of all [dict size $scan_flops] scan flops on $enable"
}

set lengths {}
set total [dict size $scan_flops]
for {set chain 0} {$chain < [dict get $chain_targets count]} {incr chain} {
    set head_name "[dict get $chain_targets heads]\[$chain\]"
    set tail_name "[dict get $chain_targets tails]\[$chain\]"
    set head [$block findBTerm $head_name]
    if {$head eq "NULL"} {
        miss "chain $chain" "no port $head_name"
        continue
    }
    set net [$head getNet]
    set length 0
    set last ""
    set ended ""
    while {$ended eq ""} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set ended "[llength $next] scan inputs or ports follow [expr {$last eq {} ? $head_name : [$last getName]}]"
            break
        }
        set item [lindex $next 0]
        if {[string match *dbBTerm* $item]} {
            set ended [expr {[$item getName] eq $tail_name ? "ok" : "ends on [$item getName], not $tail_name"}]
            break
        }
        set last [$item getInst]
        if {![dict exists $scan_flops $last]} {
            set ended "reaches [$last getName], which is not a scan flop"
            break
        }
        if {[dict get $scan_flops $last]} {
            set ended "meets [$last getName] a second time"
            break
        }
        dict set scan_flops $last [expr {$chain + 1}]
        if {[kept [$last getName]]} {
            set ended "holds [$last getName], which must stay unscanned"
            break
        }
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {$ended ne "ok"} {
        miss "chain $chain" $ended
    } else {
        pass "chain $chain" "$head_name to $tail_name through $length flops"
    }
    lappend lengths $length
}

set stray 0
dict for {inst chain} $scan_flops {
    if {!$chain} { incr stray }
}
if {$stray} {
    miss chains "$stray of $total scan flops are on no chain"
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > [dict get $chain_targets spread]} {
        miss chains "lengths $lengths differ by $spread"
    } else {
        pass chains "lengths $lengths"
    }
}

finish
