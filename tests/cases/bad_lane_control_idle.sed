# ============================================================================
# bad_lane_control_idle.sed : column 9 stays clocked in the last group
# ============================================================================
s/assign column_live\[k\] = accept & ~idle;/assign column_live[k] = accept \& ~(idle \&\& k != 9);/
