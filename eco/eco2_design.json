{
  "top": "beryl_fcx",
  "files": [
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_or.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/fifo_pointers.sv",
    "build/eco2/src/rtl/chain_engine.sv",
    "build/eco2/src/rtl/client_rx.sv",
    "build/eco2/src/rtl/client_tx.sv",
    "build/eco2/src/rtl/core_clocking.sv",
    "build/eco2/src/rtl/iu_decode.sv",
    "build/eco2/src/rtl/line_rx.sv",
    "build/eco2/src/rtl/line_tx.sv",
    "build/eco2/src/rtl/pending_data.sv",
    "build/eco2/src/rtl/reg_port.sv",
    "build/eco2/src/rtl/resp_gen.sv",
    "build/eco2/src/rtl/rx_frame.sv",
    "build/eco2/src/rtl/status_recon.sv",
    "build/eco2/src/rtl/beryl_fcx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_a",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ck_b",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "fc_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "line_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beryl_fcx_tb",
    "files": [
      "build/eco2/src/tb/fcx_tb_pkg.sv",
      "build/eco2/src/tb/ref_model.sv",
      "build/eco2/src/tb/scoreboard.sv",
      "build/eco2/src/tb/far_end.sv",
      "build/eco2/src/tb/client_model.sv",
      "build/eco2/src/tb/line_model.sv",
      "build/eco2/src/tb/register_model.sv",
      "build/eco2/src/tb/beryl_fcx_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=collide",
      "+test=errors",
      "+test=latency",
      "+test=gfc16",
      "+test=stall",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gfc32.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
