# ==============================================================================
# finish.tcl    Fill, final database, DEF and netlist of bmc
# ==============================================================================

read_db build/bmc/route.odb
source flow/setup.tcl
apply_settings
set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set ::clock_tree_built 1
read_sdc constraints/bmc_func.sdc
read_spef build/bmc/route_ss_100C_1v60.spef

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Electrical repair on the routed wires
# ------------------------------------------------------------------------------

# The detailed router leaves some nets far longer than their guides. In the
# trials 80 pins broke the 0.75 ns slew limit at the slow corner, up to 2.6 ns
# on a 370 um net in the channel between u_work10 and u_work11 that was routed
# with 1.7 mm of met1 and met2 where its guide took 450 um of met4. Repair runs
# on the extracted wires, and only the nets that it touches are routed again.
set places {}
foreach inst [$block getInsts] {
    dict set places $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $places $inst] && [dict get $places $inst] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/finish_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/finish_drc.rpt -verbose 1
}
check_antennas -report_file $reports/finish_antennas.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The database and the DEF are written before any extraction, which drops the
# router's patches
write_db  build/bmc/final.odb.new
write_def build/bmc/final.def
write_verilog -remove_cells $fillers build/bmc/final.v
file rename -force build/bmc/final.odb.new build/bmc/final.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core, without fill
set kinds {cells diodes taps macros fill}
foreach kind $kinds {
    dict set count $kind 0
    dict set area  $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [expr {[$master isBlock] ? "BLOCK" : [$master getType]}] {
        BLOCK            { set kind macros }
        CORE_SPACER      { set kind fill }
        CORE_WELLTAP     { set kind taps }
        CORE_ANTENNACELL { set kind diodes }
        default          { set kind cells }
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set report [open $reports/final.txt w]
puts $report [format "%-12s %8s %12s" kind count area_um2]
foreach kind $kinds {
    puts $report [format "%-12s %8d %12.0f" $kind [dict get $count $kind] [dict get $area $kind]]
}
set used [expr {[dict get $area cells] + [dict get $area diodes] + [dict get $area taps] + [dict get $area macros]}]
puts $report [format "\n%-12s %21.0f" "core" $core_area]
puts $report [format "%-12s %20.2f%%" "utilization" [expr {100 * $used / $core_area}]]
close $report
report_wire_length -summary -detailed_route
