# ============================================================================
# bad_regs_drop_clear.sed : a read clears DROP_COUNT to 0 over a drop
# ============================================================================
s/drop_count\[lane\] <= {15'd0, dropped_seen\[lane\]};/drop_count[lane] <= 16'd0;/
