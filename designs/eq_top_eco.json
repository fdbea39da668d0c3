{
  "top": "eq_top",
  "files": [
    "build/eco/src/rtl/eq_pkg.sv",
    "build/eco/src/rtl/eq_clock_gate.sv",
    "build/eco/src/rtl/eq_sync.sv",
    "build/eco/src/rtl/eq_reset_sync.sv",
    "build/eco/src/rtl/eq_tile_window.sv",
    "build/eco/src/rtl/eq_tile_tap.sv",
    "build/eco/src/rtl/eq_tile_ffe.sv",
    "build/eco/src/rtl/eq_tile_slicer.sv",
    "build/eco/src/rtl/eq_tile_gradient.sv",
    "build/eco/src/rtl/eq_tile.sv",
    "build/eco/src/rtl/eq_sample_in.sv",
    "build/eco/src/rtl/eq_gradient_sum.sv",
    "build/eco/src/rtl/eq_tap_update.sv",
    "build/eco/src/rtl/eq_tap_broadcast.sv",
    "build/eco/src/rtl/eq_output_assembly.sv",
    "build/eco/src/rtl/eq_reg_bridge.sv",
    "build/eco/src/rtl/eq_quality_monitor.sv",
    "build/eco/src/rtl/eq_reg_block.sv",
    "build/eco/src/rtl/eq_core_reset.sv",
    "build/eco/src/rtl/eq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_tb",
    "files": [
      "build/eco/src/model/eq_model.sv",
      "build/eco/src/tb/eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=reset_check",
      "+test=monitor"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/eq_model.sv",
  "macros": [
    "eq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_top_eco/settings.tcl",
    "sdc": [
      "constraints/eq_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
