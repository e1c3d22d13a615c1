# Lane partition: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the partition estimate of 24,000
cells = 48000

# Static drop of 3% per rail, shared as 1% in a partition and 2% in the top
[limits]
ir_drop_pct = 1.0

# Partitions route and take power on M1 to M5
[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- outline
# Frozen outline of 137 x 85.05 um, at 53% utilization of the core less the banks
[[goal]]
figure = "die_area_um2"
min    = 11651
max    = 11652
