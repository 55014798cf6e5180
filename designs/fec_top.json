{
  "top": "fec_top",
  "files": [
    "rtl/cells/fec_clock_gate.sv",
    "rtl/cells/fec_clock_mux.sv",
    "rtl/cells/fec_sync.sv",
    "rtl/cells/fec_clamp.sv",
    "rtl/tile/fec_gf_pkg.sv",
    "rtl/tile/fec_syndrome.sv",
    "rtl/tile/fec_locate.sv",
    "rtl/tile/fec_correct.sv",
    "rtl/tile/fec_decode_lane.sv",
    "rtl/tile/fec_tile.sv",
    "rtl/top/fec_beat_in.sv",
    "rtl/top/fec_deinterleave.sv",
    "rtl/top/fec_clamp_bank.sv",
    "rtl/top/fec_stream_out.sv",
    "rtl/top/fec_lane_counters.sv",
    "rtl/top/fec_axi_slave.sv",
    "rtl/top/fec_csr.sv",
    "rtl/top/fec_power_seq.sv",
    "rtl/top/fec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "axi_clk", "period_ns": 1.777778, "target_ns": 1.777778},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fec_top_tb",
    "files": ["tb/fec_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=workload",
      "+test=errors",
      "+test=mismatch",
      "+test=csr",
      "+test=saturate",
      "+test=power",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": ["fec_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/fec_top/config.mk", "sdc": ["constraints/fec_top/func.sdc"]},
  "goal": {"figure": "bench_stream_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
