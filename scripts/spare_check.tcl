# ============================================================================
# spare_check.tcl : spare cell groups against the spare rules
# ============================================================================

# Run with openroad on one database:
#   SPARE_ODB          placed or final database of either level
#   SPARE_NEAR_UNITS   instance prefixes of the register block and the ring
#                      node (top only); empty leaves the count near them out
#   SPARE_ECO_LIST     list of the spares that a metal change used (optional)
# Each rule prints one PASS or FAIL line with its figure. Any FAIL, or an
# input that can't be read, ends the run with a non-zero exit status.

set coverage_limit   25.0
set near_limit       50.0
set near_gates       140
set near_flops       8
set area_limit       3.0
set flop_master      SDFHx1
set listed_misses    20

# Narrow groups, without the buffer and two cells shorter, fit between the
# taps of the top's edge channels.
set compositions {
    core   {sdff 1 nand2 3 nor2 3 inv 3 buf 1 aoi22 1 oai21 1 nand4 1 nor4 1 tie 1}
    plain  {sdff 1 nand2 3 nor2 3 inv 3 buf 1 aoi22 2 oai21 2 tie 1}
    narrow {sdff 1 nand2 3 nor2 3 inv 4 aoi22 1 oai21 1 tie 1}
}
set functions {
    sdff  {^SDFH}       nand2 {^NAND2x}   nor2  {^NOR2x}    inv   {^INVx}
    buf   {^BUFx4f?_}   aoi22 {^AOI22x}   oai21 {^OAI21x}   nand4 {^NAND4x}
    nor4  {^NOR4x}      tie   {^TIELOx}
}
set gate_kinds {nand2 nor2 inv buf aoi22 oai21 nand4 nor4}

set failed 0
set rules  0

proc rule {verdict name figure} {
    incr ::rules
    if {$verdict} {
        puts "PASS $name: $figure"
    } else {
        incr ::failed
        puts "FAIL $name: $figure"
    }
}

proc cannot_read {detail} {
    puts "FAIL inputs: $detail"
    puts "spare_check: not run"
    exit 2
}

proc listed {items} {
    foreach item [lrange $items 0 [expr {$::listed_misses - 1}]] {
        puts "  miss $item"
    }
    if {[llength $items] > $::listed_misses} {
        puts "  miss ... and [expr {[llength $items] - $::listed_misses}] more"
    }
}

# ============================================================================
# Database
# ============================================================================

if {![info exists ::env(SPARE_ODB)] || $::env(SPARE_ODB) eq ""} {
    cannot_read "SPARE_ODB is not set"
}
set odb $::env(SPARE_ODB)
if {![file readable $odb] || [catch {read_db $odb} message]} {
    cannot_read "cannot read database $odb"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_read "$odb holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set near_units {}
if {[info exists ::env(SPARE_NEAR_UNITS)]} {
    set near_units $::env(SPARE_NEAR_UNITS)
}
puts "spare_check: [$block getName] from $odb"

# ============================================================================
# ECO list
# ============================================================================

# One line for each used spare: name, master, function and its connected
# pins as PIN=net, with nets under their database names. Any line that
# can't be read stops the check.
set eco_list ""
set eco_used [dict create]
if {[info exists ::env(SPARE_ECO_LIST)]} {
    set eco_list $::env(SPARE_ECO_LIST)
    if {$eco_list eq "" || ![file readable $eco_list] || [catch {open $eco_list} handle]} {
        cannot_read "cannot read ECO list '$eco_list'"
    }
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            cannot_read "$eco_list line $line_number has [llength $fields] fields, not spare, master, function and pins"
        }
        lassign $fields spare master function pin_text
        if {![string match spare_* $spare] || $master eq ""} {
            cannot_read "$eco_list line $line_number: '$spare' '$master' is not a spare and its master"
        }
        if {[dict exists $eco_used $spare]} {
            cannot_read "$eco_list line $line_number: $spare is listed twice"
        }
        set pins [dict create]
        foreach item [split $pin_text " "] {
            if {$item eq ""} continue
            if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $item -> pin net]} {
                cannot_read "$eco_list line $line_number: '$item' is not PIN=net"
            }
            if {[dict exists $pins $pin]} {
                cannot_read "$eco_list line $line_number: pin $pin of $spare is listed twice"
            }
            dict set pins $pin $net
        }
        dict set eco_used $spare [dict create master $master function $function pins $pins]
    }
    close $handle
    puts "spare_check: ECO list $eco_list with [dict size $eco_used] used spares"
}

