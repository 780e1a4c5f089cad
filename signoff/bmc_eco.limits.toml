# ==============================================================================
# bmc_eco.limits.toml    Sign-off limits of the port-retargeting ECO
# ==============================================================================

# The configuration includes this file ahead of the base's limits, so that
# these port entries bind where both match. Everything else is the base's.

kind = "block"
kit  = "sky130hd"

[[timing.port]]
name     = ["band*"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["coef_*"]
modes     = ["func"]
output_ns = [0.0, 7.3]

[[goal]]
figure = "eco_cells"                # cells that the ECO may add or move
value  = "cells_added + cells_moved"
max    = 1000
