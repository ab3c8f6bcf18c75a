{
  "top": "rast_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/exp_table.sv",
    "rtl/west_if.sv",
    "rtl/list_buffer.sv",
    "rtl/setup.sv",
    "rtl/lane.sv",
    "rtl/tile_ctrl.sv",
    "rtl/east_if.sv",
    "rtl/revision_bit.sv",
    "rtl/revision_field.sv",
    "rtl/reg_block.sv",
    "rtl/perf_counters.sv",
    "rtl/rast_tile.sv"
  ],
  "inc": [],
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
    "port": "core_rst_n",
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
    "top": "rast_tile_tb",
    "files": [
      "model/rast_model_pkg.sv",
      "tb/rast_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=core_reset_write",
      "+test=reg_reset",
      "+test=backpressure",
      "+test=registers",
      "+test=saturation",
      "+test=long_lists",
      "+test=arithmetic",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
