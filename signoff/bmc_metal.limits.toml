# ==============================================================================
# bmc_metal.limits.toml    Targets of the metal-only revision
# ==============================================================================

# The configuration includes this file ahead of the base's limits, which
# bind everything else.
kind = "block"
kit  = "sky130hd"

# Only the nets that the change request connects may be routed again
[[goal]]
figure = "nets_rerouted"
max    = 100
