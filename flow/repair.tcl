# ==============================================================================
# repair.tcl    Electrical repair of the routed bmc on extracted wires
# ==============================================================================

read_db build/bmc/repair.odb
source flow/setup.tcl
apply_settings
set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set ::clock_tree_built 1
read_sdc constraints/bmc_func.sdc
read_spef build/bmc/repair_ss_100C_1v60.spef

set block [ord::get_db_block]
set round $::env(ROUND)

# ------------------------------------------------------------------------------
# Violations on the extracted wires
# ------------------------------------------------------------------------------

# The test ports are freed, so that nets which only the test modes use count too
unset_case_analysis [get_ports {test_mode scan_en}]
set slew     [sta::max_slew_violation_count]
set capacity [sta::max_capacitance_violation_count]
puts "round $round: $slew slew and $capacity capacitance violations at ss_100C_1v60"
report_check_types -max_slew -max_capacitance -violators > $reports/repair_$round.rpt
if {$slew + $capacity == 0} {
    puts "round $round: clean"
    exit
}

# ------------------------------------------------------------------------------
# Repair and routing of the touched nets
# ------------------------------------------------------------------------------

# The detailed router leaves some nets far longer than their guides, and the
# antenna diodes that it adds load them further. In the trials 80 pins broke
# the 0.75 ns slew limit at the slow corner, up to 2.6 ns on a 370 um net in
# the channel between u_work10 and u_work11 that was routed with 1.7 mm of met1
# and met2 where its guide took 450 um of met4. Repair runs on the extracted
# wires, and only the nets that it touches are routed again.
set places {}
foreach inst [$block getInsts] {
    dict set places $inst [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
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
puts "round $round: nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
    detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
}
check_antennas -report_file $reports/repair_antennas.rpt

write_db build/bmc/repair.odb.new
file rename -force build/bmc/repair.odb.new build/bmc/repair.odb
