{
  "top": "bfsync_lane",
  "files": [
    "rtl/bfsync_pkg.sv",
    "rtl/bfsync_sync.sv",
    "rtl/bfsync_clock_gate.sv",
    "rtl/bfsync_sram_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_eb.sv",
    "rtl/lane_quant.sv",
    "rtl/lane_delay.sv",
    "rtl/lane_corr.sv",
    "rtl/lane_track.sv",
    "rtl/lane_regs.sv",
    "rtl/bfsync_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfsync_lane_tb",
    "files": [
      "model/bfsync_model.sv",
      "model/bfsync_lane_model.sv",
      "tb/lane/bfsync_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=numerology",
      "+test=config",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=realign",
      "+test=registers",
      "+test=holdoff",
      "+test=long_prefix",
      "+test=threshold",
      "+test=correction"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfsync_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bfsync_lane.tcl",
    "sdc": [
      "constraints/bfsync_lane_func.sdc",
      "constraints/bfsync_lane_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
