{
  "top": "ssc_chan",
  "files": [
    "build/eco/source/rtl/lib/clock_gate.sv",
    "build/eco/source/rtl/lib/sram_sp_512x64.sv",
    "build/eco/source/rtl/chan/*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.8125, "target_ns": 7.8125}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ssc_chan_tb",
    "files": ["build/eco/source/tb/ssc_chan_tb.sv"],
    "inc": [],
    "data": ["build/eco/source/tests/cases"],
    "plusargs": ["+test=workload", "+test=epochs", "+test=degrees", "+test=taps", "+test=rates", "+test=enable", "+test=resets", "+test=random", "+test=xstart"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/chan_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/ssc_chan_func.sdc"]
  },
  "goal": {"figure": "bench_dump_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
