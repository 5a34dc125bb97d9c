{
  "top": "fft_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/fft_lane.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_sequencer.sv",
    "rtl/fft_xbar.sv",
    "rtl/fft_exch_tx.sv",
    "rtl/fft_exch_rx.sv",
    "rtl/fft_stream_in.sv",
    "rtl/fft_stream_out.sv",
    "rtl/fft_regs.sv",
    "rtl/fft_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fft_engine_tb",
    "files": [
      "tb/axil_master.sv",
      "tb/router_model.sv",
      "tb/fft_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=inverse",
      "+test=mixed",
      "+test=saturation",
      "+test=line",
      "+test=stalls",
      "+test=partners",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=regs",
      "+test=idle_partial",
      "+test=stretched"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fft_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
