# ==============================================================================
# retarget_finish.tcl    Fill, final views and scan order of bmc_eco
# ==============================================================================

read_db build/bmc_eco/retarget.odb
source flow/setup.tcl
apply_settings

set build   build/bmc_eco
set reports $build/reports
set block   [ord::get_db_block]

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

write_db  $build/final.odb.new
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
file rename -force $build/final.odb.new $build/final.odb

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

# Each chain is traced from its input port through buffers and delay cells to
# the next SCD pin, so that the order is the database's and not the base's
proc next_flops {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {__sdf} $master] && $pin eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9])_[0-9]+$} $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

set order [open $build/scan_chains.txt w]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
        set flops [next_flops $net]
        if {[llength $flops] == 0} break
        if {[llength $flops] > 1} { error "scan order: chain $chain forks into [llength $flops] flops" }
        set flop [lindex $flops 0]
        puts $order "$chain [$flop getName]"
        incr count
        set net [[$flop findITerm Q] getNet]
    }
    puts $report [format "chain %d  %5d flops" $chain $count]
}
close $order
close $report

report_wire_length -summary -detailed_route
