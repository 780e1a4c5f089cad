# ==============================================================================
# model.tcl    Timing model and abstract of bmc at one corner
# ==============================================================================

# One session for each corner, since a model written with several corners
# loaded takes the slow corner's clock-to-output
set corner $::env(CORNER)
source flow/level.tcl
set views  $build/views

read_db $build/final.odb

set kit   $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(THREADS)

set cell_libs {
    ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
    tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
    ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner]
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $build/lib/${sram}_TT_1p8V_25C.lib
}
read_spef $views/bmc_$corner.spef

# The model is timed without the port drivers, since it would otherwise count
# the clock port's driver into every arc
set channel [open $func_sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set channel [open $views/bmc_model.sdc w]
puts $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $views/bmc_model.sdc

write_timing_model -library_name bmc_$corner -cell_name bmc $views/bmc_$corner.lib
if {$corner eq "ss_100C_1v60"} {
    write_abstract_lef -bloat_occupied_layers $views/bmc.lef
}
