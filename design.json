{
  "top": "oce_top",
  "files": [
    "rtl/common/oce_config_pkg.sv",
    "rtl/common/oce_clock_gate.sv",
    "rtl/common/oce_clock_mux.sv",
    "rtl/common/oce_gf_mul.sv",
    "rtl/common/oce_gf_mul_expanded.sv",
    "rtl/common/oce_gf_multiples.sv",
    "rtl/common/oce_reset_sync.sv",
    "rtl/common/oce_skid_buffer.sv",
    "rtl/common/oce_sram_128x64.sv",
    "rtl/common/oce_sram_256x128.sv",
    "rtl/slice/oce_slice_accumulate.sv",
    "rtl/slice/oce_slice_llr_store.sv",
    "rtl/slice/oce_slice_min_sum.sv",
    "rtl/slice/oce_slice_solver.sv",
    "rtl/slice/oce_slice.sv",
    "rtl/top/oce_beat_tracker.sv",
    "rtl/top/oce_context_table.sv",
    "rtl/top/oce_crossing.sv",
    "rtl/top/oce_gf_constants.sv",
    "rtl/top/oce_llr_hub.sv",
    "rtl/top/oce_out_engine.sv",
    "rtl/top/oce_out_port.sv",
    "rtl/top/oce_packet_decoder.sv",
    "rtl/top/oce_parity_fresh.sv",
    "rtl/top/oce_port_scheduler.sv",
    "rtl/top/oce_slice_band.sv",
    "rtl/top/oce_status_queue.sv",
    "rtl/top/oce_status_store.sv",
    "rtl/top/oce_stream_arbiter.sv",
    "rtl/top/oce_top.sv"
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
      "tb/oce_tb_pkg.sv",
      "tb/oce_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=ordering"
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
