# ==============================================================================
# views.tcl    Parasitics, routed timing and SDC of bmc at one corner
# ==============================================================================

set corner $::env(CORNER)
source flow/level.tcl
set views  $build/views
file mkdir $views

read_db $build/final.odb

set reports $build/reports
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set srams   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set_thread_count $::env(THREADS)

# Corner views: cells, typical-only SRAMs, and the extraction rules
set corners {
    ss_100C_1v60 {max sky130_fd_sc_hd__ss_100C_1v60.lib}
    tt_025C_1v80 {nom sky130_fd_sc_hd__tt_025C_1v80.lib}
    ff_n40C_1v95 {min sky130_fd_sc_hd__ff_n40C_1v95.lib}
}
lassign [dict get $corners $corner] rc cell_lib
read_liberty $kit/sky130_fd_sc_hd/lib/$cell_lib
foreach sram $srams {
    read_liberty $build/lib/${sram}_TT_1p8V_25C.lib
}
define_scene $corner -mode default -liberty [list [file rootname $cell_lib] {*}[lmap sram $srams { string cat $sram _TT_1p8V_25C_lib }]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $views/bmc_$corner.spef
read_spef $views/bmc_$corner.spef

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $func_sdc
source flow/timing_report.tcl
source flow/clock_report.tcl
report_slack_table $reports/final_timing_$corner.txt "Timing of bmc after routing at $corner, extracted parasitics"
report_clock_tree $reports/final_clocks_$corner.txt
write_sdc -no_timestamp $views/bmc_$corner.sdc
