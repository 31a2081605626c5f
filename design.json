{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_sram_256x32.sv",
    "rtl/chest_regfile_64x64.sv",
    "rtl/chest_regfile_32x46.sv",
    "rtl/chest_trig.sv",
    "rtl/chest_cmul.sv",
    "rtl/chest_fft_stage_delay.sv",
    "rtl/chest_fft_stage.sv",
    "rtl/chest_fft_engine.sv",
    "rtl/chest_re_buffer.sv",
    "rtl/chest_input_path.sv",
    "rtl/chest_output_path.sv",
    "rtl/chest_profile.sv",
    "rtl/chest_partition.sv",
    "rtl/chest_sync.sv",
    "rtl/chest_reset_sync.sv",
    "rtl/chest_sram_256x64.sv",
    "rtl/chest_sram_64x28.sv",
    "rtl/chest_multiplier.sv",
    "rtl/chest_event_delay.sv",
    "rtl/chest_reset_tree.sv",
    "rtl/chest_lane.sv",
    "rtl/chest_ahb_slave.sv",
    "rtl/chest_ahb_crossing.sv",
    "rtl/chest_config.sv",
    "rtl/chest_sequence_pool.sv",
    "rtl/chest_shape_memory.sv",
    "rtl/chest_profile_memory.sv",
    "rtl/chest_control.sv",
    "rtl/chest_sequencer.sv",
    "rtl/chest_reference.sv",
    "rtl/chest_weights.sv",
    "rtl/chest_phasor.sv",
    "rtl/chest_broadcast.sv",
    "rtl/chest_refit.sv",
    "rtl/chest_timing_report.sv",
    "rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "hclk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": {
      "workload": "+test=workload",
      "backpressure": "+test=backpressure",
      "fractional": "+test=fractional",
      "core_reset": "+test=core_reset",
      "ahb_reset": "+test=ahb_reset",
      "short": "+test=short",
      "tables": "+test=tables",
      "pool": "+test=pool",
      "multi": "+test=multi",
      "full_scale": "+test=full_scale",
      "symbol_end": "+test=symbol_end"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/chest_model.py",
  "macros": [
    "chest_partition",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/chest_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
