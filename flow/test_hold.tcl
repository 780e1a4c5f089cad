# ==============================================================================
# test_hold.tcl    Hold and removal repair of bmc in one test mode
# ==============================================================================

# The clock-tree stage repairs hold in the functional mode only. In the test
# modes each reset reaches the flops of its domain straight from its pin and
# is timed like any other input, with removal against its port budget, while
# the functional mode leaves these paths untimed for hold. The first routed
# build missed removal by 0.48 ns at ss_100C_1v60 and 0.19 ns at ff_n40C_1v95
# from rst_band_n to the four flops next to it in both test modes. Each mode
# runs in a process of its own, so that no exception of another mode stays
# loaded, and keeps the setup slack of that mode. The margin is the
# functional one: at 0.2 ns repair put 1,113 delay cells on shift paths
# that sat between 0.1 and 0.2 ns.

set mode $::env(MODE)
source flow/level.tcl
read_db $build/cts.odb
source flow/setup.tcl
source flow/corners.tcl
apply_settings
set ::clock_tree_built 1
read_sdc constraints/bmc_$mode.sdc
estimate_parasitics -placement

puts "$mode: worst hold and removal slack before repair [format %.3f [worst_slack -min]] ns"
report_checks -path_delay min -group_path_count 10 -format end
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
puts "$mode: worst hold and removal slack after repair [format %.3f [worst_slack -min]] ns"

pad_cells
detailed_placement
check_placement -verbose

write_db $build/cts.odb.new
file rename -force $build/cts.odb.new $build/cts.odb
