# Coquimbo-VCE top level: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the top's own estimate of 14,000
cells = 28000

# Static drop of 3% per rail, shared as 1% in a partition and 2% in the top
[limits]
ir_drop_pct = 2.0

# Signals up to M7, M8 and M9 for power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Ring crossings and asynchronous resets
[timing]
max_delay_ns = 0.9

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

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------- ports
[[timing.port]]
name     = "rx*"
modes    = ["func"]
input_ns = [0.0, 0.320]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

# The ready input shares the coefficient interface budget
[[timing.port]]
name      = "coef*"
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ring*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "scan*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Every other port, in every mode: 20% of the period outside
[[timing.port]]
name       = "*"
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------- throughput
# One 128-term estimate every 2,048 cycles per term group: 11 groups at 12 terms per pass
[[goal]]
figure = "bench_estimate_cycles"
max    = 22528

# ---------------------------------------------------------------- outline
# Frozen outline of 632 x 105.05 um, from the partition outline at 53% utilization
[[goal]]
figure = "die_area_um2"
min    = 66391
max    = 66392
