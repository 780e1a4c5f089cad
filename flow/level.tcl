# ==============================================================================
# level.tcl    The level that a stage builds, from LEVEL (bmc by default)
# ==============================================================================
#
# bmc is the released two-pipe block and bmc_one_pipe the one-pipe derivative.
# Both read the same constraints, since no SDC of the block names an instance.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bmc"}]
if {$level ni {bmc bmc_one_pipe}} {
    error "level: unknown level $level (bmc or bmc_one_pipe)"
}
set build build/$level
