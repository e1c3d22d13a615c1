# ============================================================================
# bad_lane_control_enable.sed : full columns take words of a disabled lane
# ============================================================================
s/assign column_live\[k\] = accept;/assign column_live[k] = word_valid;/
