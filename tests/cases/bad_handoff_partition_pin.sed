# ============================================================================
# bad_handoff_partition_pin.sed : block SDC holding a partition pin again
# ============================================================================
$a\
set_case_analysis 0 [get_pins {u_lane0/rd_data[0]}]
