# ==============================================================================
# bmc.toml    Sign-off configuration of the base revision
# ==============================================================================

include = "signoff/bmc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/bmc/synth.v"
odb   = "build/bmc/final.odb"
gds   = "build/bmc/final.gds"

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
sdc  = ["constraints/bmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bmc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bmc_capture.sdc"]
