# ============================================================================
# abstract.tcl : partition LEF
# ============================================================================

# The timing views are written by the hand-off model sessions, one corner a
# session (flow/vce_lane.mk, vce_lane-abstract-run).
set results $::env(LANE_RESULTS)
set source  $::env(LANE_SOURCE)
set views   $::env(LANE_VIEWS)
file mkdir $views

read_db $results/$source.odb
write_abstract_lef -bloat_occupied_layers $views/vce_lane.lef
