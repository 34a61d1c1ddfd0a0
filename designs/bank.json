{
  "top": "teruelo_bank",
  "files": [
    "rtl/teruelo_bank_funnel.sv",
    "rtl/teruelo_bank_input_buffer.sv",
    "rtl/teruelo_bank_insert.sv",
    "rtl/teruelo_bank_lookup.sv",
    "rtl/teruelo_bank_predecode.sv",
    "rtl/teruelo_bank_predecode_lane.sv",
    "rtl/teruelo_bank_registers.sv",
    "rtl/teruelo_bank_way_state.sv",
    "rtl/teruelo_clock_gate.sv",
    "rtl/teruelo_ring_node.sv",
    "rtl/teruelo_sram_256x128.sv",
    "rtl/teruelo_sync.sv",
    "rtl/teruelo_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8695,
      "target_ns": 0.8695
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "teruelo_btb_tb",
    "files": [
      "rtl/teruelo_btb.sv",
      "rtl/teruelo_prefetch_accumulation.sv",
      "rtl/teruelo_prefetch_footprint_table.sv",
      "rtl/teruelo_prefetch_generator.sv",
      "rtl/teruelo_prefetch_queue.sv",
      "rtl/teruelo_prefetch_recent_table.sv",
      "rtl/teruelo_prefetcher.sv",
      "rtl/teruelo_sram_256x64.sv",
      "rtl/teruelo_sram_64x256.sv",
      "rtl/teruelo_sram_64x28.sv",
      "rtl/teruelo_top_credits.sv",
      "rtl/teruelo_top_dispatch.sv",
      "rtl/teruelo_top_fill.sv",
      "rtl/teruelo_top_gated_register.sv",
      "rtl/teruelo_top_lookup.sv",
      "rtl/teruelo_top_registers.sv",
      "rtl/teruelo_top_reset.sv",
      "rtl/teruelo_top_ring_output.sv",
      "rtl/teruelo_top_staging.sv",
      "rtl/teruelo_top_stream.sv",
      "rtl/teruelo_top_tags.sv",
      "tb/teruelo_model.sv",
      "tb/teruelo_btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=staging",
      "+test=tags",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring",
      "+test=directed",
      "+test=loop",
      "+test=replacement"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/teruelo_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank.tcl",
    "sdc": [
      "constraints/teruelo_bank_func.sdc"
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
