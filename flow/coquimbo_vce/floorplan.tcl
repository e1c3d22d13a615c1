# ============================================================================
# floorplan.tcl : partitions, coefficient banks, keep-outs and pins
# ============================================================================

# Hooks are sourced inside a procedure, so the shared values are global.
global block dbu die_width die_height pin_depth
global vertical_pitch vertical_offset horizontal_pitch horizontal_offset

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Channel widths in um
set edge_channel  6.0
set lane_channel  8.0
set north_channel 10.0
set south_channel 10.0
set row_halo_x    $::env(MACRO_ROWS_HALO_X)
set row_halo_y    $::env(MACRO_ROWS_HALO_Y)

# Macro origins sit on the M4 and M5 track grid, so pins of the same pitch
# land on tracks of the top.
set macro_grid 0.048

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc place_macro {inst x y} {
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    utl::report "[$inst getName] ([[$inst getMaster] getName]) at [format {%.3f %.3f} $x $y] R0"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set lanes [instances_of vce_lane]
if {[llength $lanes] != 4} {
    utl::error FLW 1 "expected four vce_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

set top_core_width [expr {$die_width - 2 * $edge_channel - 4 * $lane_width - 4 * $lane_channel}]
if {$top_core_width < 30.0 || abs($die_height - $lane_height - $north_channel - $south_channel) > 0.01} {
    utl::error FLW 2 "outline [format {%.3f x %.3f} $die_width $die_height] does not fit four partitions of\
        [format {%.3f x %.3f} $lane_width $lane_height] with the planned channels"
}

set lane_y [snap $south_channel $macro_grid]
set lane_x {}
lappend lane_x $edge_channel
lappend lane_x [expr {$edge_channel + $lane_width + $lane_channel}]
lappend lane_x [expr {$die_width - $edge_channel - 2 * $lane_width - $lane_channel}]
lappend lane_x [expr {$die_width - $edge_channel - $lane_width}]

foreach inst $lanes x $lane_x {
    place_macro $inst [snap $x $macro_grid] $lane_y
}

# ----------------------------------------------------------------------------
# Coefficient banks
# ----------------------------------------------------------------------------
# Both banks stand on the east side of the top core with their pins on the
# west edge, facing the divider and the readout logic.
set core_x0 [expr {[lindex $lane_x 1] + $lane_width + $lane_channel}]
set core_x1 [expr {[lindex $lane_x 2] - $lane_channel}]
set banks [instances_of fakeram7_128x64]
if {[llength $banks] != 2} {
    utl::error FLW 3 "expected two fakeram7_128x64 instances in the top, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_x [snap [expr {$core_x1 - $row_halo_x - $bank_width}] $macro_grid]
set bank_y [expr {$lane_y + 2 * $row_halo_y}]
foreach inst $banks {
    place_macro $inst $bank_x [snap $bank_y $macro_grid]
    set bank_y [expr {$bank_y + $bank_height + 2 * $row_halo_y}]
}
utl::report "top core [format {%.3f to %.3f} $core_x0 $core_x1] um, [format {%.3f} [expr {$core_x1 - $core_x0}]] um wide"

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
# The tie pairs of the metal revision are dont_touch before the tie-fanout
# repair runs, so that it neither replaces nor renames them. They are
# placed beside the register block after global placement.
set revision_cells {}
foreach inst [$block getInsts] {
    if {[string match u_regs.u_revision.bit* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend revision_cells [$inst getName]
    }
}
if {[llength $revision_cells] != 8} {
    utl::error FLW 6 "expected the eight tie cells of u_regs.u_revision, found [llength $revision_cells]"
}
utl::report "revision cells dont_touch: [lsort -dictionary $revision_cells]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North and south pins on M5, west and east pins on M4, all on tracks.
set vertical_pitch    0.048
set vertical_offset   0.012
set horizontal_pitch  0.048
set horizontal_offset 0.012
set pin_depth         0.240

proc track_x {x} {
    return [expr {[snap [expr {$x - $::vertical_offset}] $::vertical_pitch] + $::vertical_offset}]
}

proc track_y {y} {
    return [expr {[snap [expr {$y - $::horizontal_offset}] $::horizontal_pitch] + $::horizontal_offset}]
}

proc put_pin {name side position} {
    switch $side {
        north { place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $::pin_depth] \
                    -location [list $position [expr {$::die_height - $::pin_depth / 2}]] }
        south { place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $::pin_depth] \
                    -location [list $position [expr {$::pin_depth / 2}]] }
        west  { place_pin -pin_name $name -layer M4 -pin_size [list $::pin_depth 0.024] \
                    -location [list [expr {$::pin_depth / 2}] $position] }
        east  { place_pin -pin_name $name -layer M4 -pin_size [list $::pin_depth 0.024] \
                    -location [list [expr {$::die_width - $::pin_depth / 2}] $position] }
    }
}

# Spread a list of pins evenly along one edge between two coordinates.
proc spread_pins {names side from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        if {$side in {north south}} {
            put_pin $name $side [track_x $position]
        } else {
            put_pin $name $side [track_y $position]
        }
        incr index
    }
}

# Sort the ports by interface
set lane_north {}
set lane_south {}
set west_pins {}
set east_pins {}
set middle_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^rx([0-3])_} $name -> lane]} {
        dict lappend lane_north $lane $name
    } elseif {[regexp {^coef([0-3])_} $name -> lane]} {
        dict lappend lane_south $lane $name
    } elseif {$name in {clk rst_n}} {
        lappend middle_pins $name
    } elseif {[regexp {^(ring_out_|scan_out)} $name]} {
        lappend east_pins $name
    } elseif {[regexp {^(ring_|scan_|test_mode)} $name]} {
        lappend west_pins $name
    } else {
        utl::error FLW 4 "port $name has no edge in the pin plan"
    }
}

# Clock and core reset in the middle of the north edge
set middle [track_x [expr {$die_width / 2}]]
put_pin clk north $middle
put_pin rst_n north [track_x [expr {$middle + 2.0}]]

# Each lane input bit stands right above the partition pin that its
# retiming register drives, so the bus runs straight north to south.
foreach lane {0 1 2 3} {
    set inst [lindex $lanes $lane]
    set taken {}
    foreach name [dict get $lane_north $lane] {
        set partition_pin [regsub {^rx[0-3]_} $name rx_]
        set iterm [$inst findITerm $partition_pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 5 "[$inst getName] has no pin $partition_pin for port $name"
        }
        set box [$iterm getBBox]
        set x [track_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        while {[dict exists $taken $x]} {
            set x [expr {$x + $vertical_pitch}]
        }
        dict set taken $x 1
        put_pin $name north $x
    }
}

# Each coefficient stream leaves south below its partition, with the
# handshake pins in the middle of the data bits.
foreach lane {0 1 2 3} {
    set x [lindex $lane_x $lane]
    set data {}
    set control {}
    foreach name [lsort -dictionary [dict get $lane_south $lane]] {
        if {[string match *_data* $name]} {
            lappend data $name
        } else {
            lappend control $name
        }
    }
    set half [expr {[llength $data] / 2}]
    set ordered [concat [lrange $data 0 [expr {$half - 1}]] $control [lrange $data $half end]]
    spread_pins $ordered south [expr {$x + 1.0}] [expr {$x + $lane_width - 1.0}]
}

# Ring and scan enter west and leave east
spread_pins [lsort -dictionary $west_pins] west [expr {$south_channel}] [expr {$die_height - $north_channel}]
spread_pins [lsort -dictionary $east_pins] east [expr {$south_channel}] [expr {$die_height - $north_channel}]
