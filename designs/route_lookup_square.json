{
  "top": "route_lookup",
  "files": [
    "rtl/rl_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_admit.sv",
    "rtl/bank_node_decode.sv",
    "rtl/bank_match_update.sv",
    "rtl/bank_walk_level.sv",
    "rtl/bank_node_writer.sv",
    "rtl/bank_result_buffer.sv",
    "rtl/lookup_bank.sv",
    "rtl/sram_64x64_2clk.sv",
    "rtl/clock_gate.sv",
    "rtl/search_key_buffer.sv",
    "rtl/tag_allocator.sv",
    "rtl/boundary_registers.sv",
    "rtl/range_table.sv",
    "rtl/search_pipeline.sv",
    "rtl/dispatch_buffer.sv",
    "rtl/landing_slots.sv",
    "rtl/result_arbiter.sv",
    "rtl/reorder_buffer.sv",
    "rtl/output_stage.sv",
    "rtl/load_monitor.sv",
    "rtl/search_registers.sv",
    "rtl/search_reorder.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/bus_pipeline.sv",
    "rtl/key_input_stage.sv",
    "rtl/result_output_stage.sv",
    "rtl/ahb_slave.sv",
    "rtl/fabric_crossing.sv",
    "rtl/register_decoder.sv",
    "rtl/node_write_bus.sv",
    "rtl/route_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "route_lookup_tb",
    "files": [
      "tb/route_lookup_tb_if.sv",
      "tb/lookup_model_pkg.sv",
      "tb/route_lookup_env_pkg.sv",
      "tb/route_lookup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2",
      "+test=resets +seed=5 +fabric_period_ns=2.0137 +verilator+rand+reset+2",
      "+test=errors +seed=6",
      "+test=commit +seed=7",
      "+test=registers +seed=8",
      "+test=directed +seed=9",
      "+test=node_errors +seed=10",
      "+test=node_traffic +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/route_lookup_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "lookup_bank",
    "search_reorder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/square/product.mk",
    "sdc": [
      "flow/constraints/route_lookup_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ]
}
