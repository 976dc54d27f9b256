{
  "top": "gbp_top",
  "files": [
    "rtl/gbp_pkg.sv",
    "rtl/gbp_belief_store.sv",
    "rtl/gbp_channel_mouth.sv",
    "rtl/gbp_clock_gate.sv",
    "rtl/gbp_command_control.sv",
    "rtl/gbp_core_regs.sv",
    "rtl/gbp_dump_unit.sv",
    "rtl/gbp_factor_store.sv",
    "rtl/gbp_feeder.sv",
    "rtl/gbp_fms.sv",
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
    "rtl/gbp_message_store.sv",
    "rtl/gbp_operand_sequencer.sv",
    "rtl/gbp_perf_counter.sv",
    "rtl/gbp_recip.sv",
    "rtl/gbp_recip_bias.sv",
    "rtl/gbp_recip_digits.sv",
    "rtl/gbp_recip_round.sv",
    "rtl/gbp_recip_select.sv",
    "rtl/gbp_recip_step.sv",
    "rtl/gbp_record_unit.sv",
    "rtl/gbp_reg_port.sv",
    "rtl/gbp_reset_sync.sv",
    "rtl/gbp_result_collector.sv",
    "rtl/gbp_scheduler.sv",
    "rtl/gbp_sram_256x128.sv",
    "rtl/gbp_sram_64x256.sv",
    "rtl/gbp_sync.sv",
    "rtl/gbp_tile.sv",
    "rtl/gbp_tile_control.sv",
    "rtl/gbp_tile_operand.sv",
    "rtl/gbp_tile_schedule.sv",
    "rtl/gbp_tile_word.sv",
    "rtl/gbp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbp_top_tb",
    "files": [
      "tb/gbp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_*_events.hex",
      "tests/cases/top_*_dump.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hub20 +seed=2",
      "+test=scenarios +seed=3",
      "+test=tiles +seed=9",
      "+test=race",
      "+test=core_cuts +seed=5",
      "+test=core_reset_read",
      "+test=reg_reset_write +seed=7",
      "+test=reset_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=registers",
      "+test=reset_ports +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reg_port_fields +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gbp_top_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "gbp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/gbp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
