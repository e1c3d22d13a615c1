# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

# Defaults, each overridden by a global of the same name. A head may be a
# port or an INST/PIN output, such as a partition's scan_out[c].
proc scan_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    return $default
}
set scan_chains    [scan_setting scan_chains    8]
set scan_in_port   [scan_setting scan_in_port   scan_in]
set scan_out_port  [scan_setting scan_out_port  scan_out]
set scan_heads     [scan_setting scan_heads     {}]
set scan_keep      [scan_setting scan_keep      {*u_sync_*}]
set scan_buffer    [scan_setting scan_buffer    BUFx2_ASAP7_75t_L]
set scan_column_um [scan_setting scan_column_um 3.0]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------- scan flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $scan_keep {
        if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} continue
    if {![$inst isPlaced]} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend flops [list $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan_stitch: $count scan flops for $scan_chains chains"
}

# ----------------------------------------------------------------- ports
# Chain c keeps its own head and tail; chains are dealt to bands by head height.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head_name [expr {[llength $scan_heads] ? [lindex $scan_heads $chain] : "${scan_in_port}\[$chain\]"}]
    set out_term  [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {[string first / $head_name] >= 0} {
        set split    [string last / $head_name]
        set head_inst [$block findInst [string range $head_name 0 [expr {$split - 1}]]]
        set in_term  [expr {$head_inst eq "NULL" ? "NULL" : [$head_inst findITerm [string range $head_name [expr {$split + 1}] end]]}]
        set height   [expr {$in_term eq "NULL" ? 0 : [[$in_term getBBox] yMin]}]
    } else {
        set in_term  [$block findBTerm $head_name]
        set height   0
        if {$in_term ne "NULL"} {
            foreach pin [$in_term getBPins] { set height [[$pin getBBox] yMin] }
        }
    }
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan_stitch: missing head $head_name or tail of chain $chain"
    }
    lappend ports [list $chain $height $in_term $out_term]
}
set ports [lsort -integer -index 1 $ports]

# ----------------------------------------------------------------- helpers
proc scan_buffer_on {block master term location} {
    set name   "scan_port_buffer_[$term getName]"
    set name   [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc scan_pin_location {term core dbu} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, [$box yMin]))}]
    return [list $x $y]
}

proc scan_signal_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# ----------------------------------------------------------------- order
# The flops are split by height into bands of equal count, one a chain, and
# the lowest band goes to the lowest head. Each band is walked west to east
# in columns, up one column and down the next.
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set column    [expr {int($scan_column_um * $dbu)}]
set buffer_master [$db findMaster $scan_buffer]
set lengths {}
set first 0

set band_index 0
foreach port $ports {
    lassign $port chain height in_term out_term
    set size  [expr {$count / $scan_chains + ($band_index < $count % $scan_chains ? 1 : 0)}]
    set band  [lrange $by_height $first [expr {$first + $size - 1}]]
    incr first $size

    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set slot [expr {($x - [$core xMin]) / $column}]
        set rank [expr {$slot % 2 ? -$y : $y}]
        lappend keyed [list $inst $slot $rank $x]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    # chain input: the net of an instance pin, else the port's buffer or a new one
    if {[string match *dbITerm* $in_term]} {
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            error "scan_stitch: chain $chain head has no net"
        }
    } else {
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [scan_signal_net $block [$in_term getName]]
            $in_term connect $in_net
        }
        set buffer "NULL"
        foreach iterm [$in_net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL"} {
            set buffer [scan_buffer_on $block $buffer_master $in_term [scan_pin_location $in_term $core $dbu]]
            [$buffer findITerm A] connect $in_net
        }
        set previous [[$buffer findITerm Y] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$buffer getName]_out"]
            [$buffer findITerm Y] connect $previous
        }
    }

    foreach entry $keyed {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # chain output: reuse the port's buffer, and drop the constant behind it
    set out_net [$out_term getNet]
    set driver "NULL"
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        if {$out_net ne "NULL"} { $out_term disconnect }
        set port_net [odb::dbNet_create $block "scan_port_net_$chain"]
        $out_term connect $port_net
        set driver [scan_buffer_on $block $buffer_master $out_term [scan_pin_location $out_term $core $dbu]]
        [$driver findITerm Y] connect $port_net
        if {$out_net ne "NULL"} { [$driver findITerm A] connect $out_net }
    }
    set tail [$driver findITerm A]
    set constant [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$constant getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $constant
        }
    }
    dict set lengths $chain [llength $keyed]
    incr band_index
}

puts "scan_stitch: $count flops in $scan_chains chains of [dict values $lengths]"