# Distances are kept in half database units, so that every cell centre is
# a whole number.
proc um {half_units} {
    return [format %.2f [expr {$half_units / (2.0 * $::dbu)}]]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}

# ============================================================================
# Cells
# ============================================================================

# Standard cells less filler, decap and tap are the level's cells. Those
# named spare_NN_... are spares, and the rest are logic cells.
set cell_area   0
set spare_area  0
set logic_cells {}
set spare_cells {}
set unnamed     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} continue
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cell_area $area
    set name [$inst getName]
    if {![string match spare_* $name]} {
        lappend logic_cells $inst
        continue
    }
    incr spare_area $area
    if {[regexp {^spare_(\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$} $name -> index tie kind number]} {
        if {$tie ne ""} {
            set kind tie
            set number 0
        }
        lappend spare_cells [list $inst [scan $index %d] $kind $number]
    } else {
        lappend unnamed $name
    }
}
if {![llength $logic_cells]} {
    cannot_read "$odb holds no logic cells"
}

# ============================================================================
# Complete groups
# ============================================================================

# Rows by origin y, each as {x0 x1 site_width}
set rows_by_y [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    dict lappend rows_by_y $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width]
}

set members [dict create]
foreach cell $spare_cells {
    lassign $cell inst index kind number
    dict lappend members $index [list $kind $number $inst]
}

# A missing group number is a group without any cell left
set last_index [expr {[dict size $members] ? [tcl::mathfunc::max {*}[dict keys $members]] : -1}]
set incomplete {}
foreach name $unnamed {
    lappend incomplete "$name: not a name of a group cell"
}
for {set index 0} {$index <= $last_index} {incr index} {
    if {![dict exists $members $index]} {
        lappend incomplete [format "spare_%02d: no cell found, groups run to spare_%02d" $index $last_index]
    }
}

proc open_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    return [expr {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]}]
}

