# ============================================================================
# coquimbo_vce_eco.toml : sign-off of the release 2.1 metal-only top
# ============================================================================

include = "signoff/coquimbo_vce.limits.toml"
design  = "designs/coquimbo_vce_eco.json"
name    = "coquimbo_vce_eco"

[vars]
lane_views = "build/flow/vce_lane/views"
eco_work   = "build/eco"
eco_synth  = "build/eco/synth"

[files]
synth = "$eco_synth/results/asap7/coquimbo_vce/base/1_2_yosys.v"
odb   = "$eco_work/flow/results/asap7/coquimbo_vce/metal_1/6_final.odb"
gds   = "$eco_work/flow/results/asap7/coquimbo_vce/metal_1/6_final.gds"

# ---------------------------------------------------------------- frozen
# The start is the release 2.0 top as make builds it. Every cell, fill
# included, keeps its master and place, and M8 and M9 carry only supply.
[frozen]
start  = "build/flow/coquimbo_vce/results/asap7/coquimbo_vce/eco/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# ---------------------------------------------------------------- goals
# No cell changes in a metal-only release. The stage rewires 71 nets (31
# spare outputs, the spares' inputs, their group ties, the chain links, the
# clock leaves and the revision bit), and trial R37 rerouted those alone;
# the bound leaves as many again for neighbours that the router's pass may
# move (runs/r34_r37_metal_eco_trials.rst).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 140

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
lef  = "$lane_views/vce_lane.lef"
gds  = "build/flow/vce_lane/results/asap7/vce_lane/eco/6_final.gds"
lib  = { slow = "$lane_views/vce_lane_slow.lib", typical = "$lane_views/vce_lane_typical.lib", fast = "$lane_views/vce_lane_fast.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, taken through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_request", "u_regs.ring_acknowledge", "u_reset.core_running"]
reason = "four-phase handshake between the ring node and the registers, and the core reset state"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_write", "u_ring_node.core_address", "u_ring_node.held_data"]
reason = "request fields held by the ring node while the synchronized request is high; synthesis merges the write data into the node's data holding register; the address and write bit also reach the 64 DROP_COUNT inputs through the clear on read, which only a performed access enables, under the same 900 ps bound as the read data"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ring_error", "u_regs.ring_read_data"]
reason = "response fields held by the registers while the synchronized acknowledge is high"

# The partition ties these readout bits to 0 (the energy is a multiple of 8),
# so its timing view gives them no arc and they read as unclocked here.
[[crossing]]
scheme = "static"
from   = ["u_lane*.rd_data[0]", "u_lane*.rd_data[1]", "u_lane*.rd_data[2]"]
reason = "constant 0 from each partition, the low bits of the zero-extended energy field"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ---------------------------------------------------------------- power
# Each bank is taken at 1.5 mW, its power at full activity, on top of the
# workload's cell power, so that the static drop covers a bank read or
# written in every cycle.
[power]
macro_mw.fakeram7_128x64 = 1.5
