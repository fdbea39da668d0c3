{
  "top": "eq_tile",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_tile_window.sv",
    "rtl/eq_tile_tap.sv",
    "rtl/eq_tile_ffe.sv",
    "rtl/eq_tile_slicer.sv",
    "rtl/eq_tile_gradient.sv",
    "rtl/eq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eq_tb",
    "files": [
      "rtl/eq_sample_in.sv",
      "rtl/eq_gradient_sum.sv",
      "rtl/eq_tap_update.sv",
      "rtl/eq_tap_broadcast.sv",
      "rtl/eq_output_assembly.sv",
      "rtl/eq_reg_bridge.sv",
      "rtl/eq_reg_block.sv",
      "rtl/eq_core_reset.sv",
      "rtl/eq_top.sv",
      "model/eq_model.sv",
      "tb/eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile[0]",
    "plusargs": [
      "+test=workload",
      "+test=virus_mixed",
      "+test=traffic",
      "+test=converge",
      "+test=loop",
      "+test=registers",
      "+test=adapt_limits",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=traffic +seed=2",
      "+test=reset_check"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_tile/settings.tcl",
    "sdc": [
      "constraints/eq_tile/func.sdc"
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
