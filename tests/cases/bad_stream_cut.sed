# ============================================================================
# bad_stream_cut.sed : stream queue takes words of a cut set
# ============================================================================
s/assign accept    = push_valid & enable & (~dropping | push_first);/assign accept    = push_valid \& enable;/
