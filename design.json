{
  "top": "eru",
  "files": [
    "rtl/eru_pkg.sv",
    "rtl/eru_sync.sv",
    "rtl/eru_clock_gate.sv",
    "rtl/eru_clock_mux.sv",
    "rtl/eru_sram_256x64.sv",
    "rtl/eru_sram_256x34.sv",
    "rtl/eru_sram_256x32.sv",
    "rtl/eru_passthru.sv",
    "rtl/eru_reset.sv",
    "rtl/eru_test.sv",
    "rtl/eru_regs_apb.sv",
    "rtl/eru_regs_core.sv",
    "rtl/eru_regs.sv",
    "rtl/eru_intake.sv",
    "rtl/eru_tracker.sv",
    "rtl/eru_ctx.sv",
    "rtl/eru_sweep.sv",
    "rtl/eru_chain.sv",
    "rtl/eru_flush.sv",
    "rtl/eru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eru_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_L.sv",
      "models/INVx1_ASAP7_75t_L.sv",
      "models/AO22x2_ASAP7_75t_L.sv",
      "tb/eru_model.sv",
      "tb/eru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=normal",
      "+test=races",
      "+test=late_ack",
      "+test=stall",
      "+test=sweeper",
      "+test=retry",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=secded",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/eru_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/eru_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
