{
  "top": "crt_order",
  "files": [
    "rtl/common/crt_pkg.sv",
    "rtl/common/crt_clock_gate.sv",
    "rtl/common/crt_sram_128x64.sv",
    "rtl/order/crt_order_queue.sv",
    "rtl/order/crt_order.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crt_order_tb",
    "files": [
      "tb/crt_order_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2 +gate_open",
      "+test=full_rate",
      "+test=offsets",
      "+test=merge",
      "+test=reset +seed=4",
      "+test=reset +seed=5 +gate_open +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/crt_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/crt_order.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
