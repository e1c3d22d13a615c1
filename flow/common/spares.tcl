# ============================================================================
# spares.tcl : spare cell groups after global placement
# ============================================================================

# Settings, given by the level's hook before it sources this file
#   ::spare_radius       coverage distance at placement, um
#   ::spare_lattice      {columns rows} of groups over the core, or {}
#   ::spare_core_units   instance prefixes of the register block and ring node
#   ::spare_core_groups  groups within ::spare_core_reach of those units
#   ::spare_keepouts     {x0 y0 x1 y1} boxes in um that no group may touch
#   ::spare_lines        {x0 y0 x1 y1 count} segments in um with groups evenly along them
global spare_radius spare_lattice spare_core_units spare_core_groups spare_core_reach spare_keepouts
global spare_lines
foreach {name value} {spare_radius 22.0 spare_lattice {} spare_core_units {} spare_core_groups 0
                      spare_core_reach 40.0 spare_keepouts {} spare_lines {}} {
    if {![info exists ::$name]} {
        set ::$name $value
    }
}

global spare_block spare_db spare_dbu spare_core spare_site_width spare_row_height spare_bin_width
global spare_masters spare_rows spare_rows_by_y spare_blocked spare_density spare_groups spare_untouchable

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_core  [$spare_block getCoreArea]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Cells in row order, the tie near the middle to keep its net short. Core
# groups, near the register block, trade an AOI22 and an OAI21 for the
# four-input forms. Narrow groups, two cells fewer and an inverter for the
# buffer, fit the 4.2 um between the taps of the top's edge channels, where
# a plain group of 4.9 um does not.
set spare_masters [dict create \
    sdff  SDFHx1_ASAP7_75t_L \
    nand2 NAND2xp5_ASAP7_75t_L \
    nor2  NOR2xp33_ASAP7_75t_L \
    inv   INVx1_ASAP7_75t_L \
    buf   BUFx4_ASAP7_75t_L \
    aoi22 AOI22xp5_ASAP7_75t_L \
    oai21 OAI21xp5_ASAP7_75t_L \
    nand4 NAND4xp25_ASAP7_75t_L \
    nor4  NOR4xp25_ASAP7_75t_L \
    tie   TIELOx1_ASAP7_75t_L]
set spare_rows [dict create \
    core  {sdff nand2 nor2 inv nand2 aoi22 nand4 tie nor4 oai21 nor2 inv buf nand2 nor2 inv} \
    plain {sdff nand2 nor2 inv aoi22 nand2 oai21 tie nor2 inv buf aoi22 nand2 oai21 nor2 inv} \
    narrow {sdff nand2 nor2 inv aoi22 tie oai21 nand2 nor2 inv inv nand2 nor2 inv}]

proc spare_row_width {kind} {
    set width 0
    foreach cell [dict get $::spare_rows $kind] {
        incr width [[$::spare_db findMaster [dict get $::spare_masters $cell]] getWidth]
    }
    return $width
}

