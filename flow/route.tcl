# ==============================================================================
# route.tcl    Global routing, antenna repair and detailed routing of bmc
# ==============================================================================

source flow/level.tcl
read_db $build/cts.odb
source flow/setup.tcl
source flow/corners.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl
apply_settings
set ::clock_tree_built 1
read_sdc $func_sdc
# The speed grade keeps the delay cells for hold repair alone: in runs G05 and
# G06 a buffer on the lane's multiplicand select became a delay cell in this
# stage, 0.29 ns slower at ss
if {$level ne "bmc_90"} {
    unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router, heaviest on
# the lower layers where the pins and rails are. met4 is not held back. A gcell
# has only seven or eight met4 tracks, so any adjustment takes a whole one, and
# the channel between u_work10 and u_work11 then filled its met4 and sent long
# nets round the macros on met1 and met2.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00

# Clock nets may use met2 as well. Held to met3 and met4, the 750 leaf nets
# left 162 gcells over capacity at the SRAM edges after five rounds, and each
# further round took 40 s.
set_routing_layers -signal met1-met4 -clock met2-met4

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $reports/route_congestion.rpt

# Repair with global-route parasitics
estimate_parasitics -global_routing
report_slack_table $reports/route_global_timing.txt "Timing of bmc at global route, global-route parasitics"

# The enable's case analysis is lifted so that its nets are repaired too
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The speed grade repairs to a wider margin. In its first layout (run G02)
# the extracted wires read 0.17 ns worse than global-route parasitics on the
# lane's product tree 0, where this repair had left +0.053 ns and sign-off
# found -0.118 ns.
set route_setup_margin [expr {$level eq "bmc_90" ? 0.25 : 0.05}]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100

# The scan enable is freed for hold repair, as in the tree stage. The speed
# grade's hold repair keeps the margin that the setup repair made.
unset_case_analysis [get_ports scan_en]
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_timing -hold -hold_margin 0.1 -setup_margin [expr {$level eq "bmc_90" ? $route_setup_margin : 0.0}]
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/route_antennas_global.rpt
global_connect

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Antennas on the routed wires
# Detailed routing leaves the guides in places, and the first trial left 70
# nets over the ratio. Each round repairs them on the real wires and routes
# the changed nets again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/route.odb.new
file rename -force $build/route.odb.new $build/route.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_slack_table $reports/route_timing.txt "Timing of bmc after routing, global-route parasitics"
report_clock_tree $reports/route_clocks.txt
report_design_area
