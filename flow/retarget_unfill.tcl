# ==============================================================================
# retarget_unfill.tcl    Routed bmc without its fill, for the ECO
# ==============================================================================

# The fill goes in a session of its own, so that the ECO's session starts from
# a database with no destroyed instances, as the base's repair rounds do
read_db build/bmc/final.odb
remove_fillers
write_db build/bmc_eco/unfilled.odb
