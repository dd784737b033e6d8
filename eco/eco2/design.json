{
  "top": "pea_tile",
  "files": [
    "build/eco2/src/rtl/pea_sync.v",
    "build/eco2/src/rtl/pea_clock_gate.v",
    "build/eco2/src/rtl/pea_sram_256x64.v",
    "build/eco2/src/rtl/pea_sram_256x32.v",
    "build/eco2/src/rtl/pea_clock_reset.v",
    "build/eco2/src/rtl/pea_ctrl_regs.v",
    "build/eco2/src/rtl/pea_pixel_loader.v",
    "build/eco2/src/rtl/pea_strip_store.v",
    "build/eco2/src/rtl/pea_window_feed.v",
    "build/eco2/src/rtl/pea_coef_path.v",
    "build/eco2/src/rtl/pea_element.v",
    "build/eco2/src/rtl/pea_array.v",
    "build/eco2/src/rtl/pea_round_up.v",
    "build/eco2/src/rtl/pea_drain.v",
    "build/eco2/src/rtl/pea_match_tree.v",
    "build/eco2/src/rtl/pea_shift_check.sv",
    "build/eco2/src/rtl/pea_roi_fetch.v",
    "build/eco2/src/rtl/pea_sequencer.v",
    "build/eco2/src/rtl/pea_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pea_tile_tb",
    "files": [
      "build/eco2/src/tb/pea_tile_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=match +cases=build/eco2/src/tests/cases",
      "+test=kernels +cases=build/eco2/src/tests/cases",
      "+test=axi +cases=build/eco2/src/tests/cases",
      "+test=core_reset +cases=build/eco2/src/tests/cases",
      "+test=ctrl_reset +cases=build/eco2/src/tests/cases",
      "+test=phase +cases=build/eco2/src/tests/cases",
      "+test=stream +cases=build/eco2/src/tests/cases",
      "+test=column_wrap +cases=build/eco2/src/tests/cases",
      "+test=roi_after_pixels +cases=build/eco2/src/tests/cases",
      "+test=descriptor_handover +cases=build/eco2/src/tests/cases",
      "+test=phase_static +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/pea_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
