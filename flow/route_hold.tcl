# ==============================================================================
# route_hold.tcl    Hold and removal repair of the routed bmc per mode
# ==============================================================================

# The clock-tree stage repairs hold on placement parasitics. In the test
# modes the resets reach their flops straight from the pins, and the routed
# wires and clock arrivals moved removal by up to 0.3 ns in the trials, and
# the clock buffers that repair adds after routing move hold in every mode.
# Each mode is checked on the extracted wires at both corners in a process of
# its own, and any miss is repaired with delay cells and routed again.
#
# With FAST_ALONE set, the mode is checked again with the fast corner alone,
# as sign-off times it. With both corners loaded, the port budgets count from
# the register nearest the mean clock arrival at both, which need not be the
# one that the fast corner alone picks. That pass has no slow corner for its
# setup margin, so it follows the pass with both and repairs only what that
# left.

set mode $::env(MODE)
set alone [expr {[info exists ::env(FAST_ALONE)] && $::env(FAST_ALONE) eq "1"}]
set tag [expr {$alone ? "${mode}_ff" : $mode}]
source flow/level.tcl
read_db $build/repair.odb
source flow/setup.tcl
if {$alone} {
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    define_scene ff -mode default -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 {*}[lmap sram $srams { string cat $sram _TT_1p8V_25C_lib }]]
} else {
    source flow/corners.tcl
}
apply_settings
source flow/eco.tcl
set ::clock_tree_built 1
# Parasitics come before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks as it is read.
# Read the other way round, the pick counted no wires, and in run R19 this
# stage read +0.071 ns from scan_in[5] to u_ring.ring_out_data[19]/SCD in
# shift, where sign-off read -0.004 ns.
if {!$alone} {
    read_spef -corner ss $build/repair_ss_100C_1v60.spef
}
read_spef -corner ff $build/repair_ff_n40C_1v95.spef
read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/bmc_$mode.sdc"}]

set before [worst_slack -min]
puts "$tag: scenes [get_scenes *]"
puts "$tag: worst hold and removal slack on the routed wires [format %.3f $before] ns"
report_checks -path_delay min -group_path_count 10 -format end > $reports/route_hold_$tag.rpt
if {$before >= 0.02} {
    puts "$tag: clean"
    exit
}

eco_begin
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
# The speed grade keeps the routed repair's setup margin (flow/repair.tcl)
repair_timing -hold -hold_margin 0.08 -setup_margin [expr {$level eq "bmc_90" ? 0.05 : 0.0}]
eco_route route_hold_$tag

write_db $build/repair.odb.new
file rename -force $build/repair.odb.new $build/repair.odb