set groups {}
set group_kinds [dict create core 0 plain 0 narrow 0]
set tie_nets [dict create]
foreach index [lsort -integer [dict keys $members]] {
    set group [format spare_%02d $index]
    set cells [dict get $members $index]
    set faults {}

    # Composition: the nearer of the two, by cells missing or extra
    set present {}
    foreach cell $cells {
        lassign $cell kind number inst
        lappend present "${kind}_$number"
    }
    set best ""
    dict for {composition counts} $compositions {
        set wanted {}
        dict for {kind count} $counts {
            for {set number 0} {$number < $count} {incr number} {
                lappend wanted "${kind}_$number"
            }
        }
        set missing [lmap name $wanted { if {$name in $present} continue; set name }]
        set extra   [lmap name $present { if {$name in $wanted} continue; set name }]
        set distance [expr {[llength $missing] + [llength $extra]}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $composition $distance $missing $extra]
        }
    }
    lassign $best composition distance missing extra
    if {[llength $missing]} {
        lappend faults "$composition group without [join $missing {, }]"
    }
    if {[llength $extra]} {
        lappend faults "$composition group with extra [join $extra {, }]"
    }

    # Cell functions
    foreach cell $cells {
        lassign $cell kind number inst
        set master [[$inst getMaster] getName]
        if {![dict exists $functions $kind] || ![regexp [dict get $functions $kind] $master]} {
            lappend faults "[$inst getName] is $master"
        }
    }

    # Tie net: driven by the group's TIELO alone, reaching only the group's inputs
    set tie [lsearch -inline -index 0 $cells tie]
    set tie_net "NULL"
    if {$tie ne ""} {
        set output [[lindex $tie 2] findITerm L]
        if {$output ne "NULL"} {
            set tie_net [$output getNet]
        }
        if {$tie_net eq "NULL" || [$tie_net getName] ne "${group}_low"} {
            lappend faults "the tie output is not on ${group}_low"
            set tie_net "NULL"
        }
    }
    dict set tie_nets $index $tie_net
    if {$tie_net ne "NULL"} {
        if {[llength [$tie_net getBTerms]]} {
            lappend faults "${group}_low reaches a port"
        }
        foreach iterm [$tie_net getITerms] {
            set owner [[$iterm getInst] getName]
            if {![string match ${group}_* $owner]} {
                lappend faults "${group}_low reaches $owner/[[$iterm getMTerm] getName]"
            } elseif {[[$iterm getMTerm] getIoType] ne "INPUT" && [$iterm getInst] ne [lindex $tie 2]} {
                lappend faults "${group}_low is driven by $owner/[[$iterm getMTerm] getName]"
            }
        }
    }

    # Pins: inputs on the tie net, outputs open. With an ECO list they are
    # judged against the list further down.
    if {$eco_list eq ""} {
        foreach cell $cells {
            set inst [lindex $cell 2]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin "[$inst getName]/[$mterm getName]"
                if {[$mterm getIoType] eq "INPUT"} {
                    if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
                        lappend faults "$pin is not on ${group}_low"
                    }
                } elseif {$inst ne [lindex $tie 2] && ![open_output $iterm]} {
                    lappend faults "$pin is not open"
                }
            }
        }
    }

    # Placement: one row, on its sites, abutted in x
    set placed [lsort -integer -index 0 [lmap cell $cells {
        set inst [lindex $cell 2]
        if {![$inst isPlaced]} {
            lappend faults "[$inst getName] is not placed"
            continue
        }
        list {*}[$inst getLocation] [[$inst getMaster] getWidth] [$inst getName]
    }]]
    if {[llength $placed] == [llength $cells]} {
        lassign [lindex $placed 0] x0 y
        set row ""
        if {[dict exists $rows_by_y $y]} {
            foreach candidate [dict get $rows_by_y $y] {
                lassign $candidate row_x0 row_x1
                if {$x0 >= $row_x0 && $x0 < $row_x1} {
                    set row $candidate
                }
            }
        }
        if {$row eq ""} {
            lappend faults "[lindex $placed 0 3] is not at the origin of a row"
        } else {
            lassign $row row_x0 row_x1 site_width
            set next $x0
            foreach item $placed {
                lassign $item x cell_y width name
                if {$cell_y != $y} {
                    lappend faults "$name is in another row"
                } elseif {($x - $row_x0) % $site_width} {
                    lappend faults "$name is off the site grid"
                } elseif {$x > $next} {
                    lappend faults [format "%s leaves a gap of %s um" $name [um [expr {2 * ($x - $next)}]]]
                } elseif {$x < $next} {
                    lappend faults [format "%s overlaps the cell before it by %s um" $name [um [expr {2 * ($next - $x)}]]]
                } elseif {$x + $width > $row_x1} {
                    lappend faults "$name runs past the end of its row"
                }
                set next [expr {$x + $width}]
            }
        }
    }

    if {[llength $faults]} {
        lappend incomplete "$group: [join $faults {; }]"
        continue
    }
    dict incr group_kinds $composition
    set centres [lsort -integer [lmap cell $cells { lindex [centre [lindex $cell 2]] 0 }]]
    set centre_y [lindex [centre [lindex $cells 0 2]] 1]
    lappend groups [list $group $composition $centre_y $centres $cells]
}

set group_count [expr {[llength $groups] + [llength $incomplete] - [llength $unnamed]}]
set figure [format "%d complete of %d (%d core, %d plain, %d narrow), %d spare cells" [llength $groups] \
    $group_count {*}[dict values $group_kinds] [llength $spare_cells]]
