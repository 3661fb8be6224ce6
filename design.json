{
  "top": "icf",
  "files": [
    "rtl/icf_sync.v",
    "rtl/icf_reset_sync.v",
    "rtl/icf_clock_gate.v",
    "rtl/icf_sram_1p_256x48.v",
    "rtl/icf_sram_1p_512x32.v",
    "rtl/icf_sram_2p_256x32.v",
    "rtl/icf_reg_port.v",
    "rtl/icf_regs.v",
    "rtl/icf_ingress.v",
    "rtl/icf_pred_lane.v",
    "rtl/icf_predictor.v",
    "rtl/icf_prefix.v",
    "rtl/icf_diff_queue.v",
    "rtl/icf_probe.v",
    "rtl/icf_cmac.v",
    "rtl/icf_recip.v",
    "rtl/icf_rls_seq.v",
    "rtl/icf_rls.v",
    "rtl/icf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.85, "target_ns": 8.85},
    {"port": "reg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "icf_tb",
    "files": ["tb/icf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=stalls +seed=3",
      "+test=abort",
      "+test=reseed",
      "+test=clean_tone",
      "+test=subcarrier",
      "+test=windows",
      "+test=probes",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=resets +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/icf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
