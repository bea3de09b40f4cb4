{
  "top": "bfsync",
  "files": [
    "rtl/bfsync_pkg.sv",
    "rtl/bfsync_sync.sv",
    "rtl/bfsync_clock_gate.sv",
    "rtl/bfsync_sram_256x64.sv",
    "rtl/bfsync_sram_256x256.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_eb.sv",
    "rtl/lane_quant.sv",
    "rtl/lane_delay.sv",
    "rtl/lane_corr.sv",
    "rtl/lane_track.sv",
    "rtl/lane_regs.sv",
    "rtl/bfsync_lane.sv",
    "rtl/deskew.sv",
    "rtl/winbuf.sv",
    "rtl/sched.sv",
    "rtl/ring_node.sv",
    "rtl/regs.sv",
    "rtl/bfsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "rx_clk1",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "rx_clk2",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "rx_clk3",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "ring_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfsync_tb",
    "files": [
      "model/bfsync_model.sv",
      "tb/bfsync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=numerology",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=ring_reset +free_edges",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=credit_gap",
      "+test=octets",
      "+test=realign",
      "+test=config",
      "+test=lanes",
      "+test=pick_gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfsync_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "bfsync_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bfsync.tcl",
    "sdc": [
      "constraints/bfsync_func.sdc",
      "constraints/bfsync_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
