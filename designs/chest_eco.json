{
  "top": "chest",
  "files": [
    "build/eco/src/rtl/chest_pkg.sv",
    "build/eco/src/rtl/chest_clock_gate.sv",
    "build/eco/src/rtl/chest_sram_256x32.sv",
    "build/eco/src/rtl/chest_regfile_64x64.sv",
    "build/eco/src/rtl/chest_regfile_32x46.sv",
    "build/eco/src/rtl/chest_trig.sv",
    "build/eco/src/rtl/chest_cmul.sv",
    "build/eco/src/rtl/chest_fft_stage_delay.sv",
    "build/eco/src/rtl/chest_fft_stage.sv",
    "build/eco/src/rtl/chest_fft_engine.sv",
    "build/eco/src/rtl/chest_re_buffer.sv",
    "build/eco/src/rtl/chest_input_path.sv",
    "build/eco/src/rtl/chest_output_path.sv",
    "build/eco/src/rtl/chest_profile.sv",
    "build/eco/src/rtl/chest_partition.sv",
    "build/eco/src/rtl/chest_sync.sv",
    "build/eco/src/rtl/chest_reset_sync.sv",
    "build/eco/src/rtl/chest_sram_256x64.sv",
    "build/eco/src/rtl/chest_sram_64x28.sv",
    "build/eco/src/rtl/chest_multiplier.sv",
    "build/eco/src/rtl/chest_event_delay.sv",
    "build/eco/src/rtl/chest_reset_tree.sv",
    "build/eco/src/rtl/chest_lane.sv",
    "build/eco/src/rtl/chest_ahb_slave.sv",
    "build/eco/src/rtl/chest_ahb_crossing.sv",
    "build/eco/src/rtl/chest_config.sv",
    "build/eco/src/rtl/chest_sequence_pool.sv",
    "build/eco/src/rtl/chest_shape_memory.sv",
    "build/eco/src/rtl/chest_profile_memory.sv",
    "build/eco/src/rtl/chest_control.sv",
    "build/eco/src/rtl/chest_sequencer.sv",
    "build/eco/src/rtl/chest_reference.sv",
    "build/eco/src/rtl/chest_weights.sv",
    "build/eco/src/rtl/chest_phasor.sv",
    "build/eco/src/rtl/chest_broadcast.sv",
    "build/eco/src/rtl/chest_refit.sv",
    "build/eco/src/rtl/chest_timing_report.sv",
    "build/eco/src/rtl/chest.sv"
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
      "build/eco/src/tb/chest_tb.sv"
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
      "symbol_end": "+test=symbol_end",
      "ignore_ready": "+test=ignore_ready"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/chest_model.py",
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
