{
  "top": "lookup_bank",
  "files": [
    "rtl/rl_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_admit.sv",
    "rtl/bank_node_decode.sv",
    "build/square/lookup_bank_eco/src/rtl/bank_match_update.sv",
    "rtl/bank_walk_level.sv",
    "rtl/bank_node_writer.sv",
    "rtl/bank_result_buffer.sv",
    "rtl/lookup_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "route_lookup_tb",
    "files": [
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
      "rtl/route_lookup.sv",
      "build/square/lookup_bank_eco/src/tb/route_lookup_tb_if.sv",
      "build/square/lookup_bank_eco/src/tb/lookup_model_pkg.sv",
      "build/square/lookup_bank_eco/src/tb/route_lookup_env_pkg.sv",
      "build/square/lookup_bank_eco/src/tb/route_lookup_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/square/lookup_bank_eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=resets +seed=4 +verilator+rand+reset+2",
      "+test=resets +seed=5 +fabric_period_ns=2.0137 +verilator+rand+reset+2",
      "+test=errors +seed=6",
      "+test=commit +seed=7",
      "+test=registers +seed=8",
      "+test=directed +seed=9 +cases=build/lookup_bank_eco/src/tests/cases",
      "+test=node_errors +seed=10",
      "+test=node_traffic +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/square/lookup_bank_eco/src/model/route_lookup_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/square/product.mk",
    "sdc": [
      "flow/square/constraints/lookup_bank_func.sdc"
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
