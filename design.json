{
  "top": "rseq",
  "files": [
    "rtl/rseq_pkg.sv",
    "rtl/rseq_sync.sv",
    "rtl/rseq_reset_sync.sv",
    "rtl/rseq_clock_gate.sv",
    "rtl/rseq_clock_mux.sv",
    "rtl/rseq_sram_128x64.sv",
    "rtl/rseq_sram_256x128.sv",
    "rtl/rseq_sram_256x32.sv",
    "rtl/rseq_plane_rx.sv",
    "rtl/rseq_payload_buf.sv",
    "rtl/rseq_cell_alloc.sv",
    "rtl/rseq_ctx_run.sv",
    "rtl/rseq_ctx_order.sv",
    "rtl/rseq_ctx_compare.sv",
    "rtl/rseq_release_fifo.sv",
    "rtl/rseq_ctx_engine.sv",
    "rtl/rseq_queue_mgr.sv",
    "rtl/rseq_egress.sv",
    "rtl/rseq_regfile.sv",
    "rtl/rseq_core_csr.sv",
    "rtl/rseq.sv",
    "macros/fakeram7_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rseq_tb",
    "files": [
      "tb/rseq_tb_pkg.sv",
      "tb/rseq_tb_sender.sv",
      "tb/rseq_tb_sink.sv",
      "tb/rseq_tb_apb.sv",
      "tb/rseq_tb_scoreboard.sv",
      "tb/rseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep_race",
      "+test=sweep_starve",
      "+test=lane_burst",
      "+test=loss",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=catchup",
      "+test=backpressure",
      "+test=registers",
      "+test=model_cases",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rseq_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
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
    "figure": "bench_cycles_per_cell",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
