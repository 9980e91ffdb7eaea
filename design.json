{
  "top": "cordoba_fdb",
  "files": [
    "rtl/fdb_sram_256x256.sv",
    "rtl/fdb_sram_256x128.sv",
    "rtl/fdb_clock_gate.sv",
    "rtl/fdb_sync.sv",
    "rtl/fdb_reset_sync.sv",
    "rtl/fdb_bucket_hash.sv",
    "rtl/fdb_flow_crc.sv",
    "rtl/fdb_member_index.sv",
    "rtl/fdb_request_stage.sv",
    "rtl/fdb_key_channel.sv",
    "rtl/fdb_result_channel.sv",
    "rtl/fdb_request_pipe.sv",
    "rtl/fdb_leaf_match.sv",
    "rtl/fdb_way_select.sv",
    "rtl/fdb_group_pins.sv",
    "rtl/fdb_member_select.sv",
    "rtl/fdb_event_fifo.sv",
    "rtl/fdb_sweep.sv",
    "rtl/fdb_repair_engine.sv",
    "rtl/fdb_group_unit.sv",
    "rtl/fdb_readback_path.sv",
    "rtl/fdb_output_stage.sv",
    "rtl/cordoba_fdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "evt_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "evt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cordoba_fdb_tb",
    "files": [
      "tb/fdb_bench_if.sv",
      "tb/fdb_ref_model.sv",
      "tb/fdb_bench.sv",
      "tb/cordoba_fdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=repair",
      "+test=starve",
      "+test=core_reset",
      "+test=evt_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fdb_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cordoba_fdb_func.sdc"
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
