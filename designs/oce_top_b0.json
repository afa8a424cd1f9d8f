{
  "top": "oce_top",
  "files": [
    "build/b0/rtl/common/oce_config_pkg.sv",
    "build/b0/rtl/common/oce_clock_gate.sv",
    "build/b0/rtl/common/oce_clock_mux.sv",
    "build/b0/rtl/common/oce_gf_mul.sv",
    "build/b0/rtl/common/oce_gf_mul_expanded.sv",
    "build/b0/rtl/common/oce_gf_multiples.sv",
    "build/b0/rtl/common/oce_reset_sync.sv",
    "build/b0/rtl/common/oce_skid_buffer.sv",
    "build/b0/rtl/common/oce_sram_128x64.sv",
    "build/b0/rtl/common/oce_sram_256x128.sv",
    "build/b0/rtl/slice/oce_slice_accumulate.sv",
    "build/b0/rtl/slice/oce_slice_llr_store.sv",
    "build/b0/rtl/slice/oce_slice_min_sum.sv",
    "build/b0/rtl/slice/oce_slice_solver.sv",
    "build/b0/rtl/slice/oce_slice.sv",
    "build/b0/rtl/top/oce_beat_tracker.sv",
    "build/b0/rtl/top/oce_context_table.sv",
    "build/b0/rtl/top/oce_crossing.sv",
    "build/b0/rtl/top/oce_gf_constants.sv",
    "build/b0/rtl/top/oce_llr_hub.sv",
    "build/b0/rtl/top/oce_out_engine.sv",
    "build/b0/rtl/top/oce_out_port.sv",
    "build/b0/rtl/top/oce_packet_decoder.sv",
    "build/b0/rtl/top/oce_parity_fresh.sv",
    "build/b0/rtl/top/oce_port_scheduler.sv",
    "build/b0/rtl/top/oce_slice_band.sv",
    "build/b0/rtl/top/oce_status_queue.sv",
    "build/b0/rtl/top/oce_status_store.sv",
    "build/b0/rtl/top/oce_stream_arbiter.sv",
    "build/b0/rtl/top/oce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oce_tb",
    "files": [
      "build/b0/tb/oce_tb_pkg.sv",
      "build/b0/tb/oce_tb.sv"
    ],
    "inc": [
      "build/b0/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=solve",
      "+test=soft",
      "+test=review",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=commands",
      "+test=second",
      "+test=model_cases",
      "+test=arbitration +then=ordering"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "oce_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oce_top/config.mk",
    "sdc": [
      "constraints/oce_top_func.sdc"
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
