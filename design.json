{
  "top": "rlm_sinr",
  "files": [
    "rtl/rlm_clock_gate.sv",
    "rtl/rlm_sram_1r1w_128x64.sv",
    "rtl/rlm_sram_1rw_256x128.sv",
    "rtl/rlm_recip_rom.sv",
    "rtl/rlm_rsqrt_rom.sv",
    "rtl/rlm_exp_rom.sv",
    "rtl/rlm_log_rom.sv",
    "rtl/rlm_ingest.sv",
    "rtl/rlm_cov.sv",
    "rtl/rlm_inv_multiply.sv",
    "rtl/rlm_inv_pair.sv",
    "rtl/rlm_inv_rsqrt.sv",
    "rtl/rlm_smooth_inv.sv",
    "rtl/rlm_sinr_slice.sv",
    "rtl/rlm_sinr_engine.sv",
    "rtl/rlm_eesm_term.sv",
    "rtl/rlm_eesm_log2.sv",
    "rtl/rlm_eesm_db.sv",
    "rtl/rlm_eesm.sv",
    "rtl/rlm_output.sv",
    "rtl/rlm_sinr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rlm_sinr_tb",
    "files": [
      "tb/rlm_sinr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+case=workload +then=workload12",
      "+case=workload12 +hold=8 +twin=6000 +seed=1",
      "+case=falling +then=mixed",
      "+case=overlong +then=overlong_gap",
      "+case=bank +then=buffer_fill",
      "+case=config +then=config_behind",
      "+case=unconfigured +then=tables",
      "+case=extremes +then=occasion_pairs",
      "+case=overlong_short +then=overlong_rate",
      "+case=reset_post +before=workload +reset_after=600 +sweep_reset=100",
      "+case=reset_post +before=reset_pre +reset_after=138 +open_resource=3 +stall=60 +seed=3",
      "+case=reset_post +before=random +resets=4 +stall=25 +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rlm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/rlm_sinr_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kre",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
