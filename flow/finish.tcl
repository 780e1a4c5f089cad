# ==============================================================================
# finish.tcl    Fill, final database, DEF and netlist of bmc
# ==============================================================================

source flow/level.tcl
read_db $build/repair.odb
source flow/setup.tcl
apply_settings

set block [ord::get_db_block]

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
write_db  $build/final.odb.new
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
file rename -force $build/final.odb.new $build/final.odb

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
