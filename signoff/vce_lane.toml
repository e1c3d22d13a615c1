# ============================================================================
# vce_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/vce_lane.limits.toml"
design  = "designs/vce_lane.json"

[files]
synth = "build/flow/vce_lane/results/asap7/vce_lane/base/1_2_yosys.v"
odb   = "build/flow/vce_lane/results/asap7/vce_lane/base/6_final.odb"
gds   = "build/flow/vce_lane/results/asap7/vce_lane/base/6_final.gds"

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
