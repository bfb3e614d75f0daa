{
  "top": "mds",
  "files": [
    "rtl/mds_sync.sv",
    "rtl/mds_icg.sv",
    "rtl/mds_sram_256x128.sv",
    "rtl/mds_clk_rst.sv",
    "rtl/mds_regs.sv",
    "rtl/mds_row_sched.sv",
    "rtl/mds_slot.sv",
    "rtl/mds_fctx_load.sv",
    "rtl/mds_actx.sv",
    "rtl/mds_row_ctx.sv",
    "rtl/mds.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mds_tb",
    "files": [
      "tb/mds_ref_model.sv",
      "tb/mds_tb_if.sv",
      "tb/mds_bench_pkg.sv",
      "tb/mds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=worst",
      "+test=edges",
      "+test=rst",
      "+test=core_reset",
      "+test=backpressure",
      "+test=actx",
      "+test=regs",
      "+test=errors",
      "+test=fctx",
      "+test=pipeline"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mds_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/mds_func.sdc"]},
  "goal": {"figure": "bench_sb_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
