{
  "top": "bf_partition",
  "files": [
    "rtl/bf_clock_mux.sv",
    "rtl/bf_reset_sync.sv",
    "rtl/bf_sync.sv",
    "rtl/bf_product_sequencer.sv",
    "rtl/bf_ramp.sv",
    "rtl/bf_cmac.sv",
    "rtl/bf_round.sv",
    "rtl/bf_async_fifo.sv",
    "rtl/bf_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "dfe_clk",
      "period_ns": 4.06901,
      "target_ns": 4.06901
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
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_top_tb",
    "files": [
      "rtl/bf_clock_gate.sv",
      "rtl/bf_stream_in.sv",
      "rtl/bf_cfg_decoder.sv",
      "rtl/bf_schedule.sv",
      "rtl/bf_symbol_timer.sv",
      "rtl/bf_broadcast.sv",
      "rtl/bf_sram_256x64.sv",
      "rtl/bf_weight_store.sv",
      "rtl/bf_status.sv",
      "rtl/bf_top.sv",
      "tb/bf_model_pkg.sv",
      "tb/bf_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=ramp+loadload",
      "+test=pattern",
      "+test=loadwrite+cfgheld",
      "+test=slot",
      "+test=overflow",
      "+test=restart+twostops+chainstops",
      "+test=cfgload",
      "+test=status",
      "+test=saturation+shortidle",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+6",
      "+test=review2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bf_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bf_partition_func.sdc"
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
