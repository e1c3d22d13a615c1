# ============================================================================
# bad_eco_regs_lost_read_edge.sed : DROP_LOST set by a drop on the read's edge
# ============================================================================
/drop_lost\[lane\] <= 1'b1;/a\
                if (dropped_seen[lane] && drop_count[lane] == 16'hFFFF)\
                    drop_lost[lane] <= 1'b1;
