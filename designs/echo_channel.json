{
  "top": "echo_channel",
  "files": [
    "rtl/echo_pkg.sv",
    "rtl/cancel_path.sv",
    "rtl/channel_control.sv",
    "rtl/channel_pipeline.sv",
    "rtl/channel_product.sv",
    "rtl/channel_sequencer.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/echo_channel.sv",
    "rtl/kalman_predict.sv",
    "rtl/kalman_update.sv",
    "rtl/noise_estimator.sv",
    "rtl/noise_statistics.sv",
    "rtl/reciprocal.sv",
    "rtl/ring_node.sv",
    "rtl/state_bank.sv",
    "rtl/state_sram.sv",
    "rtl/status_crossing.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "echo_tracker_tb",
    "files": [
      "rtl/echo_tracker.sv",
      "rtl/stats_channel.sv",
      "rtl/stream_stage.sv",
      "rtl/top_control.sv",
      "tb/echo_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=noise_loop",
      "+test=resets_core",
      "+test=resets_ring",
      "+test=stats",
      "+test=symbols",
      "+test=zero_ref",
      "+test=limits",
      "+test=reset_status"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/plan.rst",
  "model": "model/echo_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/echo_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
