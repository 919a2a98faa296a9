{
  "top": "hearnet",
  "files": [
    "rtl/hn_pkg.sv",
    "rtl/hn_sram_64x64.sv",
    "rtl/hn_sram_256x64.sv",
    "rtl/hn_clock_gate.sv",
    "rtl/hn_clock_mux.sv",
    "rtl/hn_sync.sv",
    "rtl/hn_reset_sync.sv",
    "rtl/hn_capture.sv",
    "rtl/hn_mult_bank.sv",
    "rtl/hn_nlms_norm.sv",
    "rtl/hn_shadow.sv",
    "rtl/hn_decide.sv",
    "rtl/hn_stats.sv",
    "rtl/hn_swap.sv",
    "rtl/hn_regs.sv",
    "rtl/hn_ring_node.sv",
    "rtl/hearnet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line", "period_ns": 6.51, "target_ns": 6.51},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_line_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hearnet_tb",
    "files": ["tb/hearnet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=errors", "+test=swap_r1", "+test=backpressure", "+test=retrain",
                 "+test=frames12", "+test=adapt_off", "+test=ring", "+test=reset_line", "+test=reset_ring",
                 "+test=scan_mode"]
  },
  "spec": "doc/interface.rst",
  "model": "model/hearnet_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/hearnet_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
