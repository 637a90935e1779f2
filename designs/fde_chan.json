{
  "top": "fde_chan",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_sram_512x32.sv",
    "rtl/fde_sram_512x64.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_rst_sync.sv",
    "rtl/fde_chan_link.sv",
    "rtl/fde_chan_store.sv",
    "rtl/fde_chan_resp.sv",
    "rtl/fde_chan_eq.sv",
    "rtl/fde_chan_out.sv",
    "rtl/fde_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fde_chan_tb",
    "files": ["tb/fde_chan_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=chan_workload +pressure=0",
      "+test=chan_workload,chan_extreme +pressure=2 +seed=3",
      "+test=chan_config",
      "+test=chan_table",
      "+test=chan_pilots",
      "+test=chan_malformed,chan_extreme",
      "+test=chan_frames,chan_dropped",
      "+test=chan_race,chan_saturation",
      "+test=chan_reset_pilot,chan_after,chan_reset_block,chan_after,chan_reset_packet,chan_after,chan_reset_discard,chan_after_pilot",
      "+test=chan_pilots,chan_race +pressure=0 +test_mode=1",
      "+test=chan_config,chan_frames,chan_malformed +pressure=2 +seed=5",
      "+test=chan_table,chan_race,chan_reset_block,chan_after +pressure=2 +seed=7 +latency=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fde_chan/config.mk", "sdc": ["constraints/fde_chan.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
