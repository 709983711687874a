{
  "top": "altay_rtr",
  "files": [
    "rtl/altay_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/route_compute.sv",
    "rtl/input_unit.sv",
    "rtl/output_unit.sv",
    "rtl/tile_clock.sv",
    "rtl/tile_settings.sv",
    "rtl/altay_tile.sv",
    "rtl/row_rotator.sv",
    "rtl/wavefront_cell.sv",
    "rtl/wavefront_array.sv",
    "rtl/input_row.sv",
    "rtl/output_control.sv",
    "rtl/switch_allocator.sv",
    "rtl/bus_stage.sv",
    "rtl/config_unit.sv",
    "rtl/clock_root.sv",
    "rtl/test_control.sv",
    "rtl/reset_sync.sv",
    "rtl/altay_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "test_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "altay_tb",
    "files": [
      "tb/altay_ref.sv",
      "tb/altay_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=uniform",
      "+test=latency",
      "+test=power_virus",
      "+test=idle",
      "+test=routing",
      "+test=config",
      "+test=disable",
      "+test=core_reset",
      "+test=test_mode",
      "+test=crossing",
      "+test=fairness"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/altay_ref.sv",
  "macros": [
    "altay_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/altay_rtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
