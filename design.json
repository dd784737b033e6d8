{
  "top": "pea_tile",
  "files": [
    "rtl/pea_sync.v",
    "rtl/pea_clock_gate.v",
    "rtl/pea_sram_256x64.v",
    "rtl/pea_sram_256x32.v",
    "rtl/pea_clock_reset.v",
    "rtl/pea_ctrl_regs.v",
    "rtl/pea_pixel_loader.v",
    "rtl/pea_strip_store.v",
    "rtl/pea_window_feed.v",
    "rtl/pea_coef_path.v",
    "rtl/pea_element.v",
    "rtl/pea_array.v",
    "rtl/pea_drain.v",
    "rtl/pea_match_tree.v",
    "rtl/pea_roi_fetch.v",
    "rtl/pea_sequencer.v",
    "rtl/pea_tile.v"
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
      "tb/pea_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=match",
      "+test=kernels",
      "+test=axi",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=phase",
      "+test=stream",
      "+test=column_wrap",
      "+test=roi_after_pixels",
      "+test=descriptor_handover",
      "+test=phase_static"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pea_model.py",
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
