# ============================================================================
# bad_regs_drop_wrap.sed : DROP_COUNT wraps at 0xFFFF
# ============================================================================
s/else if (dropped_seen\[lane\] && drop_count\[lane\] != 16'hFFFF)/else if (dropped_seen[lane])/
