# ============================================================================
# bank_vias.tcl : one-row landing vias on the banks' M4 supply pins
# ============================================================================
#
# The banks' supply pins are M4 rails 0.096 um tall. pdngen drops the M5
# straps onto them with vias whose M4 landing is the whole pin height, and
# 0.096 um is an even multiple of the M4 minimum width (0.024 um), which the
# kit's rule M4.W.3 forbids. The bank GDS carries no metal, so the landing
# stands alone in the layout.
#
# Each such via is replaced by a one-row via of the same cut class (V4 as
# wide as the M5 strap, as V4.M5.AUX.2 asks) whose M4 and M5 landings are
# 0.072 um tall (three minimum widths), flush with the pin's lower edge so
# that every edge stays on the 24 nm grid (M4.AUX.1), with 0.024 um of M4
# beyond the cut above and below (V4.M4.EN.1 asks 0.011 um).
#
# The replacement is chosen by the rule, not by the via's name: any grid via
# whose M4 landing is an even multiple of 0.024 um tall is replaced. Used as
# the partition's POST_PDN_TCL.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]

set h    [expr {round(0.072 * $dbu)}]
set cut  [expr {round(0.024 * $dbu)}]
set grid [expr {round(0.024 * $dbu)}]

# One block via for each strap width, origin at the lower edge of its
# landings. Hooks are sourced inside a procedure, so the layers are passed.
proc vce_bank_via {block w m4 v4 m5 h cut} {
    set name vce_bank_v45_${w}x${h}
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set hw [expr {$w / 2}]
        odb::dbBox_create $via $m4 -$hw 0 $hw $h
        odb::dbBox_create $via $m5 -$hw 0 $hw $h
        odb::dbBox_create $via $v4 -$hw $cut $hw [expr {2 * $cut}]
    }
    return $via
}

proc vce_via_m4_box {v m4} {
    foreach b [$v getBoxes] {
        if {[$b getTechLayer] eq $m4} { return $b }
    }
    return ""
}

set replaced 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach sw [$net getSWires] {
        set old {}
        foreach b [$sw getWires] {
            if {![$b isVia]} { continue }
            set v [$b getBlockVia]
            if {$v eq "NULL" || [string match vce_bank_v45_* [$v getName]]} { continue }
            set lb [vce_via_m4_box $v $m4]
            if {$lb eq ""} { continue }
            set lh [expr {[$lb yMax] - [$lb yMin]}]
            if {$lh % (2 * $grid) != 0} { continue }
            set lw [expr {[$lb xMax] - [$lb xMin]}]
            if {[$lb xMin] != -$lw / 2 || $lw % $grid != 0} {
                error "bank_vias: [$v getName] has an M4 landing of $lw x $lh dbu off its origin"
            }
            # Via origin in x, absolute lower edge of the old landing in y
            lassign [$b getViaXY] x y0
            set y [expr {$y0 + [$lb yMin]}]
            if {$y % $grid != 0} {
                error "bank_vias: landing at ($x, $y) dbu is off the 24 nm grid"
            }
            lappend old [list $b $x $y [$b getWireShapeType] $lw]
        }
        foreach o $old {
            lassign $o b x y shape lw
            odb::dbSBox_destroy $b
            odb::dbSBox_create $sw [vce_bank_via $block $lw $m4 $v4 $m5 $h $cut] $x $y $shape
            incr replaced
        }
    }
}

puts "bank_vias: replaced $replaced M4-M5 landing vias"
if {$replaced == 0} {
    error "bank_vias: no bank via found; the grid has changed and this script must be reviewed"
}
