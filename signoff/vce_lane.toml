# ============================================================================
# vce_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/vce_lane.limits.toml"
design  = "designs/vce_lane.json"

[vars]
lane_results = "build/flow/vce_lane/results/asap7/vce_lane/base"
lane_final   = "build/flow/vce_lane/results/asap7/vce_lane/eco"

[files]
synth = "$lane_results/1_2_yosys.v"
odb   = "$lane_final/6_final.odb"
gds   = "$lane_final/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/vce_lane.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/vce_lane.sdc"]
vars = { SDC_MODE = "shift" }

# ---------------------------------------------------------------- port budgets
# Half of the period outside for every functional port, from the mean clock
# arrival at the port registers, so that one budget holds in all four placements
# Partition port budgets by group, as in the budget sheet. The SDC's -min
# must be at most the first figure and its -max at least the second.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_ns   = [0.0, 0.370]
output_ns  = [0.0, 0.380]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_ns   = [0.0, 4.880]
output_ns  = [0.0, 4.920]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "rx*"
modes      = ["func"]
input_ns   = [-0.025, 0.370]

[[timing.port]]
name       = "rx*"
modes      = ["shift"]
input_ns   = [-0.025, 4.880]

[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_ns   = [-0.040, 0.465]

[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_ns   = [-0.040, 5.925]

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_ns  = [0.0, 5.220]

[[timing.port]]
name       = "rst_n"
modes      = ["func"]
input_ns   = [-0.005, 0.460]

[[timing.port]]
name       = "rst_n"
modes      = ["shift"]
input_ns   = [-0.005, 5.010]

[[timing.port]]
name       = "cfg_enable"
modes      = ["func"]
input_ns   = [-0.005, 0.460]

[[timing.port]]
name       = "cfg_enable"
modes      = ["shift"]
input_ns   = [-0.005, 5.010]

[[timing.port]]
name       = "rd_req"
modes      = ["func"]
input_ns   = [-0.005, 0.460]

[[timing.port]]
name       = "rd_req"
modes      = ["shift"]
input_ns   = [-0.005, 5.010]

[[timing.port]]
name       = "rd_addr*"
modes      = ["func"]
input_ns   = [-0.005, 0.460]

[[timing.port]]
name       = "rd_addr*"
modes      = ["shift"]
input_ns   = [-0.005, 5.010]

[[timing.port]]
name       = "est_release"
modes      = ["func"]
input_ns   = [-0.005, 0.460]

[[timing.port]]
name       = "est_release"
modes      = ["shift"]
input_ns   = [-0.005, 5.010]

[[timing.port]]
name       = "rd_valid"
modes      = ["func"]
output_ns  = [-0.030, 0.380]

[[timing.port]]
name       = "rd_valid"
modes      = ["shift"]
output_ns  = [-0.030, 4.920]

[[timing.port]]
name       = "rd_data*"
modes      = ["func"]
output_ns  = [-0.030, 0.380]

[[timing.port]]
name       = "rd_data*"
modes      = ["shift"]
output_ns  = [-0.030, 4.920]

[[timing.port]]
name       = "est_done"
modes      = ["func"]
output_ns  = [-0.030, 0.380]

[[timing.port]]
name       = "est_done"
modes      = ["shift"]
output_ns  = [-0.030, 4.920]

[[timing.port]]
name       = "est_dropped"
modes      = ["func"]
output_ns  = [-0.030, 0.380]

[[timing.port]]
name       = "est_dropped"
modes      = ["shift"]
output_ns  = [-0.030, 4.920]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["rd_data[0]", "rd_data[1]", "rd_data[2]", "rd_data[22]", "rd_data[23]"]
reason = "every term squares to 1 mod 8 and a word adds 16 of them, so the energy is a multiple of 8 below 2^22 and its zero-extended field keeps these bits at 0"

# ---------------------------------------------------------------- power
# Each bank is taken at 1.5 mW, its power at full activity, on top of the
# workload's cell power, so that the static drop covers a bank read or
# written in every cycle.
[power]
macro_mw.fakeram7_128x64 = 1.5
