# ============================================================================
# lef.tcl : block abstract and macro placement list
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set output [handoff_setting HANDOFF_OUT]
read_db [handoff_setting HANDOFF_ODB]
set block [ord::get_db_block]

# Occupied layers are blocked over the whole outline, so the chip routes
# nothing across the block below M9 and lands only on its pins.
write_abstract_lef -bloat_occupied_layers $output
puts "lef: $output"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set layers {}
    set shapes 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
        }
    }
    puts "lef: supply [$term getName] [$term getSigType] $shapes shapes on [lsort -unique $layers]"
}

# ----------------------------------------------------------------------------
# Macro placement list for the GDS check
# ----------------------------------------------------------------------------
# name, master, x and y of the origin in um, orientation
set dbu [$block getDbUnitsPerMicron]
set list [open [handoff_setting HANDOFF_PLACEMENT] w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getOrigin] x y
    puts $list [join [list [$inst getName] [$master getName] \
        [format %.4f [expr {double($x) / $dbu}]] [format %.4f [expr {double($y) / $dbu}]] [$inst getOrient]] \t]
}
close $list
