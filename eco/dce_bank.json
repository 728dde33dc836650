{
  "top": "dce_bank",
  "files": [
    "build/eco/rtl/dce_pkg.sv",
    "build/eco/rtl/dce_sync2.sv",
    "build/eco/rtl/dce_clock_gate.sv",
    "build/eco/rtl/dce_bank.sv",
    "build/eco/rtl/dce_bank_arbiter.sv",
    "build/eco/rtl/dce_bank_crossbar.sv",
    "build/eco/rtl/dce_bank_fill.sv",
    "build/eco/rtl/dce_bank_generator.sv",
    "build/eco/rtl/dce_bank_round.sv",
    "build/eco/rtl/dce_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dce_bank_tb",
    "files": [
      "build/eco/tb/bank/dce_bank_ref_pkg.sv",
      "build/eco/tb/bank/dce_bank_bench_pkg.sv",
      "build/eco/tb/bank/dce_bank_tests_pkg.sv",
      "build/eco/tb/bank/dce_bank_if.sv",
      "build/eco/tb/bank/dce_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall_one +generator=0",
      "+test=stall_one +generator=1",
      "+test=stall_one +generator=2",
      "+test=stall_one +generator=3",
      "+test=stalls +seed=1",
      "+test=fill_meets_reads",
      "+test=dilation",
      "+test=reset",
      "+test=rounds",
      "+test=fill_win",
      "+test=out_of_step"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dce_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
