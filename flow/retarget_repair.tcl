# ==============================================================================
# retarget_repair.tcl    Repair of the retargeted bmc in one mode
# ==============================================================================

# The moved nets are first timed here, on their extracted routes. Slew,
# capacitance and setup are repaired in the functional mode, and hold and
# removal in each mode, each in a process of its own as in the base flow.
# A round that changes cells is extracted again and followed by another,
# since repair_design sized the first round's buffers on wire-load estimates:
# buffers that it took for enough drove 700 um routes at 2.3 ns in run E01.

set mode  $::env(MODE)
set round $::env(ROUND)
read_db build/bmc_eco/retarget.odb
source flow/setup.tcl
source flow/corners.tcl
source flow/timing_report.tcl
apply_settings
source flow/eco.tcl
source flow/retarget_route.tcl
set ::clock_tree_built 1
# Parasitics come before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks as it is read.
read_spef -corner ss build/bmc_eco/retarget_ss_100C_1v60.spef
read_spef -corner ff build/bmc_eco/retarget_ff_n40C_1v95.spef
read_sdc constraints/bmc_eco_$mode.sdc

set build   build/bmc_eco
set reports $build/reports

report_slack_table $reports/retarget_${mode}_$round.txt "Timing of the retargeted bmc in $mode before repair round $round, extracted parasitics"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set cells [llength [$block getInsts]]
eco_begin

# The test ports are freed, so that nets which only the test modes use count too
if {$mode eq "func"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    puts "$mode round $round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations at ss"
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {test_mode scan_en}]

    puts "$mode round $round: worst setup slack [format %.3f [worst_slack -max]] ns"
    repair_timing -setup -setup_margin 0.05
}

set hold [worst_slack -min]
puts "$mode round $round: worst hold and removal slack [format %.3f $hold] ns"
if {$hold < 0.02} {
    unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.0
}

# ------------------------------------------------------------------------------
# Routing of what changed
# ------------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    if {![eco_unchanged $inst]} { incr changed }
}
puts "$mode round $round: cells added or changed: $changed, cells before: $cells"
if {$changed == 0} {
    puts "$mode round $round: nothing to change"
    exit
}

retarget_route retarget_${mode}_$round
write_db $build/retarget.odb.new
file rename -force $build/retarget.odb.new $build/retarget.odb
