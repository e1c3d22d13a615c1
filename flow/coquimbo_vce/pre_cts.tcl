# ============================================================================
# pre_cts.tcl : clock H-tree, leaf taps and tree settings
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
source [file join [file dirname [info script]] clock_common.tcl]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Sinks of the block clock pin
# ----------------------------------------------------------------------------
# Every load of the clk port net is sorted before the net is taken apart:
# partition pins, bank pins, clock gates, the gate of the ring clock mux, and
# flops, which join a leaf group by where they stand.
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set lanes {}
foreach lane {0 1 2 3} {
    lappend lanes [$block findInst u_lane$lane]
}
set core_x0 [expr {[[[lindex $lanes 1] getBBox] xMax] / double($dbu)}]
set core_x1 [expr {[[[lindex $lanes 2] getBBox] xMin] / double($dbu)}]

set lane_pins  {}
set group_pins {}
set bank_count 0
foreach iterm [$port_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [clock_pin_center $iterm] x y
    if {$master eq "vce_lane"} {
        dict set lane_pins [$inst getName] $iterm
    } elseif {[$inst isBlock]} {
        dict lappend group_pins bank$bank_count $iterm
        incr bank_count
    } elseif {[string match ICG* $master]} {
        dict lappend group_pins "gate[clock_nearest_lane $x]" $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        if {$x > $core_x0 && $x < $core_x1} {
            dict lappend group_pins core $iterm
        } else {
            set side [expr {$y > $die_height / 2 ? "north" : "south"}]
            dict lappend group_pins "${side}[clock_nearest_lane $x]" $iterm
        }
    } else {
        # The test clock input of the ring clock mux
        dict lappend group_pins ring $iterm
    }
}
dict for {group pins} $group_pins {
    utl::report "pre_cts: group $group, [llength $pins] clock pins"
}

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# The root stands in the top core, the two branch points in the channels
# between the partitions of each pair, all at the same height over the
# partitions' north rows, so that the trunk crosses the partitions on M6.
# Each partition pin has a driver of its own in the north channel, and a
# sibling on the same branch feeds the top's groups of that lane.
set trunk_y   [expr {[[[lindex $lanes 0] getBBox] yMax] / double($dbu) - 5.0}]
set channel_y [expr {[[[lindex $lanes 0] getBBox] yMax] / double($dbu) + 1.6}]
set lane_pin_x {}
foreach lane {0 1 2 3} {
    lappend lane_pin_x [lindex [clock_pin_center [dict get $lane_pins u_lane$lane]] 0]
}
set west_x [expr {([lindex $lane_pin_x 0] + [lindex $lane_pin_x 1]) / 2}]
set east_x [expr {([lindex $lane_pin_x 2] + [lindex $lane_pin_x 3]) / 2}]
set root_x [expr {$die_width / 2}]

set trunk_nets [list $port_net]
set root [clock_buffer clock_root BUFx16f_ASAP7_75t_L $root_x $trunk_y]
clock_connect $root A $port_net
set root_net [clock_net clock_root_out]
clock_connect $root Y $root_net
lappend trunk_nets $root_net

set core_feed [clock_buffer clock_feed_core BUFx12f_ASAP7_75t_L [expr {$root_x + 2.0}] [expr {$trunk_y - 1.0}]]
clock_connect $core_feed A $root_net
set core_feed_net [clock_net clock_feed_core_out]
clock_connect $core_feed Y $core_feed_net
set feed_nets [dict create core $core_feed_net ring $core_feed_net]

foreach side {west east} x [list $west_x $east_x] pair {{0 1} {2 3}} {
    set branch [clock_buffer clock_branch_$side BUFx12f_ASAP7_75t_L $x $trunk_y]
    clock_connect $branch A $root_net
    set branch_net [clock_net clock_branch_${side}_out]
    clock_connect $branch Y $branch_net
    lappend trunk_nets $branch_net
    foreach lane $pair {
        set pin_x [lindex $lane_pin_x $lane]
        set driver [clock_buffer clock_lane$lane BUFx6f_ASAP7_75t_L $pin_x $channel_y]
        clock_connect $driver A $branch_net
        set lane_net [clock_net clock_lane${lane}_out]
        clock_connect $driver Y $lane_net
        clock_move [dict get $lane_pins u_lane$lane] $lane_net
        lappend trunk_nets $lane_net

        set sibling [clock_buffer clock_feed_lane$lane BUFx8_ASAP7_75t_L [expr {$pin_x + 4.0}] $channel_y]
        clock_connect $sibling A $branch_net
        set sibling_net [clock_net clock_feed_lane${lane}_out]
        clock_connect $sibling Y $sibling_net
        dict set feed_nets north$lane $sibling_net
        dict set feed_nets south$lane $sibling_net
    }
}

