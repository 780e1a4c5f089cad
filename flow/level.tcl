# ==============================================================================
# level.tcl    The level that a stage builds, from LEVEL (bmc by default)
# ==============================================================================
#
# bmc is the released two-pipe block, bmc_one_pipe the one-pipe derivative
# and bmc_90 the 90 MHz speed grade. The derivative reads the base's
# constraints, since no SDC of the block names an instance; the speed grade
# has a functional SDC of its own with the faster core clock. bmc_metal, the
# metal-only revision of the base, is only synthesized, from its patched copy.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bmc"}]
if {$level ni {bmc bmc_one_pipe bmc_90 bmc_metal}} {
    error "level: unknown level $level (bmc, bmc_one_pipe, bmc_90 or bmc_metal)"
}
set build build/$level

# The base's spare clusters and its output cells at the pins, the work of
# release 1.3, are built only with SPARES=1 (Makefile). Release 1.3 is not
# signed off, and the signed-off base carries neither.
set spares_built [expr {$level eq "bmc" && [info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]

# Functional constraints and the core clock's period in ps, which synthesis maps against
set func_sdc        [expr {$level eq "bmc_90" ? "constraints/bmc_90_func.sdc" : "constraints/bmc_func.sdc"}]
set core_period_ps  [expr {$level eq "bmc_90" ? 11111 : 13333}]
