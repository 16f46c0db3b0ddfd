{
  "top": "offload_engine",
  "files": [
    "rtl/offload_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/clock_reset.sv",
    "rtl/rx_parser.sv",
    "rtl/frame_match.sv",
    "rtl/frame_merge.sv",
    "rtl/page_allocator.sv",
    "rtl/rx_buffer.sv",
    "rtl/frame_head.sv",
    "rtl/rx_reader.sv",
    "rtl/host_rx_crossing.sv",
    "rtl/host_rx_stream.sv",
    "rtl/host_tx_stream.sv",
    "rtl/host_tx_crossing.sv",
    "rtl/tx_ingest.sv",
    "rtl/staging_buffer.sv",
    "rtl/tx_fragmenter.sv",
    "rtl/statistics.sv",
    "rtl/register_ring.sv",
    "rtl/control_registers.sv",
    "rtl/control_crossing.sv",
    "rtl/offload_engine.sv"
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
      "tb/offload_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,long_last",
      "+test=errors,short_l4,length_contradiction,zero_udp_tail",
      "+test=timeout,frame_flood",
      "+test=pages,caps_both,discard_complete",
      "+test=backlog,recovery_reset_caps,recovery_timeout",
      "+test=credits,staging,cap_zero,realigner_stall",
      "+test=registers,header_flood,flood_credits,fragment_field",
      "+test=reset_core,mixed_pairs",
      "+test=reset_host,short_last_phases",
      "+test=reset_ring,frame_pairs",
      "+test=reset_all +seed=3"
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