# Trunk wires on M6 and M7 at three times the minimum width and twice the
# minimum spacing. The ASAP7 design rule manual (section 3.16, M6.W.3 and
# M7.W.3) forbids a width that is an even multiple of the minimum, so double
# width is not drawable; 0.096 um is the nearest odd multiple above it.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------------
# Each group hangs on a delay chain from its feed and ends in a tap buffer.
# Flop groups get a tree below the tap; a clock gate, the ring clock mux and
# each bank clock pin sit on their tap alone. The chain lengths are first
# guesses, matched to the partition flops after the tree is built.
set first_stages [dict create core 7 ring 2 bank 10 gate 2 north 6 south 3]
set tree_nets {}
dict for {group pins} $group_pins {
    regexp {^[a-z]+} $group kind
    if {$kind in {bank gate}} {
        set feed [dict get $feed_nets [expr {$kind eq "bank" ? "core" : "north[string index $group end]"}]]
    } else {
        set feed [dict get $feed_nets $group]
    }

    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [clock_pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]

    # The ring clock mux and its tap move to the middle of the ring
    # registers, which it clocks in shift mode.
    if {$kind eq "ring"} {
        set ring_sinks {}
        set ring_nets {}
        foreach output [[[lindex $pins 0] getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend ring_nets {*}[clock_fanout_nets [$output getNet]]
            }
        }
        foreach net $ring_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend ring_sinks [clock_pin_center $iterm]
                }
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $ring_sinks {lindex $point 0}]] / [llength $ring_sinks]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $ring_sinks {lindex $point 1}]] / [llength $ring_sinks]}]
    }

    set previous $feed
    for {set stage 0} {$stage < [dict get $first_stages $kind]} {incr stage} {
        set previous [clock_delay_stage $group $previous $x $y]
    }
    set tap [clock_buffer clock_tap_$group BUFx4_ASAP7_75t_L $x $y]
    clock_connect $tap A $previous
    set tap_net [clock_net clock_tap_${group}_out]
    clock_connect $tap Y $tap_net
    foreach iterm $pins {
        clock_move $iterm $tap_net
    }

    # Nets that the tree builder buffers
    if {$kind eq "gate"} {
        set gate [[lindex $pins 0] getInst]
        lappend tree_nets [[$gate findITerm GCLK] getNet]
    } elseif {$kind eq "ring"} {
        lappend tree_nets {*}[clock_fanout_nets $tap_net]
        clock_mux_upsize $tap_net $x $y
    } elseif {$kind ne "bank"} {
        lappend tree_nets $tap_net
    }
}

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
# ring_clk enters on the west edge and drives the functional input of the
# clock mux in the top core. Two repeaters keep its edge sharp.
set ring_port [$block findBTerm ring_clk]
set ring_net  [$ring_port getNet]
set ring_load [lindex [$ring_net getITerms] 0]
lassign [clock_pin_center $ring_load] ring_x ring_y
set ring_pin_y [expr {[[[lindex [$ring_port getBPins] 0] getBBox] yMin] / double($dbu)}]
set previous $ring_net
foreach name {clock_ring_edge clock_ring_channel} x [list 3.0 $west_x] {
    set repeater [clock_buffer $name BUFx4_ASAP7_75t_L $x $ring_pin_y]
    clock_connect $repeater A $previous
    set previous [clock_net ${name}_out]
    clock_connect $repeater Y $previous
}
clock_move $ring_load $previous

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# The tree builder works only on the listed nets, so the trunk and the delay
# chains stay as placed. Its own rules are left off, because the leaf nets
# route at default width. Leaf clusters of 16 sinks within 30 um keep the
# clock pins' slew under 60 ps at TT.
set net_names {}
foreach net $tree_nets {
    lappend net_names [$net getName]
}
set ::env(CTS_ARGS) [list -clk_nets $net_names -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30]
utl::report "pre_cts: tree builder on [llength $net_names] nets"

# The platform estimates clock wires at 51 ohm/um; every clock net of the
# top routes on M6 and M7 (MIN_CLK_ROUTING_LAYER).
set_wire_rc -clock -layer M6
