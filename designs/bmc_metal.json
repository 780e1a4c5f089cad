{
  "top": "bmc",
  "files": [
    "build/bmc_metal/src/rtl/bmc_clock_gate.sv",
    "build/bmc_metal/src/rtl/bmc_sync.sv",
    "build/bmc_metal/src/rtl/bmc_reset_sync.sv",
    "build/bmc_metal/src/rtl/bmc_sram.sv",
    "build/bmc_metal/src/rtl/bmc_booth_encoder.sv",
    "build/bmc_metal/src/rtl/bmc_carry_save_tree.sv",
    "build/bmc_metal/src/rtl/bmc_multiplier.sv",
    "build/bmc_metal/src/rtl/bmc_product_sum.sv",
    "build/bmc_metal/src/rtl/bmc_window_rom.sv",
    "build/bmc_metal/src/rtl/bmc_twiddle_rom.sv",
    "build/bmc_metal/src/rtl/bmc_reciprocal_rom.sv",
    "build/bmc_metal/src/rtl/bmc_cordic.sv",
    "build/bmc_metal/src/rtl/bmc_capture.sv",
    "build/bmc_metal/src/rtl/bmc_sequencer.sv",
    "build/bmc_metal/src/rtl/bmc_fft_pipe.sv",
    "build/bmc_metal/src/rtl/bmc_lane.sv",
    "build/bmc_metal/src/rtl/bmc_store.sv",
    "build/bmc_metal/src/rtl/bmc_updater.sv",
    "build/bmc_metal/src/rtl/bmc_ring.sv",
    "build/bmc_metal/src/rtl/bmc_regs.sv",
    "build/bmc_metal/src/rtl/bmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_band",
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
      "port": "rst_band_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmc_tb",
    "files": [
      "build/bmc_metal/src/tb/bmc_tb_reference.sv",
      "build/bmc_metal/src/tb/bmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bmc_metal/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=case +case=basic",
      "+test=case +case=masks",
      "+test=case +case=config",
      "+test=case +case=full_scale",
      "+test=case +case=silent",
      "+test=phase",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_band",
      "+test=reset_both",
      "+test=held"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/bmc_metal/src/model/bmc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
