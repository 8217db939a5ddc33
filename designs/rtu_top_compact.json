{
  "top": "rtu_top",
  "files": [
    "build/rtu_top_compact/src/rtl/rtu_pkg.sv",
    "build/rtu_top_compact/src/rtl/rtu_clock_gate.sv",
    "build/rtu_top_compact/src/rtl/rtu_fma_multiply.sv",
    "build/rtu_top_compact/src/rtl/rtu_fma_align.sv",
    "build/rtu_top_compact/src/rtl/rtu_fma_add.sv",
    "build/rtu_top_compact/src/rtl/rtu_fma_count.sv",
    "build/rtu_top_compact/src/rtl/rtu_fma_round.sv",
    "build/rtu_top_compact/src/rtl/rtu_fma.sv",
    "build/rtu_top_compact/src/rtl/rtu_operand_buffer.sv",
    "build/rtu_top_compact/src/rtl/rtu_tile_schedule.sv",
    "build/rtu_top_compact/src/rtl/rtu_hit_compare.sv",
    "build/rtu_top_compact/src/rtl/rtu_tile.sv",
    "build/rtu_top_compact/src/rtl/rtu_sync.sv",
    "build/rtu_top_compact/src/rtl/rtu_reset_sync.sv",
    "build/rtu_top_compact/src/rtl/rtu_ray_store.sv",
    "build/rtu_top_compact/src/rtl/rtu_tmax_store.sv",
    "build/rtu_top_compact/src/rtl/rtu_tri_store.sv",
    "build/rtu_top_compact/src/rtl/rtu_feeder.sv",
    "build/rtu_top_compact/src/rtl/rtu_result_collect.sv",
    "build/rtu_top_compact/src/rtl/rtu_apb_bridge.sv",
    "build/rtu_top_compact/src/rtl/rtu_regs.sv",
    "build/rtu_top_compact/src/rtl/rtu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "build/rtu_top_compact/src/tb/rtu_tb_apb.sv",
      "build/rtu_top_compact/src/tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=arith",
      "+test=random",
      "+test=tmax",
      "+test=first",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=debug",
      "+test=cull_disabled"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_compact/config.mk",
    "sdc": [
      "constraints/rtu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kilotest_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
