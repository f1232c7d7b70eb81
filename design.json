{
  "top": "ibisbill_act",
  "files": [
    "rtl/act_core_pkg.sv",
    "rtl/act_engine_pkg.sv",
    "rtl/act_apb_slave.sv",
    "rtl/act_clock_gate.sv",
    "rtl/act_core.sv",
    "rtl/act_decision.sv",
    "rtl/act_dequantizer.sv",
    "rtl/act_descriptor_table.sv",
    "rtl/act_engine.sv",
    "rtl/act_engine_butterfly.sv",
    "rtl/act_engine_coefficients.sv",
    "rtl/act_engine_lane.sv",
    "rtl/act_fifo.sv",
    "rtl/act_forward_feed.sv",
    "rtl/act_input_packer.sv",
    "rtl/act_level_store.sv",
    "rtl/act_lift_forward.sv",
    "rtl/act_lift_inverse.sv",
    "rtl/act_original_store.sv",
    "rtl/act_output_levels.sv",
    "rtl/act_output_recon.sv",
    "rtl/act_quantizer.sv",
    "rtl/act_rate.sv",
    "rtl/act_recon_control.sv",
    "rtl/act_recon_store.sv",
    "rtl/act_regfile.sv",
    "rtl/act_reset_sync.sv",
    "rtl/act_scheduler.sv",
    "rtl/act_select_queue.sv",
    "rtl/act_sram_256x32.sv",
    "rtl/act_sram_256x34.sv",
    "rtl/act_sram_256x64.sv",
    "rtl/act_sse.sv",
    "rtl/act_sync2.sv",
    "rtl/ibisbill_act.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "ibisbill_act_tb",
    "files": [
      "model/act_model_pkg.sv",
      "tb/act_bench_pkg.sv",
      "tb/ibisbill_act_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=extremes",
      "+test=backpressure",
      "+test=mixed",
      "+test=settings",
      "+test=resets",
      "+test=backpressure +seed=2",
      "+test=mixed +seed=2",
      "+test=settings +seed=2",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/act_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
