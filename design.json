{
  "top": "atc_top",
  "files": [
    "rtl/atc_pkg.sv",
    "rtl/atc_ahb_slave.sv",
    "rtl/atc_ats_builder.sv",
    "rtl/atc_ats_parser.sv",
    "rtl/atc_client_port.sv",
    "rtl/atc_clock_gate.sv",
    "rtl/atc_core_regs.sv",
    "rtl/atc_feed_regs.sv",
    "rtl/atc_fifo.sv",
    "rtl/atc_miss_table.sv",
    "rtl/atc_ordering.sv",
    "rtl/atc_reg_bridge.sv",
    "rtl/atc_req_xbar.sv",
    "rtl/atc_reset_ctrl.sv",
    "rtl/atc_reset_sync.sv",
    "rtl/atc_rr_arbiter.sv",
    "rtl/atc_rsp_xbar.sv",
    "rtl/atc_sensor_if.sv",
    "rtl/atc_slice.sv",
    "rtl/atc_slice_array.sv",
    "rtl/atc_slice_cmd_queue.sv",
    "rtl/atc_slice_compare.sv",
    "rtl/atc_slice_counters.sv",
    "rtl/atc_slice_fifo.sv",
    "rtl/atc_slice_fill.sv",
    "rtl/atc_slice_input.sv",
    "rtl/atc_slice_respond.sv",
    "rtl/atc_sram_128x64.sv",
    "rtl/atc_sram_256x128.sv",
    "rtl/atc_sync.sv",
    "rtl/atc_test_mux.sv",
    "rtl/atc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atc_tb",
    "files": [
      "model/atc_model_pkg.sv",
      "tb/atc_tb_pkg.sv",
      "tb/atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=fills",
      "+test=full",
      "+test=invalidate +r1_ports=spread",
      "+test=ordering",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=scatter",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/atc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "droop_sensor",
    "atc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/atc_top_func.sdc",
      "constraints/atc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
