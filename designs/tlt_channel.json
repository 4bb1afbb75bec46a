{
  "top": "tlt_channel",
  "files": [
    "rtl/tlt_clock_gate.sv",
    "rtl/tlt_gold_code.sv",
    "rtl/tlt_channel.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.14, "target_ns": 7.14}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tlt_channel_tb",
    "files": ["tb/tlt_bench_pkg.sv", "tb/tlt_channel_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_track", "tests/cases/tile_wrap"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=track_id7", "+test=wrap", "+test=wrap_id13", "+test=swing", "+test=resets",
                 "+test=stopped_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tlt_model",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tlt_channel.cfg.tcl",
    "sdc": ["constraints/tlt_channel.func.sdc"]
  },
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
