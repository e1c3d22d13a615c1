# ============================================================================
# check_floorplan_spare_clock.tcl : placed lane copy with a clocked spare flop
# ============================================================================

# The CLK of the lowest-numbered spare flop moves from its group's tie net to
# the partition clock, so that flop is no longer tied off and check_floorplan
# must fail on it as on any flop off the chains.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set flops [lsort [lmap inst [$block getInsts] {
    if {![regexp {^spare_\d+_sdff_\d+$} [$inst getName]]} continue
    $inst getName
}]]
if {![llength $flops]} {
    error "check_floorplan_spare_clock: no spare flop in $::env(CASE_ODB)"
}
set flop  [$block findInst [lindex $flops 0]]
set clock [[$block findBTerm clk] getNet]

# The tie net is dont_touch, which odb refuses to disconnect
set pin [$flop findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $clock

write_db $::env(CASE_OUT)
puts "check_floorplan_spare_clock: CLK of [$flop getName] on [$clock getName]"
