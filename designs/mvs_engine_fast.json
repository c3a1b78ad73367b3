{
  "top": "mvs_engine",
  "files": [
    "rtl/mvs_pkg.sv",
    "rtl/candidate_gen.sv",
    "rtl/candidate_select.sv",
    "rtl/clock_gate.sv",
    "rtl/homography_setup.sv",
    "rtl/mvs_engine.sv",
    "rtl/ncc_accum.sv",
    "rtl/ncc_score.sv",
    "rtl/ref_window.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/result_stream.sv",
    "rtl/sample_issue.sv",
    "rtl/sample_lane.sv",
    "rtl/sequencer.sv",
    "rtl/source_fetch.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "regclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mvs_engine_tb",
    "files": ["tb/mvs_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload2",
      "+test=edges",
      "+test=steep",
      "+test=clk_reset",
      "+test=reg_reset",
      "+test=busy",
      "+test=backpressure",
      "+test=tlast"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mvs_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "tools/pnr.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "pixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
