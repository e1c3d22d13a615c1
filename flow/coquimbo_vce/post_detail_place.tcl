# ============================================================================
# post_detail_place.tcl : setup repair on the placed database
# ============================================================================

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 13 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
