{
  "top": "crt_top",
  "files": [
    "rtl/common/crt_pkg.sv",
    "rtl/common/crt_clock_gate.sv",
    "rtl/common/crt_sync.sv",
    "rtl/common/crt_sram_64x64.sv",
    "rtl/common/crt_sram_128x64.sv",
    "rtl/slice/crt_slice_match.sv",
    "rtl/slice/crt_slice.sv",
    "rtl/order/crt_order_queue.sv",
    "rtl/order/crt_order.sv",
    "rtl/top/crt_clock_root.sv",
    "rtl/top/crt_ingress.sv",
    "rtl/top/crt_xbar_arbiter.sv",
    "rtl/top/crt_credit.sv",
    "rtl/top/crt_apb_bridge.sv",
    "rtl/top/crt_apb_regs.sv",
    "rtl/top/crt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
  "bench": {
    "top": "crt_top_tb",
    "files": [
      "tb/crt_ref_model.sv",
      "tb/crt_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=read",
      "+test=review",
      "+test=review2",
      "+test=review3",
      "+test=mixed",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/crt_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "crt_slice",
    "crt_order"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/crt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}
