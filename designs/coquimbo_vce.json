{
  "top": "coquimbo_vce",
  "files": [
    "rtl/vce_sync.v",
    "rtl/vce_clock_gate.v",
    "rtl/vce_clock_mux.v",
    "rtl/vce_sram_128x64.v",
    "rtl/vce_lane_input.v",
    "rtl/vce_multiples.v",
    "rtl/vce_term_gen.v",
    "rtl/vce_correlate.v",
    "rtl/vce_accumulate.v",
    "rtl/vce_bank_ctrl.v",
    "rtl/vce_lane_control.v",
    "rtl/vce_lane.v",
    "rtl/vce_rx_retime.v",
    "rtl/vce_srt_select.v",
    "rtl/vce_srt_divider.v",
    "rtl/vce_read_repeater.v",
    "rtl/vce_readout.v",
    "rtl/vce_coef_bank.v",
    "rtl/vce_stream.v",
    "rtl/vce_ring_node.v",
    "rtl/vce_revision.v",
    "rtl/vce_regs.v",
    "rtl/vce_reset.v",
    "rtl/coquimbo_vce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coquimbo_vce_tb",
    "files": [
      "tb/coquimbo_vce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=core_reset",
      "+test=single_ring",
      "+test=drop_enable",
      "+test=ring",
      "+test=windows",
      "+test=rotation",
      "+test=drop_clear",
      "+test=readout_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vce_model.py",
  "macros": [
    "fakeram7_128x64",
    "vce_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/coquimbo_vce/config.mk",
    "sdc": [
      "constraints/coquimbo_vce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
