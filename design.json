{
  "top": "agave_rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_reset_sync.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_refresh_lane.sv",
    "rtl/rce_stat_tile.sv",
    "rtl/rce_ingest.sv",
    "rtl/rce_rank_tree.sv",
    "rtl/rce_sampler.sv",
    "rtl/rce_refresh_ctl.sv",
    "rtl/rce_chain.sv",
    "rtl/rce_schedule.sv",
    "rtl/rce_axi_slave.sv",
    "rtl/rce_regs.sv",
    "rtl/agave_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_cfg", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "agave_rce_tb",
    "files": ["model/rce_model.sv", "tb/fakeram_256x64.sv", "tb/agave_rce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards +seed=2",
      "+test=queries +seed=3",
      "+test=sampling +seed=4",
      "+test=resets +seed=5",
      "+test=command_resets +seed=6",
      "+test=registers +seed=7",
      "+test=enable_parity +seed=8",
      "+test=hazards +seed=9",
      "+test=resets +seed=10",
      "+test=queries +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/agave_rce_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
