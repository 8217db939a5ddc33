{
  "top": "rtu_top",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_fma_multiply.sv",
    "rtl/rtu_fma_align.sv",
    "rtl/rtu_fma_add.sv",
    "rtl/rtu_fma_count.sv",
    "rtl/rtu_fma_round.sv",
    "rtl/rtu_fma.sv",
    "rtl/rtu_operand_buffer.sv",
    "rtl/rtu_tile_schedule.sv",
    "rtl/rtu_hit_compare.sv",
    "rtl/rtu_tile.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_reset_sync.sv",
    "rtl/rtu_ray_store.sv",
    "rtl/rtu_tmax_store.sv",
    "rtl/rtu_tri_store.sv",
    "rtl/rtu_feeder.sv",
    "rtl/rtu_result_collect.sv",
    "rtl/rtu_apb_bridge.sv",
    "rtl/rtu_regs.sv",
    "rtl/rtu_top.sv"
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
      "tb/rtu_tb_apb.sv",
      "tb/rtu_tb.sv"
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
      "+test=apb"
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
    "config": "flow/top/config.mk",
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
