{
  "top": "mfib",
  "files": [
    "rtl/mfib_clock_gate.sv",
    "rtl/mfib_sram.sv",
    "rtl/mfib_secded_encode.sv",
    "rtl/mfib_secded_decode.sv",
    "rtl/mfib_way.sv",
    "rtl/mfib_select.sv",
    "rtl/mfib_shard_queue.sv",
    "rtl/mfib_shard_hash.sv",
    "rtl/mfib_shard_access.sv",
    "rtl/mfib_shard.sv",
    "rtl/mfib_sync.sv",
    "rtl/mfib_reset_stage.sv",
    "rtl/mfib_reset.sv",
    "rtl/mfib_tag_partial.sv",
    "rtl/mfib_port.sv",
    "rtl/mfib_hash.sv",
    "rtl/mfib_config.sv",
    "rtl/mfib_request_xbar.sv",
    "rtl/mfib_result_store.sv",
    "rtl/mfib_rob.sv",
    "rtl/mfib.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mfib_tb",
    "files": [
      "tb/mfib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot_shard",
      "+test=config",
      "+test=errors",
      "+test=codeword",
      "+test=backpressure",
      "+test=reset_mid",
      "+test=ordering",
      "+test=reseed,reseed_waiting",
      "+test=same_bucket",
      "+test=seed_in_flight",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mfib_model.py",
  "macros": [
    "fakeram_256x128",
    "mfib_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfib/config.mk",
    "sdc": [
      "constraints/mfib.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
