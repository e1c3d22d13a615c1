# ============================================================================
# bad_grid_vias_tall_landing.tcl : one bank via with a 96 nm M4 landing
# ============================================================================

# CASE_ODB in, CASE_OUT out. The first one-row bank via becomes the two-row
# via that pdngen draws, whose M4 landing is 0.096 um tall (M4.W.3).
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]

set bad [odb::dbVia_create $block bad_bank_v45_216x96]
odb::dbBox_create $bad $m4 -108 -48 108 48
odb::dbBox_create $bad $m5 -108 -41 108 41
odb::dbBox_create $bad $v4 -108 17 108 41
odb::dbBox_create $bad $v4 -108 -41 108 -17

foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match vce_bank_v45_* [[$box getBlockVia] getName]]} {
                lassign [$box getViaXY] x y
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $bad $x [expr {$y + 48}] $shape
                write_db $::env(CASE_OUT)
                exit 0
            }
        }
    }
}
error "bad_grid_vias_tall_landing: no bank via in $::env(CASE_ODB)"
