{
  "top": "gacrux_ec",
  "files": [
    "rtl/ec_sync.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sram.sv",
    "rtl/ec_pair_lane.sv",
    "rtl/ec_pair_magnitude.sv",
    "rtl/ec_pair_energy.sv",
    "rtl/ec_pair_monitor.sv",
    "rtl/ec_pair_update.sv",
    "rtl/ec_pair_bank.sv",
    "rtl/ec_pair_coef.sv",
    "rtl/ec_pair_history.sv",
    "rtl/ec_pair_regs.sv",
    "rtl/ec_pair_tail.sv",
    "rtl/ec_pair.sv",
    "rtl/gacrux_ec_reset.sv",
    "rtl/gacrux_ec_east.sv",
    "rtl/gacrux_ec_west.sv",
    "rtl/gacrux_ec_decoder.sv",
    "rtl/gacrux_ec_registers.sv",
    "rtl/gacrux_ec_csr.sv",
    "rtl/gacrux_ec_policy.sv",
    "rtl/gacrux_ec_bist.sv",
    "rtl/gacrux_ec_tap.sv",
    "rtl/gacrux_ec.sv"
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
      "tb/ec_model_pkg.sv",
      "tb/gacrux_ec_pins.sv",
      "tb/gacrux_ec_tb.sv"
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
      "+test=bist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ec_model_pkg.sv",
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
