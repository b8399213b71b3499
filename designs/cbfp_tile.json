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
  "bench": null,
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
