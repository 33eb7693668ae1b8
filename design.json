{
  "top": "chimaera_ecc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.0, "target_ns": 7.0},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "chimaera_ecc_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "codeword_interval_128_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
