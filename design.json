{
  "top": "fde_top",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_sram_512x32.sv",
    "rtl/fde_sram_512x64.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_rst_sync.sv",
    "rtl/fde_chan_link.sv",
    "rtl/fde_chan_store.sv",
    "rtl/fde_chan_resp.sv",
    "rtl/fde_chan_eq.sv",
    "rtl/fde_chan_out.sv",
    "rtl/fde_chan.sv",
    "rtl/fde_fwd_arb.sv",
    "rtl/fde_est.sv",
    "rtl/fde_pilot_table.sv",
    "rtl/fde_cfg_dec.sv",
    "rtl/fde_fe_rpt.sv",
    "rtl/fde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "fe_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fe_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fde_top_tb",
    "files": ["tb/fde_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=config,noise_race",
      "+test=backpressure",
      "+test=malformed,short_load",
      "+test=lock,frame_sync,dropped",
      "+test=swap,pilot_invalid",
      "+test=pilots4,pilot_queue",
      "+test=det,flat",
      "+test=rst_core",
      "+test=rst_fe",
      "+test=table_race,saturation",
      "+test=malformed +rotate=1 +plays=3 +test_mode=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "fde_chan"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fde_top/config.mk", "sdc": ["constraints/fde_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
