{
  "top": "corona_sag",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/map_sram.sv",
    "rtl/history_sram.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/map_lookup.sv",
    "rtl/round_window.sv",
    "rtl/stabilizer_array.sv",
    "rtl/event_packer.sv",
    "rtl/history.sv",
    "rtl/tx_lane.sv",
    "rtl/reg_port.sv",
    "rtl/reg_block.sv",
    "rtl/corona_sag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx0_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx1_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx2_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx3_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx4_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx5_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx6_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx7_fclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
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
    "top": "corona_sag_tb",
    "files": [
      "tb/corona_sag_tb_pkg.sv",
      "tb/corona_sag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 18,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=xoff",
      "+test=resets",
      "+test=minreset",
      "+test=stopclk",
      "+test=errors",
      "+test=missing",
      "+test=tagwrap",
      "+test=disable",
      "+test=collide",
      "+test=access",
      "+test=midreset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/corona_sag_tb_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/corona_sag.func.sdc"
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
