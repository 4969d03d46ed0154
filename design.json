{
  "top": "nidd_vrf",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_sync.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_sram.sv",
    "rtl/vrf_slice.sv",
    "rtl/vrf_decode.sv",
    "rtl/vrf_segment_map.sv",
    "rtl/vrf_allocator.sv",
    "rtl/vrf_collector_table.sv",
    "rtl/vrf_bank_arbiter.sv",
    "rtl/vrf_dispatch_select.sv",
    "rtl/vrf_statistics.sv",
    "rtl/vrf_ctrl.sv",
    "rtl/vrf_reset_sync.sv",
    "rtl/vrf_clock_divider.sv",
    "rtl/vrf_intake_queue.sv",
    "rtl/vrf_dispatch_station.sv",
    "rtl/vrf_writeback_station.sv",
    "rtl/vrf_axi_slave.sv",
    "rtl/vrf_registers.sv",
    "rtl/nidd_vrf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nidd_vrf_tb",
    "files": [
      "model/vrf_model_pkg.sv",
      "tb/vrf_axi_checker.sv",
      "tb/nidd_vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stream",
      "+test=backpressure",
      "+test=unbalanced",
      "+test=relaunch",
      "+test=errors",
      "+test=axi +power_on_read",
      "+test=hazards",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vrf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "vrf_slice",
    "vrf_ctrl"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nidd_vrf/config.mk",
    "sdc": [
      "flow/constraints/nidd_vrf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}