{
  "top": "nrx_router",
  "files": [
    "rtl/nrx_clkgate.sv",
    "rtl/nrx_rr_arbiter.sv",
    "rtl/nrx_ingress_queue.sv",
    "rtl/nrx_router_credit.sv",
    "rtl/nrx_router_fwd_alloc.sv",
    "rtl/nrx_router_fwd_lane.sv",
    "rtl/nrx_router_ret_buffer.sv",
    "rtl/nrx_router_ret_port.sv",
    "rtl/nrx_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nrx_tb",
    "files": [
      "rtl/nrx_macro_clkgate.sv",
      "rtl/nrx_pram.sv",
      "rtl/nrx_dram.sv",
      "rtl/nrx_lane_inbuf.sv",
      "rtl/nrx_lane_partial.sv",
      "rtl/nrx_lane_desc_wb.sv",
      "rtl/nrx_lane_desc.sv",
      "rtl/nrx_lane_retq.sv",
      "rtl/nrx_lane_return.sv",
      "rtl/nrx_bank_lane.sv",
      "rtl/nrx_bank.sv",
      "rtl/nrx_sync.sv",
      "rtl/nrx_reset_sync.sv",
      "rtl/nrx_apb_slave.sv",
      "rtl/nrx_cdc_core.sv",
      "rtl/nrx_regs.sv",
      "rtl/nrx_loader.sv",
      "rtl/nrx_step_counter.sv",
      "rtl/nrx_drop_counters.sv",
      "rtl/nrx_link_adapter.sv",
      "rtl/nrx_top.sv",
      "tb/nrx_tb_pkg.sv",
      "tb/nrx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=random_lanes",
      "+test=nonroot",
      "+test=keeper",
      "+test=loader",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_router"
  },
  "spec": "doc/spec.rst",
  "model": "model/nrx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/router.sdc"
    ]
  },
  "goal": {
    "figure": "bench_contributions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
