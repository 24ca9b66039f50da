{
  "top": "mac_array",
  "files": [
    "rtl/pkg/mac_pkg.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/tile/activation_buffer.sv",
    "rtl/tile/group_table.sv",
    "rtl/tile/lane_quad.sv",
    "rtl/tile/mac_lane.sv",
    "rtl/tile/mac_tile.sv",
    "rtl/tile/mbist_controller.sv",
    "rtl/tile/result_packer.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/weight_decoder.sv",
    "rtl/tile/window_control.sv",
    "rtl/tile/window_slots.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/event_hold.sv",
    "rtl/top/job_tracker.sv",
    "rtl/top/load_bus.sv",
    "rtl/top/mac_array.sv",
    "rtl/top/plan_table.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/result_arbiter.sv",
    "rtl/top/result_bus.sv",
    "rtl/top/result_fifo.sv",
    "rtl/top/row_scheduler.sv",
    "rtl/top/stream_in_port.sv",
    "rtl/top/stream_out_port.sv",
    "rtl/top/stream_parser.sv",
    "rtl/top/test_control.sv",
    "rtl/top/tile_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mac_array_tb",
    "files": [
      "tb/mac_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/benchmark_info.hex",
      "tests/cases/benchmark_results.hex",
      "tests/cases/benchmark_stream.hex",
      "tests/cases/virus_info.hex",
      "tests/cases/virus_results.hex",
      "tests/cases/virus_stream.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=virus",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=steal",
      "+test=groups",
      "+test=malformed",
      "+test=backpressure",
      "+test=mbist,mbist_fault,mbist_repeat"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mac_model.py",
  "macros": [
    "fakeram_256x64",
    "mac_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_array/setup.tcl",
    "sdc": [
      "constraints/mac_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "layer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}