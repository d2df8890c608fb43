{
  "top": "gacrux_ec",
  "files": [
    "build/mend/src/rtl/ec_sync.sv",
    "build/mend/src/rtl/ec_clock_gate.sv",
    "build/mend/src/rtl/ec_sram.sv",
    "build/mend/src/rtl/ec_pair_lane.sv",
    "build/mend/src/rtl/ec_pair_magnitude.sv",
    "build/mend/src/rtl/ec_pair_energy.sv",
    "build/mend/src/rtl/ec_pair_monitor.sv",
    "build/mend/src/rtl/ec_pair_update.sv",
    "build/mend/src/rtl/ec_pair_bank.sv",
    "build/mend/src/rtl/ec_pair_coef.sv",
    "build/mend/src/rtl/ec_pair_history.sv",
    "build/mend/src/rtl/ec_pair_regs.sv",
    "build/mend/src/rtl/ec_pair_tail.sv",
    "build/mend/src/rtl/ec_pair_clear.sv",
    "build/mend/src/rtl/ec_pair.sv",
    "build/mend/src/rtl/gacrux_ec_reset.sv",
    "build/mend/src/rtl/gacrux_ec_east.sv",
    "build/mend/src/rtl/gacrux_ec_west.sv",
    "build/mend/src/rtl/gacrux_ec_decoder.sv",
    "build/mend/src/rtl/gacrux_ec_registers.sv",
    "build/mend/src/rtl/gacrux_ec_csr.sv",
    "build/mend/src/rtl/gacrux_ec_policy.sv",
    "build/mend/src/rtl/gacrux_ec_bist.sv",
    "build/mend/src/rtl/gacrux_ec_tap.sv",
    "build/mend/src/rtl/gacrux_ec.sv"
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
      "build/mend/src/tb/ec_model_pkg.sv",
      "build/mend/src/tb/gacrux_ec_pins.sv",
      "build/mend/src/tb/gacrux_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=lms,delay_change,adapt_cut,gate_cut +watchdog_cycles=200000",
      "+test=policy",
      "+test=guard",
      "+test=config,phase_write,energy_cut +watchdog_cycles=200000",
      "+test=reset,reset_first +watchdog_cycles=200000",
      "+test=tap,tap_unreset +watchdog_cycles=200000",
      "+test=bist",
      "+test=clear",
      "+test=clear_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/mend/src/tb/ec_model_pkg.sv",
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
