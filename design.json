{
  "top": "fxs_top",
  "files": [
    "rtl/fxs_clock.sv",
    "rtl/fxs_clock_gate.sv",
    "rtl/fxs_clock_mux.sv",
    "rtl/fxs_clock_mux_gate.sv",
    "rtl/fxs_clock_or.sv",
    "rtl/fxs_config.sv",
    "rtl/fxs_context.sv",
    "rtl/fxs_demux.sv",
    "rtl/fxs_deskew.sv",
    "rtl/fxs_deskew_column.sv",
    "rtl/fxs_free_map.sv",
    "rtl/fxs_group_engine.sv",
    "rtl/fxs_input.sv",
    "rtl/fxs_location_queue.sv",
    "rtl/fxs_output.sv",
    "rtl/fxs_ram_256x128.sv",
    "rtl/fxs_ram_256x32.sv",
    "rtl/fxs_ram_64x256.sv",
    "rtl/fxs_regfile_32x46.sv",
    "rtl/fxs_reset_bypass.sv",
    "rtl/fxs_reset_sync.sv",
    "rtl/fxs_scheduler.sv",
    "rtl/fxs_sync2.sv",
    "rtl/fxs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_lo",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fxs_tb",
    "files": [
      "model/fxs_ref_pkg.sv",
      "tb/fxs_tb_pkg.sv",
      "tb/fxs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=config",
      "+test=overhead",
      "+test=calswitch",
      "+test=skew16",
      "+test=bankcase",
      "+test=smallgroups",
      "+test=backtoback",
      "+test=cfgsat",
      "+test=flush",
      "+test=reset",
      "+test=rateswitch",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fxs_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/fxs_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gblocks_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