listed $incomplete
rule [expr {![llength $incomplete] && [llength $groups]}] groups $figure

# ============================================================================
# Spares against the ECO list
# ============================================================================

# A listed spare has exactly the listed master and connections, and every
# other spare is free: its inputs on its group's tie net, its output open.
set free_spares [dict create]
if {$eco_list ne ""} {
    set wrong {}
    set found [dict create]
    set used 0
    set used_flops 0
    set others 0
    foreach cell $spare_cells {
        lassign $cell inst index kind number
        set name [$inst getName]
        set faults {}
        if {[dict exists $eco_used $name]} {
            dict set found $name 1
            set entry [dict get $eco_used $name]
            set pins [dict get $entry pins]
            if {$kind eq "tie"} {
                lappend faults "a group tie is listed"
            }
            set master [[$inst getMaster] getName]
            if {$master ne [dict get $entry master]} {
                lappend faults "is $master, listed [dict get $entry master]"
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                set net [$iterm getNet]
                set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
                if {[dict exists $pins $pin]} {
                    set wanted [dict get $pins $pin]
                    dict unset pins $pin
                    if {$actual eq ""} {
                        lappend faults "$pin open, listed $wanted"
                    } elseif {$actual ne $wanted} {
                        lappend faults "$pin on $actual, listed $wanted"
                    }
                } elseif {$actual ne ""} {
                    lappend faults "$pin on $actual, not listed"
                }
            }
            dict for {pin wanted} $pins {
                lappend faults "no pin $pin, listed on $wanted"
            }
            if {[llength $faults]} {
                lappend wrong "$name ([dict get $entry function]): [join $faults {; }]"
                continue
            }
            incr used
            if {$kind eq "sdff"} {
                incr used_flops
            }
            continue
        }
        if {$kind eq "tie"} continue
        incr others

        set group [format spare_%02d $index]
        set tie_net [expr {[dict exists $tie_nets $index] ? [dict get $tie_nets $index] : "NULL"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$tie_net eq "NULL" || $net ne $tie_net} {
                    lappend faults "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_low"
                }
            } elseif {![open_output $iterm]} {
                lappend faults "$pin on [$net getName], not open"
            }
        }
        if {[llength $faults]} {
            lappend wrong "$name (not listed): [join $faults {; }]"
        } else {
            dict set free_spares $name 1
        }
    }
    dict for {name entry} $eco_used {
        if {![dict exists $found $name]} {
            lappend wrong "$name ([dict get $entry function]): listed, but no spare cell has this name"
        }
    }
    # Every fault is named here, since the list is what the change is signed by
    foreach item [lsort $wrong] {
        puts "  miss $item"
    }
    rule [expr {![llength $wrong]}] eco [format "%d of %d listed spares connected as listed (%d flops), %d of %d other spares tied and open, %d wrong" \
        $used [dict size $eco_used] $used_flops [dict size $free_spares] $others [llength $wrong]]
}

# ============================================================================
# Coverage
# ============================================================================

# Manhattan distance from each logic cell's centre to the nearest centre of
# a cell of a complete group. A group lies in one row, so its row distance
# bounds the search before its centres are looked at.
#
# Global placement leaves some cells over the SRAMs and their halos, where
# there is no row. Such a cell is measured from the nearest point of a row,
# where legalization will put it, and the count of them is printed. After
# detailed placement there are none.
set row_boxes {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {y rows} $rows_by_y {
    foreach row $rows {
        lassign $row x0 x1
        lappend row_boxes [list [expr {2 * $x0}] [expr {2 * $y}] [expr {2 * $x1}] [expr {2 * ($y + $row_height)}]]
    }
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows_by_y]]

proc on_row {px py} {
    set y [expr {$::row_bottom + (($py / 2 - $::row_bottom) / $::row_height) * $::row_height}]
    if {[dict exists $::rows_by_y $y]} {
        foreach row [dict get $::rows_by_y $y] {
            lassign $row x0 x1
            if {$px >= 2 * $x0 && $px <= 2 * $x1} {
                return [list $px $py]
            }
        }
    }
    set best ""
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        set nx [expr {max($x0, min($x1, $px))}]
        set ny [expr {max($y0, min($y1, $py))}]
        set distance [expr {abs($nx - $px) + abs($ny - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $nx $ny]
        }
    }
    return [lrange $best 1 2]
}

