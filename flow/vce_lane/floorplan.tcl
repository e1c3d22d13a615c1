# ============================================================================
# floorplan.tcl : scan swap and pin placement of the lane
# ============================================================================

source $::env(LANE_ROOT)/flow/common/scan_swap.tcl

# ============================================================================
# Pins
# ============================================================================

# North and south pins on M5, west and east on M4, each on a routing track.
# A group is spread evenly from one coordinate to the other, in um.
proc lane_pin_row {names edge from to} {
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set dbu    [$block getDefUnits]
    set width  [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set count  [llength $names]
    set step   [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]

    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        if {$edge in {north south}} {
            set x [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
            set y [expr {$edge eq "north" ? $height : 0.0}]
            place_pin -pin_name $name -layer M5 -location [list $x $y] \
                -pin_size {0.024 0.240} -force_to_die_boundary
        } else {
            set x [expr {$edge eq "east" ? $width : 0.0}]
            set y [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
            place_pin -pin_name $name -layer M4 -location [list $x $y] \
                -pin_size {0.240 0.024} -force_to_die_boundary
        }
        incr index
    }
}

proc lane_bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set lane_die    [[ord::get_db_block] getDieArea]
set lane_dbu    [[ord::get_db_block] getDefUnits]
set lane_width  [expr {double([$lane_die xMax]) / $lane_dbu}]
set lane_height [expr {double([$lane_die yMax]) / $lane_dbu}]
set lane_middle [expr {$lane_width / 2}]

# North: decisions west of the clock, samples east of it
lane_pin_row [lane_bus rx_symbol 130] north 2.0 [expr {$lane_middle - 1.5}]
lane_pin_row {clk} north $lane_middle $lane_middle
lane_pin_row {rx_valid} north [expr {$lane_middle + 1.0}] [expr {$lane_middle + 1.0}]
lane_pin_row [lane_bus rx_sample 128] north [expr {$lane_middle + 2.0}] [expr {$lane_width - 2.0}]

# South: control and readout between the banks
set south_pins [concat {rst_n cfg_enable est_release est_done est_dropped rd_req} \
                    [lane_bus rd_addr 7] {rd_valid} [lane_bus rd_data 64]]
lane_pin_row $south_pins south [expr {$lane_middle - 34.0}] [expr {$lane_middle + 34.0}]

# West and east: scan, above the banks
set scan_ins [lane_bus scan_in 8]
lane_pin_row [concat [lrange $scan_ins 0 3] {scan_en} [lrange $scan_ins 4 7]] west 27.0 [expr {$lane_height - 3.0}]
lane_pin_row [lane_bus scan_out 8] east 27.0 [expr {$lane_height - 3.0}]
