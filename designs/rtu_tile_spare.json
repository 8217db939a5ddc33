{
  "top": "rtu_tile",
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
    "rtl/rtu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_sync",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "rtl/rtu_sync.sv",
      "rtl/rtu_reset_sync.sv",
      "rtl/rtu_ray_store.sv",
      "rtl/rtu_tmax_store.sv",
      "rtl/rtu_tri_store.sv",
      "rtl/rtu_feeder.sv",
      "rtl/rtu_result_collect.sv",
      "rtl/rtu_apb_bridge.sv",
      "rtl/rtu_regs.sv",
      "rtl/rtu_top.sv",
      "tb/rtu_tb_apb.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_spare/config.mk",
    "sdc": [
      "constraints/rtu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
