# ==============================================================================
# bmc_metal.limits.toml    Targets of the metal-only revision
# ==============================================================================

# The configuration includes this file ahead of the base's limits, which
# bind everything else.
kind = "block"
kit  = "sky130hd"

# Only the nets that the change connects, and the held neighbours that a new
# wire could not clear, may be routed again. In trial M01 the change
# connected 118 nets and 23 neighbours were released, and sign-off counted
# 140 routed again.
[[goal]]
figure = "nets_rerouted"
max    = 160