set worst -1
set worst_cell ""
set worst_group ""
set beyond 0
set off_rows 0
set limit [expr {round(2 * $coverage_limit * $dbu)}]
foreach inst $logic_cells {
    lassign [centre $inst] px py
    set point [on_row $px $py]
    if {$point ne [list $px $py]} {
        incr off_rows
        lassign $point px py
    }
    set best ""
    set nearest ""
    foreach group $groups {
        lassign $group name composition gy centres
        set dy [expr {abs($py - $gy)}]
        if {$best ne "" && $dy >= $best} continue
        set at [lsearch -sorted -integer -bisect $centres $px]
        set dx [expr {$at < 0 ? [lindex $centres 0] - $px : $px - [lindex $centres $at]}]
        if {$at >= 0 && $at + 1 < [llength $centres]} {
            set dx [expr {min($dx, [lindex $centres $at+1] - $px)}]
        }
        if {$best eq "" || $dx + $dy < $best} {
            set best [expr {$dx + $dy}]
            set nearest $name
        }
    }
    if {$best eq ""} break
    if {$best > $limit} {
        incr beyond
    }
    if {$best > $worst} {
        set worst $best
        set worst_cell [$inst getName]
        set worst_group $nearest
    }
}
if {![llength $groups]} {
    rule 0 coverage "no complete group, [llength $logic_cells] logic cells uncovered"
} else {
    rule [expr {$worst <= $limit}] coverage [format "worst %s um at %s (nearest group %s), %d of %d logic cells beyond %.0f um, %d off the rows measured at the nearest row" \
        [um $worst] $worst_cell $worst_group $beyond [llength $logic_cells] $coverage_limit $off_rows]
}

# ============================================================================
# Spares near the register block and the ring node
# ============================================================================

