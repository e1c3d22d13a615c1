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
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------- macros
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
