{
  "top": "llx_port",
  "files": ["rtl/llx_pkg.sv", "rtl/llx_port.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_link", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_link_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "llx_port_tb",
    "files": ["tb/llx_port_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/llx_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/llx_port.func.sdc"]},
  "goal": {"figure": "bench_tx_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