# "Within 50 um of a unit" is measured from each cell centre to the
# centroid of the centres of that unit's cells, and a group counts only
# when every one of its cells is within 50 um of every unit.
if {![llength $near_units]} {
    puts "SKIP near: SPARE_NEAR_UNITS is empty, so the count near the register block is not taken at [$block getName]"
} else {
    set centroids {}
    foreach unit $near_units {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst $logic_cells {
            if {![string match "$unit.*" [$inst getName]]} continue
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {!$count} {
            cannot_read "no cell named $unit.* for the count near the register block"
        }
        lappend centroids [list $unit [expr {$sum_x / double($count)}] [expr {$sum_y / double($count)}] $count]
    }
    set reach [expr {2 * $near_limit * $dbu}]
    set near_groups {}
    set near_count [dict create groups 0 sdff 0]
    foreach kind $gate_kinds {
        dict set near_count $kind 0
    }
    foreach group $groups {
        set cells [lindex $group 4]
        set inside 1
        foreach cell $cells {
            lassign [centre [lindex $cell 2]] x y
            foreach centroid $centroids {
                lassign $centroid unit cx cy
                if {abs($x - $cx) + abs($y - $cy) > $reach} {
                    set inside 0
                }
            }
        }
        if {!$inside} continue
        lappend near_groups $group
        dict incr near_count groups
        foreach cell $cells {
            set kind [lindex $cell 0]
            if {[dict exists $near_count $kind]} {
                dict incr near_count $kind
            }
        }
    }
    set gates [tcl::mathop::+ {*}[lmap kind $gate_kinds { dict get $near_count $kind }]]
    set flops [dict get $near_count sdff]
    foreach centroid $centroids {
        lassign $centroid unit cx cy count
        puts [format "  centroid %s at %s %s um over %d cells" $unit [um $cx] [um $cy] $count]
    }
    set verdict [expr {$gates >= $near_gates && $flops >= $near_flops
                       && [dict get $near_count nand4] >= 1 && [dict get $near_count nor4] >= 1}]
    rule $verdict near [format "%d gates (%d NAND4, %d NOR4) and %d flops in %d complete groups with every cell within %.0f um of the centroid of each of %s, at least %d gates with both four-input forms and %d flops" \
        $gates [dict get $near_count nand4] [dict get $near_count nor4] $flops [dict get $near_count groups] \
        $near_limit [join $near_units { and }] $near_gates $near_flops]

    # What a further metal change still has, as a figure without a bar
    if {$eco_list ne ""} {
        set free_masters [dict create]
        set free_gates 0
        set free_flops 0
        foreach kind [concat $gate_kinds sdff] {
            foreach group $near_groups {
                foreach cell [lindex $group 4] {
                    lassign $cell cell_kind number inst
                    if {$cell_kind ne $kind || ![dict exists $free_spares [$inst getName]]} continue
                    dict incr free_masters [[$inst getMaster] getName]
                    if {$kind eq "sdff"} {
                        incr free_flops
                    } else {
                        incr free_gates
                    }
                }
            }
        }
        puts [format "NOTE free near: %d gates and %d flops still tied and open in the %d groups of the count near %s" \
            $free_gates $free_flops [dict get $near_count groups] [join $near_units { and }]]
        dict for {master count} $free_masters {
            puts [format "  free %-22s %3d" $master $count]
        }
    }
}

# ============================================================================
# Area
# ============================================================================

set share [expr {100.0 * $spare_area / $cell_area}]
rule [expr {$share < $area_limit}] area [format "%.2f%% (%.1f um2 of spare cells in %.1f um2 of standard cells without fill, decap and tap), limit under %.0f%%" \
    $share [expr {$spare_area / ($dbu * $dbu)}] [expr {$cell_area / ($dbu * $dbu)}] $area_limit]

# ============================================================================
# Cells and threshold
# ============================================================================

set wrong {}
set flop_count 0
set other_flops 0
set other_threshold 0
foreach cell $spare_cells {
    lassign $cell inst index kind number
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L)$} $master]} {
        lappend wrong "[$inst getName] is $master, neither regular nor low threshold"
        incr other_threshold
    }
    if {$kind eq "sdff"} {
        incr flop_count
        if {![string match "${flop_master}_*" $master]} {
            lappend wrong "[$inst getName] is $master, not $flop_master"
            incr other_flops
        }
    }
}
listed $wrong
rule [expr {![llength $wrong] && $flop_count}] cells [format "%d of %d spare flops not %s, %d of %d spare cells neither _R nor _L" \
    $other_flops $flop_count $flop_master $other_threshold [llength $spare_cells]]

# ============================================================================
# dont_touch
# ============================================================================

# Gates, ties and the tie nets must be dont_touch, so that repair leaves
# them alone. The flops must not be, because the tree builder stops on a
# dont_touch flop.
set wrong {}
set touched 0
set free 0
set nets 0
foreach cell $spare_cells {
    lassign $cell inst index kind number
    if {$kind eq "sdff"} {
        if {[$inst isDoNotTouch]} {
            lappend wrong "[$inst getName] is dont_touch"
        } else {
            incr free
        }
    } elseif {![$inst isDoNotTouch]} {
        lappend wrong "[$inst getName] is not dont_touch"
    } else {
        incr touched
    }
}
foreach index [lsort -integer [dict keys $members]] {
    set net [$block findNet [format spare_%02d_low $index]]
    if {$net eq "NULL"} continue
    if {![$net isDoNotTouch]} {
        lappend wrong "[$net getName] is not dont_touch"
    } else {
        incr nets
    }
}
listed $wrong
rule [expr {![llength $wrong]}] dont_touch [format "%d gates and ties and %d tie nets dont_touch, %d flops free, %d wrong" \
    $touched $nets $free [llength $wrong]]

puts "spare_check: $failed of $rules rules failed"
exit [expr {$failed ? 1 : 0}]
