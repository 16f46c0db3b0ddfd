{
  "top": "offload_engine",
  "files": [
    "build/offload_engine_recovery/src/rtl/offload_pkg.sv",
    "build/offload_engine_recovery/src/rtl/synchronizer.sv",
    "build/offload_engine_recovery/src/rtl/reset_synchronizer.sv",
    "build/offload_engine_recovery/src/rtl/clock_gate.sv",
    "build/offload_engine_recovery/src/rtl/clock_mux.sv",
    "build/offload_engine_recovery/src/rtl/sram_256x128.sv",
    "build/offload_engine_recovery/src/rtl/sram_128x64.sv",
    "build/offload_engine_recovery/src/rtl/regfile_64x64.sv",
    "build/offload_engine_recovery/src/rtl/clock_reset.sv",
    "build/offload_engine_recovery/src/rtl/rx_parser.sv",
    "build/offload_engine_recovery/src/rtl/frame_match.sv",
    "build/offload_engine_recovery/src/rtl/frame_merge.sv",
    "build/offload_engine_recovery/src/rtl/page_allocator.sv",
    "build/offload_engine_recovery/src/rtl/rx_buffer.sv",
    "build/offload_engine_recovery/src/rtl/rx_reader.sv",
    "build/offload_engine_recovery/src/rtl/host_rx_crossing.sv",
    "build/offload_engine_recovery/src/rtl/host_rx_stream.sv",
    "build/offload_engine_recovery/src/rtl/host_tx_stream.sv",
    "build/offload_engine_recovery/src/rtl/host_tx_crossing.sv",
    "build/offload_engine_recovery/src/rtl/tx_ingest.sv",
    "build/offload_engine_recovery/src/rtl/staging_buffer.sv",
    "build/offload_engine_recovery/src/rtl/tx_fragmenter.sv",
    "build/offload_engine_recovery/src/rtl/statistics.sv",
    "build/offload_engine_recovery/src/rtl/register_ring.sv",
    "build/offload_engine_recovery/src/rtl/control_registers.sv",
    "build/offload_engine_recovery/src/rtl/control_crossing.sv",
    "build/offload_engine_recovery/src/rtl/offload_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.78125,
      "target_ns": 0.78125
    },
    {
      "port": "host_clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
      "port": "host_rst_n",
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
    "top": "offload_engine_tb",
    "files": [
      "build/offload_engine_recovery/src/tb/offload_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/offload_engine_recovery/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=latency +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=errors +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=timeout,frame_flood +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=pages,caps_both +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=backlog,recovery_reset_caps,recovery_timeout +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=credits,staging +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=registers,header_flood +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=reset_core +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=reset_host +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=reset_ring +cases=build/offload_engine_recovery/src/tests/cases/",
      "+test=reset_all +seed=3 +cases=build/offload_engine_recovery/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/offload_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
