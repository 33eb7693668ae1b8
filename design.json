{
  "top": "chimaera_ecc",
  "files": [
    "rtl/bch_gf_pkg.sv",
    "rtl/ldpc_base_pkg.sv",
    "rtl/bch_bm.sv",
    "rtl/bch_chien.sv",
    "rtl/bch_gf_multiplier.sv",
    "rtl/bch_syndrome.sv",
    "rtl/bf_array.sv",
    "rtl/chimaera_ecc.sv",
    "rtl/circulant_rotator.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/decode_ctrl.sv",
    "rtl/egress.sv",
    "rtl/hd_pair.sv",
    "rtl/ingress.sv",
    "rtl/load_syndrome.sv",
    "rtl/mbist.sv",
    "rtl/mbist_pair.sv",
    "rtl/part_select.sv",
    "rtl/pin_pair.sv",
    "rtl/reg_file.sv",
    "rtl/reg_if.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_clock.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.0,
      "target_ns": 7.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chimaera_ecc_tb",
    "files": [
      "tb/chimaera_ecc_tb_pkg.sv",
      "tb/chimaera_ecc_port_checker.sv",
      "tb/chimaera_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=bch",
      "+test=dr1",
      "+test=dr5",
      "+test=dr6",
      "+test=frame",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=mbist",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "codeword_interval_128_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
