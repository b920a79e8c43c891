{
  "top": "lfe_top",
  "files": [
    "build/c2/src/rtl/lib/clock_gate.sv",
    "build/c2/src/rtl/lib/reset_sync.sv",
    "build/c2/src/rtl/lib/sram_128x64.sv",
    "build/c2/src/rtl/lib/sram_256x128.sv",
    "build/c2/src/rtl/lib/sram_256x64.sv",
    "build/c2/src/rtl/lib/sync_cell.sv",
    "build/c2/src/rtl/stage/mac_lane.sv",
    "build/c2/src/rtl/stage/mac_array.sv",
    "build/c2/src/rtl/stage/requant.sv",
    "build/c2/src/rtl/stage/out_pack.sv",
    "build/c2/src/rtl/stage/stage_link.sv",
    "build/c2/src/rtl/stage/line_buffet.sv",
    "build/c2/src/rtl/stage/buffet_ctrl.sv",
    "build/c2/src/rtl/stage/window_seq.sv",
    "build/c2/src/rtl/stage/weight_store.sv",
    "build/c2/src/rtl/stage/stage_cfg.sv",
    "build/c2/src/rtl/stage/lfe_stage.sv",
    "build/c2/src/rtl/top/reg_port.sv",
    "build/c2/src/rtl/top/cfg_cdc.sv",
    "build/c2/src/rtl/top/window_ctrl.sv",
    "build/c2/src/rtl/top/weight_loader.sv",
    "build/c2/src/rtl/top/pixel_in.sv",
    "build/c2/src/rtl/top/feature_out.sv",
    "build/c2/src/rtl/top/stage_links.sv",
    "build/c2/src/rtl/top/lfe_top.sv"
  ],
  "inc": [],
  "defines": [
    "LFE_C0"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfe_tb",
    "files": [
      "build/c2/src/tb/lfe_ref_pkg.sv",
      "build/c2/src/tb/lfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=backpressure +seed=2",
      "+test=weights +seed=3",
      "+test=illegal +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_min +seed=7",
      "+test=regs +seed=8",
      "+test=protocol +seed=9",
      "+test=reset_min +seed=11",
      "+test=revision +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/c2/src/tb/lfe_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "lfe_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfe_top_c2/config.mk",
    "sdc": [
      "constraints/lfe_top_c2.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 144
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
