# ============================================================================
# bad_targets_wide_channel.tcl : top database with a widened west channel
# ============================================================================

# u_lane0 moves 7 um east, so the channel between the west die edge and the
# partition opens to about 13 um and targets.tcl must fail on it.
read_db $::env(CASE_ODB)

set lane  [[ord::get_db_block] findInst u_lane0]
set shift [expr {7 * [[ord::get_db_block] getDefUnits]}]
set status [$lane getPlacementStatus]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + $shift}] $y
$lane setPlacementStatus $status

write_db $::env(CASE_OUT)
