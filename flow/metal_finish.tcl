# ==============================================================================
# metal_finish.tcl    Final views and connection table of bmc_metal
# ==============================================================================

set build   build/bmc_metal
set reports $build/reports
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

set kit   $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
}
read_def $build/routed.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The synthesized cell area, which the base's database carries and a DEF
# does not
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $build/connected.odb
set area [odb::dbDoubleProperty_find [[$base_db getChip] getBlock] synth_cell_area_um2]
odb::dbDoubleProperty_create $block synth_cell_area_um2 [$area getValue]

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

write_db  $build/final.odb.new
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
file rename -force $build/final.odb.new $build/final.odb
file copy -force build/bmc/scan_chains.txt $build/scan_chains.txt

# ------------------------------------------------------------------------------
# Connection table
# ------------------------------------------------------------------------------

# Each spare that the change took, with the routed length of the net that
# it drives
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set path    [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    set paths   [odb::dbWirePathItr]
    set length  0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {![$shape isVia]} { incr length [expr {max([$shape getDX], [$shape getDY])}] }
        }
    }
    return [expr {$length / double($::dbu)}]
}

set channel [open $reports/connections.txt]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set table [open $reports/connections_routed.txt w]
puts $table [format "%-8s %-14s %-26s %-10s %8s  %s" gate cell spare cluster wire_um function]
set total 0.0
foreach row $rows {
    set function [join [lrange $row 4 end]]
    lassign $row gate cell spare cluster
    set inst [$block findInst $spare]
    set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : ([$inst findITerm Y] ne "NULL" ? "Y" : "Q")}]]
    set length [routed_length [$output getNet]]
    set total [expr {$total + $length}]
    puts $table [format "%-8s %-14s %-26s %-10s %8.1f  %s" $gate $cell $spare $cluster $length $function]
}
puts $table [format "\n%-61s %8.1f" "total" $total]
close $table
puts [read [open $reports/connections_routed.txt]]
