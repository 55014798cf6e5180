{
  "top": "fec_tile",
  "files": [
    "rtl/cells/fec_clock_gate.sv",
    "rtl/tile/fec_gf_pkg.sv",
    "rtl/tile/fec_syndrome.sv",
    "rtl/tile/fec_locate.sv",
    "rtl/tile/fec_correct.sv",
    "rtl/tile/fec_decode_lane.sv",
    "rtl/tile/fec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "rtl/cells/fec_clock_mux.sv",
      "rtl/cells/fec_sync.sv",
      "rtl/cells/fec_clamp.sv",
      "rtl/top/fec_beat_in.sv",
      "rtl/top/fec_deinterleave.sv",
      "rtl/top/fec_clamp_bank.sv",
      "rtl/top/fec_stream_out.sv",
      "rtl/top/fec_lane_counters.sv",
      "rtl/top/fec_axi_slave.sv",
      "rtl/top/fec_csr.sv",
      "rtl/top/fec_power_seq.sv",
      "rtl/top/fec_top.sv",
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_tile/config.mk",
    "sdc": [
      "constraints/fec_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
