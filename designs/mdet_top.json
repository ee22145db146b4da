{
  "top": "mdet_top",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/port_slice.sv",
    "rtl/ring_node.sv",
    "rtl/split_multiplier.sv",
    "rtl/gram_store.sv",
    "rtl/diag_recip.sv",
    "rtl/re_buffer.sv",
    "rtl/series_ctrl.sv",
    "rtl/mac_column.sv",
    "rtl/cmac_array.sv",
    "rtl/term_accum.sv",
    "rtl/group_correction.sv",
    "rtl/det_output.sv",
    "rtl/mdet_part.sv",
    "rtl/stream_slice.sv",
    "rtl/pin_slice.sv",
    "rtl/capture_slice.sv",
    "rtl/output_slice.sv",
    "rtl/ingress_spine.sv",
    "rtl/egress_spine.sv",
    "rtl/mdet_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "mdet_top_tb",
    "files": [
      "tb/mdet_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partial_band",
      "+test=core_reset",
      "+test=drops",
      "+test=ring_reset",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=ring",
      "+test=enable",
      "+test=bursts",
      "+test=slot_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "mdet_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdet_top/setup.tcl",
    "sdc": [
      "constraints/mdet_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
