# ============================================================================
# bad_eco_regs_lost_any_drop.sed : DROP_LOST set by a drop at any count
# ============================================================================
s/else if (dropped_seen\[lane\] && drop_count\[lane\] == 16'hFFFF)/else if (dropped_seen[lane])/
