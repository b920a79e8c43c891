{
  "top": "lfe_top",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/stage/mac_lane.sv",
    "rtl/stage/mac_array.sv",
    "rtl/stage/requant.sv",
    "rtl/stage/out_pack.sv",
    "rtl/stage/stage_link.sv",
    "rtl/stage/line_buffet.sv",
    "rtl/stage/buffet_ctrl.sv",
    "rtl/stage/window_seq.sv",
    "rtl/stage/weight_store.sv",
    "rtl/stage/stage_cfg.sv",
    "rtl/stage/lfe_stage.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/cfg_cdc.sv",
    "rtl/top/window_ctrl.sv",
    "rtl/top/weight_loader.sv",
    "rtl/top/pixel_in.sv",
    "rtl/top/feature_out.sv",
    "rtl/top/stage_links.sv",
    "rtl/top/lfe_top.sv"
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
      "tb/lfe_ref_pkg.sv",
      "tb/lfe_tb.sv"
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
      "+test=mixed +seed=10",
      "+test=reset_min +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lfe_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "lfe_stage"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfe_top_c0/config.mk",
    "sdc": [
      "constraints/lfe_top_c0.sdc"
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
