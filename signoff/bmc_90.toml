# ==============================================================================
# bmc_90.toml    Sign-off configuration of the 90 MHz speed grade
# ==============================================================================

# The speed grade is the base with GRADE = 90 and its core clock at 90 MHz.
# Its design description names the top level that the Makefile writes with
# that default, since the bench may not override a parameter. Its test modes
# use the base's constraints.
include  = "signoff/bmc_90.limits.toml"
design   = "designs/bmc_90.json"
patience = 4

[files]
synth = "build/bmc_90/synth.v"
odb   = "build/bmc_90/final.odb"
gds   = "build/bmc_90/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models print every access, so the bench uses quiet models with the
# same pins and timing.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/sram_1rw1r_model.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/sram_1rw1r_model.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bmc_90_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bmc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bmc_capture.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.frame_ready"]
to     = ["u_sequencer.u_ready0_sync.stage1", "u_sequencer.u_ready1_sync.stage1"]
reason = "frame-ready of each half, band to core through bmc_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.frame_ack"]
to     = ["u_capture.u_ack0_sync.stage1", "u_capture.u_ack1_sync.stage1"]
reason = "acknowledge of each half, core to band through bmc_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset, released through bmc_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_band_n"]
to     = ["u_band_reset.stage1", "u_band_reset.stage2"]
modes  = ["func"]
reason = "band reset, released through bmc_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_band_n"]
to     = ["u_band_reset_core.stage1", "u_band_reset_core.stage2"]
modes  = ["func"]
reason = "band reset as the core sees it, released through its own bmc_reset_sync"

# Test modes pass the reset pins straight to the flops
[[crossing]]
scheme = "other"
from   = ["rst_band_n", "rst_core_n"]
modes  = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed and each reset pin reaches only the flops of its own clock, so the shift and capture constraints time it as an input of that clock, with recovery and removal checked against its 10 ns budget"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after placement"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM view limits these inputs to 0.04 ns, which no kit cell drives at the slow corner, so the SDC's 0.75 ns holds them"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
