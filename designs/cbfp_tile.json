{
  "top": "cbfp_tile",
  "files": [
    "rtl/cbfp_clock_gate.sv",
    "rtl/cbfp_carry_save_adder.sv",
    "rtl/cbfp_multiplier.sv",
    "rtl/cbfp_product_sum.sv",
    "rtl/cbfp_align_control.sv",
    "rtl/cbfp_align.sv",
    "rtl/cbfp_saturating_add.sv",
    "rtl/cbfp_accumulator_file.sv",
    "rtl/cbfp_drain_round.sv",
    "rtl/cbfp_sign_count.sv",
    "rtl/cbfp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cbfp_array_tb",
    "files": [
      "rtl/cbfp_ahb.sv",
      "rtl/cbfp_exponent.sv",
      "rtl/cbfp_sync.sv",
      "rtl/cbfp_handshake.sv",
      "rtl/cbfp_registers.sv",
      "rtl/cbfp_reset_sync.sv",
      "rtl/cbfp_result.sv",
      "rtl/cbfp_sequencer.sv",
      "rtl/cbfp_tracking.sv",
      "rtl/cbfp_array.sv",
      "tb/cbfp_bench_pkg.sv",
      "tb/cbfp_ahb_master.sv",
      "tb/cbfp_port_agent.sv",
      "tb/cbfp_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "instance": "dut.g_column[0].g_row[0].tile",
    "plusargs": [
      "+test=workload",
      "+test=random +case=random1 +seed=1",
      "+test=random +case=random2 +seed=2",
      "+test=extremes",
      "+test=ahb",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_cross +seed=3",
      "+test=stall_ready",
      "+test=clear",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cbfp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cbfp_tile/config.mk",
    "sdc": [
      "constraints/cbfp_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
