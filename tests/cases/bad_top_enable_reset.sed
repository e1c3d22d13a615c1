# ============================================================================
# bad_top_enable_reset.sed : lane 0 enabled at the partition during reset
# ============================================================================
s/cfg_enable <= 4'd0;/cfg_enable <= 4'd1;/
