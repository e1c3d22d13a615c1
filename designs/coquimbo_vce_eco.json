{
  "top": "coquimbo_vce",
  "files": [
    "build/eco/source/rtl/vce_sync.v",
    "build/eco/source/rtl/vce_clock_gate.v",
    "build/eco/source/rtl/vce_clock_mux.v",
    "build/eco/source/rtl/vce_sram_128x64.v",
    "build/eco/source/rtl/vce_lane_input.v",
    "build/eco/source/rtl/vce_multiples.v",
    "build/eco/source/rtl/vce_term_gen.v",
    "build/eco/source/rtl/vce_correlate.v",
    "build/eco/source/rtl/vce_accumulate.v",
    "build/eco/source/rtl/vce_bank_ctrl.v",
    "build/eco/source/rtl/vce_lane_control.v",
    "build/eco/source/rtl/vce_lane.v",
    "build/eco/source/rtl/vce_rx_retime.v",
    "build/eco/source/rtl/vce_srt_select.v",
    "build/eco/source/rtl/vce_srt_divider.v",
    "build/eco/source/rtl/vce_read_repeater.v",
    "build/eco/source/rtl/vce_readout.v",
    "build/eco/source/rtl/vce_coef_bank.v",
    "build/eco/source/rtl/vce_stream.v",
    "build/eco/source/rtl/vce_ring_node.v",
    "build/eco/source/rtl/vce_revision.v",
    "build/eco/source/rtl/vce_regs.v",
    "build/eco/source/rtl/vce_reset.v",
    "build/eco/source/rtl/coquimbo_vce.v"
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
      "build/eco/source/tb/coquimbo_vce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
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
      "+test=drop_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/vce_model.py",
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
