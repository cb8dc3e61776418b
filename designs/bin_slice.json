{
  "top": "bin_slice",
  "files": [
    "rtl/common/faaborg_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/slice/slice_prefix_adder.sv",
    "rtl/slice/slice_packet_in.sv",
    "rtl/slice/slice_walker.sv",
    "rtl/slice/slice_classify.sv",
    "rtl/slice/slice_list_write.sv",
    "rtl/slice/bin_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "faaborg_bin_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/mem/*.sv",
      "rtl/top/*.sv",
      "tb/models/*.sv",
      "tb/bench_pkg.sv",
      "tb/clock_source.sv",
      "tb/link_driver.sv",
      "tb/link_checker.sv",
      "tb/apb_master.sv",
      "tb/apb_checker.sv",
      "tb/axi_slave.sv",
      "tb/axi_checker.sv",
      "tb/faaborg_bin_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/faaborg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bin_slice/config.mk",
    "sdc": [
      "constraints/bin_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