# ----------------------------------------------------------------------------
# Rows and obstructions
# ----------------------------------------------------------------------------
set spare_site_width  [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_row_height  [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_rows_by_y [dict create]
foreach row [$spare_block getRows] {
    lassign [$row getOrigin] x y
    set x1 [expr {$x + [$row getSiteCount] * $spare_site_width}]
    dict lappend spare_rows_by_y $y [list $x $x1 [$row getOrient]]
}

# Blocked spans of each row: fixed cells, macros, blockages and keep-outs
set spare_blocked [dict create]
proc spare_block_box {x0 y0 x1 y1} {
    dict for {y rows} $::spare_rows_by_y {
        if {$y + $::spare_row_height <= $y0 || $y >= $y1} continue
        dict lappend ::spare_blocked $y [list $x0 $x1]
    }
}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $spare_keepouts {
    lassign [lmap value $box {expr {round($value * $spare_dbu)}}] x0 y0 x1 y1
    spare_block_box $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Logic cells and their density
# ----------------------------------------------------------------------------
# Cell area in bins of ten sites along each row, from the global placement.
# The global placer leaves some cells over a macro or its halo, which
# legalization moves to the nearest row: coverage takes them there.
proc spare_legal_point {x y} {
    set row_y [expr {[$::spare_core yMin] + (($y - [$::spare_core yMin]) / $::spare_row_height) * $::spare_row_height}]
    if {[dict exists $::spare_rows_by_y $row_y]} {
        foreach row [dict get $::spare_rows_by_y $row_y] {
            lassign $row x0 x1
            if {$x >= $x0 && $x <= $x1} {
                return [list $x $y]
            }
        }
    }
    set best ""
    set best_distance 0
    dict for {row_y rows} $::spare_rows_by_y {
        set center_y [expr {$row_y + $::spare_row_height / 2}]
        if {abs($center_y - $y) > 20 * $::spare_dbu} continue
        foreach row $rows {
            lassign $row x0 x1
            set near_x [expr {max($x0, min($x1, $x))}]
            set distance [expr {abs($near_x - $x) + abs($center_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $near_x $center_y]
                set best_distance $distance
            }
        }
    }
    return [expr {$best eq "" ? [list $x $y] : $best}]
}

set spare_bin_width [expr {10 * $spare_site_width}]
set spare_density [dict create]
set logic_cells {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend logic_cells [spare_legal_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [expr {[$spare_core yMin] + (([$box yMin] - [$spare_core yMin]) / $spare_row_height) * $spare_row_height}]
    for {set bin [expr {[$box xMin] / $spare_bin_width}]} {$bin <= [$box xMax] / $spare_bin_width} {incr bin} {
        dict incr spare_density "$y,$bin" [expr {[$master getWidth] / $spare_site_width}]
    }
}

# ----------------------------------------------------------------------------
# Free spans
# ----------------------------------------------------------------------------
set spare_groups {}
set spare_untouchable {}

# Free intervals of the rows at height y: the row extents less blocked
# spans, and less the groups already made within two rows, one site apart
proc spare_free_intervals {y} {
    set cuts {}
    if {[dict exists $::spare_blocked $y]} {
        set cuts [dict get $::spare_blocked $y]
    }
    foreach group $::spare_groups {
        lassign $group name kind gx0 gy gx1
        if {abs($gy - $y) <= 2 * $::spare_row_height} {
            lappend cuts [list [expr {$gx0 - $::spare_site_width}] [expr {$gx1 + $::spare_site_width}]]
        }
    }
    set free {}
    foreach row [dict get $::spare_rows_by_y $y] {
        lassign $row x0 x1
        set pieces [list [list $x0 $x1]]
        foreach cut $cuts {
            lassign $cut cx0 cx1
            set next {}
            foreach piece $pieces {
                lassign $piece a b
                if {$cx1 <= $a || $cx0 >= $b} {
                    lappend next $piece
                    continue
                }
                if {$cx0 > $a} {
                    lappend next [list $a $cx0]
                }
                if {$cx1 < $b} {
                    lappend next [list $cx1 $b]
                }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lassign $piece a b
            # Ends on the site grid of the row
            set a [expr {$x0 + (($a - $x0 + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
            set b [expr {$x0 + (($b - $x0) / $::spare_site_width) * $::spare_site_width}]
            if {$b > $a} {
                lappend free [list $a $b]
            }
        }
    }
    return $free
}

proc spare_span_load {y x0 x1} {
    set load 0
    foreach row_y [list [expr {$y - $::spare_row_height}] $y [expr {$y + $::spare_row_height}]] {
        for {set bin [expr {$x0 / $::spare_bin_width}]} {$bin <= $x1 / $::spare_bin_width} {incr bin} {
            if {[dict exists $::spare_density "$row_y,$bin"]} {
                incr load [dict get $::spare_density "$row_y,$bin"]
            }
        }
    }
    return $load
}

# The least loaded free span near a point, searched within reach um; a
# site of load weighs as much as 0.5 um of distance
proc spare_find_span {kind cx cy reach} {
    set width [spare_row_width $kind]
    set step  [expr {4 * $::spare_site_width}]
    set reach [expr {round($reach * $::spare_dbu)}]
    set best ""
    set best_cost 0
    dict for {y rows} $::spare_rows_by_y {
        set dy [expr {abs($y + $::spare_row_height / 2 - $cy)}]
        if {$dy > $reach} continue
        foreach interval [spare_free_intervals $y] {
            lassign $interval a b
            if {$b - $a < $width} continue
            set low  [expr {max($a, $cx - $reach - $width / 2)}]
            set high [expr {min($b - $width, $cx + $reach - $width / 2)}]
            if {$low > $high} continue
            set low [expr {$a + (($low - $a + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
            set starts {}
            for {set x0 $low} {$x0 <= $high} {incr x0 $step} {
                lappend starts $x0
            }
            lappend starts [expr {$a + (($high - $a) / $::spare_site_width) * $::spare_site_width}]
            foreach x0 $starts {
                set x1 [expr {$x0 + $width}]
                set dx [expr {abs(($x0 + $x1) / 2 - $cx)}]
                if {$dx + $dy > $reach || $x0 < $a || $x1 > $b} continue
                set cost [expr {($dx + $dy) / double($::spare_dbu) + 0.5 * [spare_span_load $y $x0 $x1]}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $x0 $y]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Group creation
# ----------------------------------------------------------------------------
proc spare_create {kind x0 y} {
    set index [format %02d [llength $::spare_groups]]
    set orient ""
    foreach row [dict get $::spare_rows_by_y $y] {
        lassign $row rx0 rx1 row_orient
        if {$x0 >= $rx0 && $x0 < $rx1} {
            set orient $row_orient
        }
    }
    set net [odb::dbNet_create $::spare_block spare_${index}_low]
    set counts [dict create]
    set x $x0
    set first_center ""
    foreach cell [dict get $::spare_rows $kind] {
        set master [$::spare_db findMaster [dict get $::spare_masters $cell]]
        set number [dict get [dict incr counts $cell] $cell]
        set name [expr {$cell eq "tie" ? "spare_${index}_tie" : "spare_${index}_${cell}_[expr {$number - 1}]"}]
        set inst [odb::dbInst_create $::spare_block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            if {[$iterm isInputSignal] || ($cell eq "tie" && [$iterm isOutputSignal])} {
                $iterm connect $net
            }
        }
        if {$cell ne "sdff"} {
            lappend ::spare_untouchable $inst
        }
        if {$first_center eq ""} {
            set first_center [expr {$x + [$master getWidth] / 2}]
        }
        set last_center [expr {$x + [$master getWidth] / 2}]
        incr x [$master getWidth]
    }
    lappend ::spare_untouchable $net
    lappend ::spare_groups [list spare_$index $kind $x0 $y $x $first_center $last_center]
    utl::report [format "spare group spare_%s (%s) at %.3f %.3f, %.3f um" $index $kind \
        [expr {$x0 / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}] [expr {($x - $x0) / double($::spare_dbu)}]]
}

# Manhattan distance in database units from a point to the nearest cell centre of a group
proc spare_distance {group px py} {
    lassign $group name kind x0 y x1 c0 c1
    set cy [expr {$y + $::spare_row_height / 2}]
    set dx [expr {$px < $c0 ? $c0 - $px : ($px > $c1 ? $px - $c1 : 0)}]
    return [expr {$dx + abs($py - $cy)}]
}

# ----------------------------------------------------------------------------
# Groups near the register block and the ring node
# ----------------------------------------------------------------------------
if {$spare_core_groups > 0} {
    set centers {}
    foreach unit $spare_core_units {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst [$spare_block getInsts] {
            if {![string match "$unit.*" [$inst getName]]} continue
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {$count == 0} {
            utl::error FLW 60 "spares: no cell of $unit found"
        }
        lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set mid_x [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 0}]] / [llength $centers]}]
    set mid_y [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 1}]] / [llength $centers]}]
    utl::report [format "spares: register block and ring node around %.3f %.3f" \
        [expr {$mid_x / double($spare_dbu)}] [expr {$mid_y / double($spare_dbu)}]]

    # Targets on a lattice of 10 x 8 um around the midpoint, nearest first
    set targets {}
    for {set i -6} {$i <= 6} {incr i} {
        for {set j -6} {$j <= 6} {incr j} {
            set tx [expr {$mid_x + round($i * 10.0 * $spare_dbu)}]
            set ty [expr {$mid_y + round($j * 8.0 * $spare_dbu)}]
            lappend targets [list [expr {abs($tx - $mid_x) + abs($ty - $mid_y)}] $tx $ty]
        }
    }
    set reach [expr {round($spare_core_reach * $spare_dbu)}]
    set placed 0
    foreach target [lsort -integer -index 0 $targets] {
        if {$placed == $spare_core_groups} break
        lassign $target distance tx ty
        set span [spare_find_span core $tx $ty 3.0]
        if {$span eq ""} continue
        lassign $span x0 y
        set gx [expr {$x0 + [spare_row_width core] / 2}]
        set near 1
        foreach point $centers {
            if {abs($gx - [lindex $point 0]) + abs($y - [lindex $point 1]) > $reach} {
                set near 0
            }
        }
        if {!$near} continue
        spare_create core $x0 $y
        incr placed
    }
    if {$placed < $spare_core_groups} {
        utl::error FLW 61 "spares: only $placed of $spare_core_groups groups fit near the register block"
    }
}

# ----------------------------------------------------------------------------
# Lattice over the core
# ----------------------------------------------------------------------------
if {[llength $spare_lattice] == 2} {
    lassign $spare_lattice columns rows
    set pitch_x [expr {([$spare_core xMax] - [$spare_core xMin]) / double($columns)}]
    set pitch_y [expr {([$spare_core yMax] - [$spare_core yMin]) / double($rows)}]
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set tx [expr {round([$spare_core xMin] + ($i + 0.5) * $pitch_x)}]
            set ty [expr {round([$spare_core yMin] + ($j + 0.5) * $pitch_y)}]
            set span [spare_find_span plain $tx $ty 4.0]
            if {$span ne ""} {
                spare_create plain {*}$span
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Lines along channels
# ----------------------------------------------------------------------------
# Every point of a line gets a group, also where global placement left no
# cell near it, because repair buffers land there later.
foreach line $spare_lines {
    lassign $line x0 y0 x1 y1 count
    for {set k 0} {$k < $count} {incr k} {
        set tx [expr {round(($x0 + ($k + 0.5) * ($x1 - $x0) / $count) * $spare_dbu)}]
        set ty [expr {round(($y0 + ($k + 0.5) * ($y1 - $y0) / $count) * $spare_dbu)}]
        set made 0
        foreach reach {1.5 3.0} {
            foreach kind {plain narrow} {
                set span [spare_find_span $kind $tx $ty $reach]
                if {$span ne "" && !$made} {
                    spare_create $kind {*}$span
                    set made 1
                }
            }
        }
        if {!$made} {
            utl::warn FLW 64 [format "spares: no free span near the line point %.3f %.3f" \
                [expr {$tx / double($spare_dbu)}] [expr {$ty / double($spare_dbu)}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Each cell farther than the radius from every group gets a group at the
# free span that covers most of the cells still uncovered around it.
set radius [expr {round($spare_radius * $spare_dbu)}]
proc spare_uncovered {cells radius} {
    set left {}
    foreach cell $cells {
        lassign $cell x y
        set covered 0
        foreach group $::spare_groups {
            if {[spare_distance $group $x $y] <= $radius} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $cell
        }
    }
    return $left
}

set left [spare_uncovered $logic_cells $radius]
set rounds 0
while {[llength $left] > 0} {
    if {[incr rounds] > 200} {
        utl::error FLW 62 "spares: [llength $left] cells still uncovered after 200 groups"
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $left]] 0] ux uy
    if {[info exists ::env(SPARE_DEBUG)]} {
        utl::report "spares: [llength $left] uncovered, first at [expr {$ux / double($spare_dbu)}] [expr {$uy / double($spare_dbu)}]"
    }
    set nearby {}
    set sum_x 0
    set sum_y 0
    foreach cell $left {
        lassign $cell x y
        if {abs($x - $ux) + abs($y - $uy) <= 2 * $radius} {
            lappend nearby $cell
            incr sum_x $x
            incr sum_y $y
        }
    }
    set mean_x [expr {$sum_x / [llength $nearby]}]
    set mean_y [expr {$sum_y / [llength $nearby]}]
    set best ""
    set best_count -1
    set best_spread 0
    set step [expr {round(4.0 * $spare_dbu)}]
    foreach kind {plain narrow} {
        for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
            for {set dy [expr {-$radius}]} {$dy <= $radius} {incr dy $step} {
                if {abs($dx) + abs($dy) > $radius} continue
                set span [spare_find_span $kind [expr {$ux + $dx}] [expr {$uy + $dy}] 2.0]
                if {$span eq ""} continue
                lassign $span x0 y
                set probe [list probe $kind $x0 $y 0 $x0 [expr {$x0 + [spare_row_width $kind]}]]
                if {[spare_distance $probe $ux $uy] > $radius} continue
                set count 0
                foreach cell $nearby {
                    if {[spare_distance $probe {*}$cell] <= $radius} {
                        incr count
                    }
                }
                set spread [spare_distance $probe $mean_x $mean_y]
                if {$count > $best_count || ($count == $best_count && $spread < $best_spread)} {
                    set best [list $kind {*}$span]
                    set best_count $count
                    set best_spread $spread
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        utl::error FLW 63 [format "spares: no free span within %.1f um of the cell at %.3f %.3f" \
            $spare_radius [expr {$ux / double($spare_dbu)}] [expr {$uy / double($spare_dbu)}]]
    }
    spare_create {*}$best
    set left [spare_uncovered $left $radius]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Gates, ties and tie nets are dont_touch, so that repair neither sizes,
# buffers nor removes them. A dont_touch flop stops the tree builder, so
# flops stay free. global_connect skips dont_touch cells, so it runs first.
global_connect
foreach object $spare_untouchable {
    $object setDoNotTouch 1
}

set spare_area 0
set logic_area 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
        incr spare_area $area
    } else {
        incr logic_area $area
    }
}
utl::report [format "spares: %d groups, %d cells, %.1f um2, %.2f%% of the cell area, radius %.1f um at placement" \
    [llength $spare_groups] [llength [lsearch -all -glob [lmap inst [$spare_block getInsts] {$inst getName}] spare_*]] \
    [expr {$spare_area / double($spare_dbu * $spare_dbu)}] [expr {100.0 * $spare_area / ($spare_area + $logic_area)}] $spare_radius]
