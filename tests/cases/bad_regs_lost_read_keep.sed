# ============================================================================
# bad_eco_regs_lost_read_keep.sed : a read leaves DROP_LOST set
# ============================================================================
s/drop_lost\[lane\] <= 1'b0;/drop_lost[lane] <= drop_lost[lane];/
