# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The SDC counts port budgets from the mean clock arrival at the top's own
# registers, which exists only once the tree is built, so it is read again
# here and the flow's own repair after the tree is skipped.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
