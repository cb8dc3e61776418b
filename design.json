{
  "top": "faaborg_bin",
  "files": [
    "rtl/common/faaborg_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/mem/fifo_ram_data.sv",
    "rtl/mem/fifo_ram_tag.sv",
    "rtl/mem/list_ram.sv",
    "rtl/mem/offset_ram.sv",
    "rtl/slice/bin_slice.sv",
    "rtl/slice/slice_classify.sv",
    "rtl/slice/slice_list_write.sv",
    "rtl/slice/slice_packet_in.sv",
    "rtl/slice/slice_prefix_adder.sv",
    "rtl/slice/slice_walker.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/axi_writer.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/drain_engine.sv",
    "rtl/top/edge_setup.sv",
    "rtl/top/faaborg_bin.sv",
    "rtl/top/flush_ctrl.sv",
    "rtl/top/link_input.sv",
    "rtl/top/list_buffer.sv",
    "rtl/top/perf_counters.sv",
    "rtl/top/prim_fifo.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/setup_box.sv",
    "rtl/top/setup_edges.sv",
    "rtl/top/setup_extent.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "faaborg_bin_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/bench_pkg.sv",
      "tb/clock_source.sv",
      "tb/apb_master.sv",
      "tb/apb_checker.sv",
      "tb/link_driver.sv",
      "tb/link_checker.sv",
      "tb/axi_slave.sv",
      "tb/axi_checker.sv",
      "tb/faaborg_bin_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=degenerate",
      "+test=overflow",
      "+test=scissor",
      "+test=r1",
      "+test=r8",
      "+test=axi_errors_and_core_reset",
      "+test=resets",
      "+test=power_up",
      "+test=reset_and_flush_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/faaborg_model.py",
  "macros": [
    "bin_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/faaborg_bin/config.mk",
    "sdc": [
      "constraints/faaborg_bin_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
