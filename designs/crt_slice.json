{
  "top": "crt_slice",
  "files": [
    "rtl/common/crt_pkg.sv",
    "rtl/common/crt_clock_gate.sv",
    "rtl/common/crt_sram_64x64.sv",
    "rtl/slice/crt_slice_match.sv",
    "rtl/slice/crt_slice.sv"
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
    "top": "crt_slice_tb",
    "files": [
      "tb/crt_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=workload +seed=2 +gate_open",
      "+test=conflict",
      "+test=merge",
      "+test=snoop_rows",
      "+test=writeback_kind",
      "+test=snoop_arrival",
      "+test=findings",
      "+test=reservations",
      "+test=reset",
      "+test=reset +seed=3 +gate_open +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/crt_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/crt_slice.func.sdc"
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
