{
  "top": "larvikite_sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_sram_64x256.sv",
    "rtl/sre_bist.sv",
    "rtl/sre_reorder.sv",
    "rtl/sre_staging.sv",
    "rtl/sre_fp32_add.sv",
    "rtl/sre_merge.sv",
    "rtl/sre_merge_add.sv",
    "rtl/sre_out_pack.sv",
    "rtl/sre_ingress.sv",
    "rtl/sre_window.sv",
    "rtl/sre_credit.sv",
    "rtl/sre_lane_csr.sv",
    "rtl/sre_lane.sv",
    "rtl/sre_nbr_stage.sv",
    "rtl/sre_loc_stage.sv",
    "rtl/sre_egress.sv",
    "rtl/sre_regport.sv",
    "rtl/sre_csr.sv",
    "rtl/sre_power_ctrl.sv",
    "rtl/larvikite_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "larvikite_sre_tb",
    "files": [
      "tb/sre_ref_pkg.sv",
      "tb/sre_tb_pkg.sv",
      "tb/larvikite_sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_lanes",
      "+test=idle",
      "+test=errors +seed=7",
      "+test=streams +seed=5",
      "+test=hop_error",
      "+test=power +seed=7",
      "+test=resets +seed=11",
      "+test=regport_bist +seed=2",
      "+test=crossbar +seed=13",
      "+test=crossbar +seed=29",
      "+test=control +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/sre_ref_pkg.sv",
  "macros": [
    "sre_lane",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/larvikite_sre.sdc"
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
