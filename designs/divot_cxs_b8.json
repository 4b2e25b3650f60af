{
  "top": "divot_cxs",
  "files": [
    "rtl/cxs_pkg.sv",
    "rtl/cxs_clock_gate.sv",
    "rtl/cxs_sync.sv",
    "rtl/cxs_reset_sync.sv",
    "rtl/cxs_ram_desc.sv",
    "rtl/cxs_ram_wait.sv",
    "rtl/cxs_regfile.sv",
    "rtl/cxs_intake.sv",
    "rtl/cxs_scoreboard_queue.sv",
    "rtl/cxs_scoreboard_update.sv",
    "rtl/cxs_scoreboard.sv",
    "rtl/cxs_bank_slots.sv",
    "rtl/cxs_bank_free.sv",
    "rtl/cxs_bank.sv",
    "rtl/cxs_crossbar.sv",
    "rtl/cxs_egress_lane.sv",
    "rtl/cxs_egress.sv",
    "rtl/cxs_ring_reset_state.sv",
    "rtl/cxs_ring_node.sv",
    "rtl/cxs_registers.sv",
    "rtl/divot_cxs.sv"
  ],
  "inc": [],
  "defines": {
    "CXS_BANKS": "8"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "divot_cxs_tb",
    "files": [
      "tb/divot_cxs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=b8/workload",
      "+test=b8/latency",
      "+test=b8/reuse",
      "+test=b8/capacity",
      "+test=b8/collide",
      "+test=b8/backpressure",
      "+test=b8/reset",
      "+test=b8/ring",
      "+test=b8/errors",
      "+test=b8/random1",
      "+test=b8/random2",
      "+test=b8/random3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cxs_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_releases_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
