{
  "top": "hadar_dce",
  "files": [
    "build/eco/rtl/dce_pkg.sv",
    "build/eco/rtl/dce_sync2.sv",
    "build/eco/rtl/dce_clock_gate.sv",
    "build/eco/rtl/dce_tile.sv",
    "build/eco/rtl/dce_tile_adder.sv",
    "build/eco/rtl/dce_tile_compressor.sv",
    "build/eco/rtl/dce_tile_mac.sv",
    "build/eco/rtl/dce_tile_psum.sv",
    "build/eco/rtl/dce_tile_requant.sv",
    "build/eco/rtl/dce_tile_weights.sv",
    "build/eco/rtl/dce_sram_256x64.sv",
    "build/eco/rtl/dce_rf_128x64.sv",
    "build/eco/rtl/dce_bank.sv",
    "build/eco/rtl/dce_bank_arbiter.sv",
    "build/eco/rtl/dce_bank_crossbar.sv",
    "build/eco/rtl/dce_bank_fill.sv",
    "build/eco/rtl/dce_bank_generator.sv",
    "build/eco/rtl/dce_bank_round.sv",
    "build/eco/rtl/dce_sram_256x128.sv",
    "build/eco/rtl/dce_regport.sv",
    "build/eco/rtl/dce_command.sv",
    "build/eco/rtl/dce_sequencer.sv",
    "build/eco/rtl/dce_act_input.sv",
    "build/eco/rtl/dce_weight_loader.sv",
    "build/eco/rtl/dce_result.sv",
    "build/eco/rtl/hadar_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hadar_dce_tb",
    "files": [
      "build/eco/tb/dce_tb_if.sv",
      "build/eco/tb/dce_tb_pkg.sv",
      "build/eco/tb/dce_bench_pkg.sv",
      "build/eco/tb/dce_tests_pkg.sv",
      "build/eco/tb/hadar_dce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dilation",
      "+test=stalls +seed=1",
      "+test=backpressure",
      "+test=overlap",
      "+test=limits",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_sweep +seed=2",
      "+test=starve",
      "+test=random +seed=3",
      "+test=start_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.py",
  "macros": [
    "dce_tile",
    "dce_bank",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hadar_dce_func.sdc"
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
