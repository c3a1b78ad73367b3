{
  "top": "mvs_engine",
  "files": [
    "build/mvs_engine/eco/src/rtl/mvs_pkg.sv",
    "build/mvs_engine/eco/src/rtl/candidate_gen.sv",
    "build/mvs_engine/eco/src/rtl/candidate_select.sv",
    "build/mvs_engine/eco/src/rtl/clock_gate.sv",
    "build/mvs_engine/eco/src/rtl/homography_setup.sv",
    "build/mvs_engine/eco/src/rtl/mvs_engine.sv",
    "build/mvs_engine/eco/src/rtl/ncc_accum.sv",
    "build/mvs_engine/eco/src/rtl/ncc_score.sv",
    "build/mvs_engine/eco/src/rtl/ref_window.sv",
    "build/mvs_engine/eco/src/rtl/reg_file.sv",
    "build/mvs_engine/eco/src/rtl/reg_port.sv",
    "build/mvs_engine/eco/src/rtl/reset_sync.sv",
    "build/mvs_engine/eco/src/rtl/result_stream.sv",
    "build/mvs_engine/eco/src/rtl/sample_issue.sv",
    "build/mvs_engine/eco/src/rtl/sample_lane.sv",
    "build/mvs_engine/eco/src/rtl/sequencer.sv",
    "build/mvs_engine/eco/src/rtl/source_fetch.sv",
    "build/mvs_engine/eco/src/rtl/sram_256x128.sv",
    "build/mvs_engine/eco/src/rtl/sram_256x64.sv",
    "build/mvs_engine/eco/src/rtl/sync_2ff.sv",
    "build/mvs_engine/eco/src/rtl/tile_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "regclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvs_engine_tb",
    "files": [
      "build/mvs_engine/eco/src/tb/mvs_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/mvs_engine/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=workload2 +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=edges +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=steep +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=clk_reset +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=reg_reset +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=busy +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=backpressure +cases=build/mvs_engine/eco/src/tests/cases",
      "+test=tlast +cases=build/mvs_engine/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/mvs_engine/eco/src/model/mvs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
