{
  "top": "gacrux_ec",
  "files": [
    "build/clear/src/rtl/ec_sync.sv",
    "build/clear/src/rtl/ec_clock_gate.sv",
    "build/clear/src/rtl/ec_sram.sv",
    "build/clear/src/rtl/ec_pair_lane.sv",
    "build/clear/src/rtl/ec_pair_magnitude.sv",
    "build/clear/src/rtl/ec_pair_energy.sv",
    "build/clear/src/rtl/ec_pair_monitor.sv",
    "build/clear/src/rtl/ec_pair_update.sv",
    "build/clear/src/rtl/ec_pair_bank.sv",
    "build/clear/src/rtl/ec_pair_coef.sv",
    "build/clear/src/rtl/ec_pair_history.sv",
    "build/clear/src/rtl/ec_pair_regs.sv",
    "build/clear/src/rtl/ec_pair_tail.sv",
    "build/clear/src/rtl/ec_pair_clear.sv",
    "build/clear/src/rtl/ec_pair.sv",
    "build/clear/src/rtl/gacrux_ec_reset.sv",
    "build/clear/src/rtl/gacrux_ec_east.sv",
    "build/clear/src/rtl/gacrux_ec_west.sv",
    "build/clear/src/rtl/gacrux_ec_decoder.sv",
    "build/clear/src/rtl/gacrux_ec_registers.sv",
    "build/clear/src/rtl/gacrux_ec_csr.sv",
    "build/clear/src/rtl/gacrux_ec_policy.sv",
    "build/clear/src/rtl/gacrux_ec_bist.sv",
    "build/clear/src/rtl/gacrux_ec_tap.sv",
    "build/clear/src/rtl/gacrux_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gacrux_ec_tb",
    "files": [
      "build/clear/src/tb/ec_model_pkg.sv",
      "build/clear/src/tb/gacrux_ec_pins.sv",
      "build/clear/src/tb/gacrux_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=lms",
      "+test=policy",
      "+test=guard",
      "+test=config",
      "+test=reset",
      "+test=tap",
      "+test=bist",
      "+test=clear",
      "+test=clear_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/clear/src/tb/ec_model_pkg.sv",
  "macros": [
    "ec_pair",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/gacrux_ec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_echo_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
