{
  "top": "bmc",
  "files": [
    "rtl/bmc_clock_gate.sv",
    "rtl/bmc_sync.sv",
    "rtl/bmc_reset_sync.sv",
    "rtl/bmc_sram.sv",
    "rtl/bmc_booth_encoder.sv",
    "rtl/bmc_carry_save_tree.sv",
    "rtl/bmc_multiplier.sv",
    "rtl/bmc_product_sum.sv",
    "rtl/bmc_window_rom.sv",
    "rtl/bmc_twiddle_rom.sv",
    "rtl/bmc_reciprocal_rom.sv",
    "rtl/bmc_cordic.sv",
    "rtl/bmc_capture.sv",
    "rtl/bmc_sequencer.sv",
    "rtl/bmc_fft_pipe.sv",
    "rtl/bmc_lane.sv",
    "rtl/bmc_store.sv",
    "rtl/bmc_updater.sv",
    "rtl/bmc_ring.sv",
    "rtl/bmc_regs.sv",
    "build/bmc_90/rtl/bmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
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
      "tb/bmc_tb_reference.sv",
      "tb/bmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bmc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bmc_90_func.sdc"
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
