{
  "top": "hadar_dce",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/dce_sync2.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_tile.sv",
    "rtl/dce_tile_adder.sv",
    "rtl/dce_tile_compressor.sv",
    "rtl/dce_tile_mac.sv",
    "rtl/dce_tile_psum.sv",
    "rtl/dce_tile_requant.sv",
    "rtl/dce_tile_weights.sv",
    "rtl/dce_sram_256x64.sv",
    "rtl/dce_rf_128x64.sv",
    "rtl/dce_bank.sv",
    "rtl/dce_bank_arbiter.sv",
    "rtl/dce_bank_crossbar.sv",
    "rtl/dce_bank_fill.sv",
    "rtl/dce_bank_generator.sv",
    "rtl/dce_bank_round.sv",
    "rtl/dce_sram_256x128.sv",
    "rtl/dce_regport.sv",
    "rtl/dce_command.sv",
    "rtl/dce_sequencer.sv",
    "rtl/dce_act_input.sv",
    "rtl/dce_weight_loader.sv",
    "rtl/dce_result.sv",
    "rtl/hadar_dce.sv"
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
      "tb/dce_tb_if.sv",
      "tb/dce_tb_pkg.sv",
      "tb/dce_bench_pkg.sv",
      "tb/dce_tests_pkg.sv",
      "tb/hadar_dce_tb.sv"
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