{
  "top": "lfe_stage",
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
    "build/c2/src/rtl/stage/lfe_stage.sv"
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
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lfe_stage_tb",
    "files": [
      "build/c2/src/tb/lfe_ref_pkg.sv",
      "build/c2/src/tb/stage/lfe_stage_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=layers +seed=1",
      "+test=layers +seed=2",
      "+test=requant +seed=3",
      "+test=backpressure +seed=4",
      "+test=errors +seed=5",
      "+test=reset +seed=6",
      "+test=reset +seed=7",
      "+test=protocol +seed=8",
      "+test=rate +seed=9",
      "+test=release +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/c2/src/tb/lfe_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lfe_stage_c2/config.mk",
    "sdc": [
      "constraints/lfe_stage_c2.sdc"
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
