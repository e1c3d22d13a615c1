# ============================================================================
# bad_read_latency_limit.sed : read latency limit below the planned path
# ============================================================================
s/localparam int LIMIT = 7;/localparam int LIMIT = 4;/
