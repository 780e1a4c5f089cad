# ==============================================================================
# route_hold.tcl    Hold and removal repair of the routed bmc per mode
# ==============================================================================

# The clock-tree stage repairs hold on placement parasitics. In the test
# modes the resets reach their flops straight from the pins, and the routed
# wires and clock arrivals moved removal by up to 0.3 ns in the trials, and
# the clock buffers that repair adds after routing move hold in every mode.
# Each mode is checked on the extracted wires at both corners in a process of
# its own, and any miss is repaired with delay cells and routed again.

set mode $::env(MODE)
source flow/level.tcl
read_db $build/repair.odb
source flow/setup.tcl
source flow/corners.tcl
apply_settings
source flow/eco.tcl
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/bmc_$mode.sdc"}]
read_spef -corner ss $build/repair_ss_100C_1v60.spef
read_spef -corner ff $build/repair_ff_n40C_1v95.spef

set before [worst_slack -min]
puts "$mode: worst hold and removal slack on the routed wires [format %.3f $before] ns"
report_checks -path_delay min -group_path_count 10 -format end > $reports/route_hold_$mode.rpt
if {$before >= 0.02} {
    puts "$mode: clean"
    exit
}

eco_begin
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
# The speed grade keeps the routed repair's setup margin (flow/repair.tcl)
repair_timing -hold -hold_margin 0.08 -setup_margin [expr {$level eq "bmc_90" ? 0.05 : 0.0}]
eco_route route_hold_$mode

write_db $build/repair.odb.new
file rename -force $build/repair.odb.new $build/repair.odb
