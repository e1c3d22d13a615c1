# ============================================================================
# bad_lane_control_accept.sed : words of a disabled lane accepted
# ============================================================================
s/assign accept = word_valid & enable;/assign accept = word_valid;/
