{
  "top": "lokrum_ssc",
  "files": [
    "rtl/lib/*.sv",
    "rtl/chan/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lokrum_ssc_tb",
    "files": ["tb/lokrum_ssc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=backpressure", "+test=apb", "+test=core_reset", "+test=apb_reset", "+test=both_resets", "+test=enable_sweep", "+test=reenable", "+test=presetn_sweep", "+test=count_sweep", "+test=reset_alone", "+test=mode_ends"]
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "ssc_chan"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/lokrum_ssc_func.sdc"]
  },
  "goal": {"figure": "bench_sample_rate_ksps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
