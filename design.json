{
  "top": "lss_scheduler",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_64x256.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x64.v",
    "rtl/wavefront_engine.v",
    "rtl/intake.v",
    "rtl/window.v",
    "rtl/scoreboard.v",
    "rtl/patch_table.v",
    "rtl/patch_map.v",
    "rtl/dispatch.v",
    "rtl/occupancy_ring.v",
    "rtl/commit_unit.v",
    "rtl/issue_port.v",
    "rtl/config_regs.v",
    "rtl/lss_scheduler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lss_tb",
    "files": [
      "tb/macros/fakeram7_64x256.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/ICGx1_ASAP7_75t_R.v",
      "model/lss_model.sv",
      "tb/lss_tb.sv"
    ],
    "inc": [],
    "defines": {
      "LSS_DUT": "lss_scheduler",
      "LSS_ENGINES": "4"
    },
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=sides",
      "+test=slots",
      "+test=commit_tick",
      "+test=unroutable",
      "+test=moves",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=reset_random",
      "+test=backpressure",
      "+test=floods"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lss_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/clocks_800.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_op",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
