# ============================================================================
# grid_landings.tcl : M3 landings of the grid's via stacks at 40 nm tall
# ============================================================================
#
# pdngen joins the M2 rails to the M5 straps with stacked vias whose M3
# landings are the union of the V2 and V3 enclosures: 28 nm and 34 nm tall,
# about 0.2 um wide (fewer cuts on the top's grid). The landing's vertical
# sides are therefore short edges (36 nm or less), and the ASAP7 design rule
# manual's rule M3.S.2 asks 25 nm from a short edge to any long edge, while
# the router keeps only the 18 nm of the technology LEF to the signal wire on
# the next M3 track.
#
# Each landing gets one M3 rectangle of the net, as wide as the landing and
# 40 nm tall about its centre, so that the merged landing is a rectangle whose
# four edges are long (more than 36 nm); the 18 nm beside it is then the
# side-to-side spacing of rule M3.S.1. The shape is drawn before placement, so
# the routers see it. 40 nm is no multiple of the M3 width of 18 nm, and the
# V2 and V3 cuts keep their enclosure by M3 on the sides that had it.
#
# Used as a POST_PDN hook of both levels.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m3    [$tech findLayer M3]

# Edges longer than this are long edges (M3.S.2); the new height
set short_limit [expr {round(0.036 * $dbu)}]
set half_height [expr {round(0.020 * $dbu)}]

# Via boxes of an SBox via, with the via's name
proc vce_sbox_via {b} {
    set v [$b getBlockVia]
    if {$v eq "NULL"} { set v [$b getTechVia] }
    return $v
}

set drawn 0
set kept 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach sw [$net getSWires] {
        # Union of the M3 boxes of the vias at each via origin
        set landings [dict create]
        foreach b [$sw getWires] {
            if {![$b isVia]} { continue }
            set v [vce_sbox_via $b]
            if {$v eq "NULL"} { continue }
            lassign [$b getViaXY] x y
            foreach vb [$v getBoxes] {
                if {[$vb getTechLayer] ne $m3} { continue }
                set box [list [expr {$x + [$vb xMin]}] [expr {$y + [$vb yMin]}] \
                              [expr {$x + [$vb xMax]}] [expr {$y + [$vb yMax]}]]
                set key "$x,$y"
                if {[dict exists $landings $key]} {
                    lassign [dict get $landings $key] x0 y0 x1 y1
                    lassign $box bx0 by0 bx1 by1
                    set box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] \
                                  [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
                }
                dict set landings $key $box
            }
        }
        dict for {key box} $landings {
            lassign $box x0 y0 x1 y1
            if {$y1 - $y0 > $short_limit} { incr kept; continue }
            if {$x1 - $x0 <= $short_limit} {
                error "grid_landings: M3 landing at $key dbu is [expr {$x1 - $x0}] x [expr {$y1 - $y0}] dbu;\
                       a taller landing would still have short edges, and this script must be reviewed"
            }
            set yc [expr {($y0 + $y1) / 2}]
            odb::dbSBox_create $sw $m3 $x0 [expr {$yc - $half_height}] $x1 [expr {$yc + $half_height}] STRIPE
            incr drawn
        }
    }
}

puts "grid_landings: drew $drawn M3 landings 40 nm tall; $kept were already taller than 36 nm"
if {$drawn == 0} {
    error "grid_landings: no M3 landing found; the grid has changed and this script must be reviewed"
}
