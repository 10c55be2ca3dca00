{
  "top": "pasubio_rx",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/mem_2clk_64x64.sv",
    "rtl/mem_1p_256x64.sv",
    "rtl/lane_search.sv",
    "rtl/rx_lane.sv",
    "rtl/lane_fifo.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_parser.sv",
    "rtl/pix_fifo.sv",
    "rtl/rx_region.sv",
    "rtl/desc_queue.sv",
    "rtl/rx_events.sv",
    "rtl/rx_regs.sv",
    "rtl/pasubio_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    },
    {
      "port": "lane_clk0",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "lane_clk1",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "lane_clk2",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "lane_clk3",
      "period_ns": 2.963,
      "target_ns": 2.963
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_pasubio_rx",
    "files": [
      "model/rx_model_pkg.sv",
      "tb/tb_link_pkg.sv",
      "tb/tb_scoreboard_pkg.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_pasubio_rx.sv"
    ],
    "inc": [],
    "defines": [
      "PASUBIO_RX_ASSERTIONS"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=wake_skew",
      "+test=lock_search",
      "+test=lock_sweep",
      "+test=sdp_rect",
      "+test=unclocked_status,lane_clock_late,regs,clear_at_reset +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resets",
      "+test=reset_random",
      "+test=overflow,sleep_lane_stopped",
      "+test=sleep_stopped",
      "+test=murphi_cases,marker_stale"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rx_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
