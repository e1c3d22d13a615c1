# ============================================================================
# landing_trim.tcl : the grid's tall M3 landings kept 25 nm from wire ends
# ============================================================================
#
# flow/common/grid_landings.tcl draws each M3 landing of the grid's via
# stacks 40 nm tall, 3 nm beyond the vias' own landing (28 or 34 nm tall) above
# and below, so that its sides are long edges (ASAP7 design rule manual, rule
# M3.S.2). Its top and bottom edges are long as well, and the router keeps a
# wire end only the 18 nm of the technology LEF from them, where M3.S.2 asks
# 25 nm of a short edge.
#
# On the routed database, each landing with an M3 shape of another net within
# 25 nm of its drawn top or bottom edge, in the landing's own columns, is
# drawn again without the added 3 nm on that side: 37 nm tall, still a
# landing with four long edges, and as far from that shape as pdngen's own
# landing (the vias' enclosures and pdngen's 34 nm fill between them). A landing with such a shape on both sides keeps only the vias'
# landing and is counted; the gap check (scripts/short_edge_gaps.py) then
# measures its sides. Sourced by flow/common/eco.tcl after the detailed route.

proc vce_landing_trim {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set m3    [$tech findLayer M3]
    set limit [expr {round(0.025 * $dbu)}]
    set long  [expr {round(0.037 * $dbu)}]

    # Landings: the tall M3 rectangles of the grid, with the vias' own M3
    # extent at the same place
    set landings [dict create]
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach sw [$net getSWires] {
            set vias [dict create]
            set rects {}
            foreach b [$sw getWires] {
                if {[$b isVia]} {
                    set v [$b getBlockVia]
                    if {$v eq "NULL"} { set v [$b getTechVia] }
                    if {$v eq "NULL"} continue
                    lassign [$b getViaXY] x y
                    foreach vb [$v getBoxes] {
                        if {[$vb getTechLayer] ne $m3} continue
                        set y0 [expr {$y + [$vb yMin]}]
                        set y1 [expr {$y + [$vb yMax]}]
                        set x0 [expr {$x + [$vb xMin]}]
                        set x1 [expr {$x + [$vb xMax]}]
                        # Both vias of a stack share the origin; keep the union
                        set key "$x,$y"
                        if {[dict exists $vias $key]} {
                            lassign [dict get $vias $key] a0 b0 a1 b1
                            set x0 [expr {min($x0, $a0)}]; set y0 [expr {min($y0, $b0)}]
                            set x1 [expr {max($x1, $a1)}]; set y1 [expr {max($y1, $b1)}]
                        }
                        dict set vias $key [list $x0 $y0 $x1 $y1]
                    }
                } elseif {[$b getTechLayer] eq $m3 && [$b yMax] - [$b yMin] >= $long} {
                    # pdngen's own fill of a stack's landing is left alone
                    lappend rects $b
                }
            }
            # Match each rectangle to the via landing that it covers: same
            # columns, a centre within 2 nm (grid_landings.tcl, or a landing
            # that an earlier pass drew 37 nm tall)
            set by_place [dict create]
            dict for {key box} $vias {
                lassign $box x0 y0 x1 y1
                dict set by_place "$x0,$x1,[expr {($y0 + $y1) / 2}]" $box
            }
            foreach b $rects {
                set bx0 [$b xMin]; set by0 [$b yMin]; set bx1 [$b xMax]; set by1 [$b yMax]
                set centre [expr {($by0 + $by1) / 2}]
                set yc ""
                foreach d {0 -1 1 -2 2} {
                    if {[dict exists $by_place "$bx0,$bx1,[expr {$centre + $d}]"]} {
                        set yc [expr {$centre + $d}]
                        break
                    }
                }
                if {$yc eq ""} continue
                lassign [dict get $by_place "$bx0,$bx1,$yc"] x0 y0 x1 y1
                if {$y0 < $by0 || $y1 > $by1} continue
                dict lappend landings $yc [list $b $sw $bx0 $by0 $bx1 $by1 $y0 $y1 0 0]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "landing_trim: no tall M3 landing found; flow/common/grid_landings.tcl must have run"
    }

    # Rails, sorted, to find the landings near a shape
    set rails [lsort -integer [dict keys $landings]]
    set reach [expr {$limit + round(0.040 * $dbu)}]

    # M3 shapes of the signal nets: wires and the M3 boxes of their vias
    set itr  [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set ps   [odb::dbWirePathShape]
    set near 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $ps]} {
                set s [$ps cget -shape]
                set boxes {}
                if {[$s isVia]} {
                    set v [$s getTechVia]
                    if {$v eq "NULL"} { set v [$s getVia] }
                    if {$v eq "NULL"} continue
                    set m3box ""
                    set vx0 ""; set vy0 ""; set vx1 ""; set vy1 ""
                    foreach vb [$v getBoxes] {
                        if {$vx0 eq "" || [$vb xMin] < $vx0} { set vx0 [$vb xMin] }
                        if {$vy0 eq "" || [$vb yMin] < $vy0} { set vy0 [$vb yMin] }
                        if {$vx1 eq "" || [$vb xMax] > $vx1} { set vx1 [$vb xMax] }
                        if {$vy1 eq "" || [$vb yMax] > $vy1} { set vy1 [$vb yMax] }
                        if {[$vb getTechLayer] eq $m3} { set m3box [list [$vb xMin] [$vb yMin] [$vb xMax] [$vb yMax]] }
                    }
                    if {$m3box eq ""} continue
                    # The shape is the via's bounding box placed: its origin
                    set ox [expr {[$s xMin] - $vx0}]
                    set oy [expr {[$s yMin] - $vy0}]
                    lassign $m3box a0 b0 a1 b1
                    lappend boxes [list [expr {$ox + $a0}] [expr {$oy + $b0}] [expr {$ox + $a1}] [expr {$oy + $b1}]]
                } elseif {[$s getTechLayer] eq $m3} {
                    lappend boxes [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
                }
                foreach box $boxes {
                    lassign $box sx0 sy0 sx1 sy1
                    set first [lsearch -sorted -integer -bisect $rails [expr {$sy0 - $reach}]]
                    if {$first < 0} { set first 0 }
                    for {set i $first} {$i < [llength $rails]} {incr i} {
                        set yc [lindex $rails $i]
                        if {$yc > $sy1 + $reach} break
                        if {$yc < $sy0 - $reach} continue
                        set list [dict get $landings $yc]
                        set changed 0
                        for {set j 0} {$j < [llength $list]} {incr j} {
                            lassign [lindex $list $j] b sw bx0 by0 bx1 by1 y0 y1 below above
                            if {$sx1 <= $bx0 || $sx0 >= $bx1} continue
                            if {$sy1 <= $by0 && $by0 - $sy1 < $limit} {
                                set below 1
                            } elseif {$sy0 >= $by1 && $sy0 - $by1 < $limit} {
                                set above 1
                            } else {
                                continue
                            }
                            lset list $j [list $b $sw $bx0 $by0 $bx1 $by1 $y0 $y1 $below $above]
                            set changed 1
                            incr near
                        }
                        if {$changed} { dict set landings $yc $list }
                    }
                }
            }
        }
    }

    # Draw each landing that has a shape too near again
    set trimmed 0
    set reverted 0
    dict for {yc list} $landings {
        foreach entry $list {
            lassign $entry b sw bx0 by0 bx1 by1 y0 y1 below above
            if {!$below && !$above} continue
            set ny0 [expr {$below ? $y0 : $by0}]
            set ny1 [expr {$above ? $y1 : $by1}]
            if {$ny0 == $by0 && $ny1 == $by1} continue
            odb::dbSBox_destroy $b
            if {$below && $above} {
                incr reverted
                utl::warn FLW 1 "landing_trim: M3 landing at ([expr {$bx0 / double($dbu)}], [expr {$yc / double($dbu)}]) um\
                    has shapes of other nets within 25 nm above and below; only the vias' landing is kept"
                continue
            }
            if {$ny1 - $ny0 < $long} {
                error "landing_trim: landing at $bx0,$yc dbu would be [expr {$ny1 - $ny0}] dbu tall"
            }
            odb::dbSBox_create $sw [[ord::get_db_tech] findLayer M3] $bx0 $ny0 $bx1 $ny1 STRIPE
            incr trimmed
        }
    }
    utl::report "landing_trim: $count tall M3 landings; $trimmed drawn 37 nm tall away from a shape of\
        another net, $reverted left at the vias' landing ($near shape-landing pairs under 25 nm)"
}

vce_landing_trim
