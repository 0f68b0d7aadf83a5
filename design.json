{
  "top": "mapcache",
  "files": [
    "rtl/mc_sram_256x32.sv",
    "rtl/mc_sram_512x32.sv",
    "rtl/mc_clock_gate.sv",
    "rtl/mc_sync_reset.sv",
    "rtl/mc_reset.sv",
    "rtl/mc_passthru.sv",
    "rtl/mc_regs.sv",
    "rtl/mc_victim.sv",
    "rtl/mc_mshr.sv",
    "rtl/mc_lookup.sv",
    "rtl/mc_fill.sv",
    "rtl/mc_issue.sv",
    "rtl/mc_port.sv",
    "rtl/mapcache.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "pclk", "period_ns": 26.666, "target_ns": 26.666},
    {"port": "dclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mapcache_tb",
    "files": ["tb/mc_ref_model.sv", "tb/mc_tb_dram.sv", "tb/mc_tb_axil.sv", "tb/mc_tb_passthru.sv", "tb/mapcache_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=forward",
      "+test=install",
      "+test=passthru",
      "+test=quota,a1",
      "+test=replay,review3",
      "+test=errors",
      "+test=invalidate",
      "+test=events,review2",
      "+test=reset",
      "+test=flush"
    ]
  },
  "spec": "spec/mapcache.rst",
  "model": "tb/mc_ref_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
