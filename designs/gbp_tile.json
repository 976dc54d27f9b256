{
  "top": "gbp_tile",
  "files": [
    "rtl/gbp_pkg.sv",
    "rtl/gbp_clock_gate.sv",
    "rtl/gbp_fms_align.sv",
    "rtl/gbp_fms_booth.sv",
    "rtl/gbp_fms_compress.sv",
    "rtl/gbp_fms_csa.sv",
    "rtl/gbp_fms_lzc.sv",
    "rtl/gbp_fms_normalize.sv",
    "rtl/gbp_fms_prefix_adder.sv",
    "rtl/gbp_fms_round.sv",
    "rtl/gbp_fms_special.sv",
    "rtl/gbp_fms_sum.sv",
    "rtl/gbp_fms.sv",
    "rtl/gbp_recip_bias.sv",
    "rtl/gbp_recip_digits.sv",
    "rtl/gbp_recip_round.sv",
    "rtl/gbp_recip_select.sv",
    "rtl/gbp_recip_step.sv",
    "rtl/gbp_recip.sv",
    "rtl/gbp_tile_control.sv",
    "rtl/gbp_tile_operand.sv",
    "rtl/gbp_tile_schedule.sv",
    "rtl/gbp_tile_word.sv",
    "rtl/gbp_tile.sv"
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
    "top": "gbp_tile_tb",
    "files": [
      "tb/gbp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_count.hex",
      "tests/cases/tile_dir.hex",
      "tests/cases/tile_op.hex",
      "tests/cases/tile_res.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=back_to_back",
      "+test=directed +seed=2",
      "+test=idle +seed=3",
      "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gbp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/gbp_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
