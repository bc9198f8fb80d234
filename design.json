{
  "top": "ldg_chip",
  "files": [
    "rtl/ldg_pkg.sv",
    "rtl/ldg_coef_pkg.sv",
    "rtl/ldg_sync.sv",
    "rtl/ldg_reset_stage.sv",
    "rtl/ldg_icg.sv",
    "rtl/ldg_clkmux.sv",
    "rtl/ldg_sram_256x64.sv",
    "rtl/ldg_sram_64x64.sv",
    "rtl/ldg_sram_256x32.sv",
    "rtl/ldg_sram_256x48.sv",
    "rtl/ldg_mem_arb.sv",
    "rtl/ldg_clkrst.sv",
    "rtl/ldg_run_ctrl.sv",
    "rtl/ldg_ring.sv",
    "rtl/ldg_mbist.sv",
    "rtl/ldg_tone.sv",
    "rtl/ldg_hb_seq.sv",
    "rtl/ldg_hb_lane.sv",
    "rtl/ldg_cic.sv",
    "rtl/ldg_shaper.sv",
    "rtl/ldg_dac_out.sv",
    "rtl/ldg_tdm_rx.sv",
    "rtl/ldg_corr.sv",
    "rtl/ldg_lms.sv",
    "rtl/ldg_core.sv",
    "rtl/ldg_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "tdm_bclk", "period_ns": 40.69, "target_ns": 40.69},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ldg_tb",
    "files": ["tb/ldg_fault_pkg.sv", "tb/ldg_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=memrw",
      "+test=collide",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=bist",
      "+test=overload",
      "+test=adapt_delay",
      "+test=adapt_ppm",
      "+test=restart",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldg_chain.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_code_cycles", "claimed": 5},
  "lineage": {"kind": "own", "documents": []}
}
