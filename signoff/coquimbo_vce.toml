# ============================================================================
# coquimbo_vce.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/coquimbo_vce.limits.toml"
design  = "designs/coquimbo_vce.json"

[files]
synth = "build/flow/coquimbo_vce/results/asap7/coquimbo_vce/base/1_2_yosys.v"
odb   = "build/flow/coquimbo_vce/results/asap7/coquimbo_vce/base/6_final.odb"
gds   = "build/flow/coquimbo_vce/results/asap7/coquimbo_vce/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/coquimbo_vce.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/coquimbo_vce.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "vce_lane"
lef  = "build/flow/vce_lane/views/vce_lane.lef"
gds  = "build/flow/vce_lane/results/asap7/vce_lane/base/6_final.gds"
lib  = { slow = "build/flow/vce_lane/views/vce_lane_slow.lib", typical = "build/flow/vce_lane/views/vce_lane_typical.lib", fast = "build/flow/vce_lane/views/vce_lane_fast.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, taken through two-flop synchronizers"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"
