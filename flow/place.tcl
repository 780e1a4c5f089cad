# ==============================================================================
# place.tcl    Repair, detailed placement and placed reports of bmc
# ==============================================================================

source flow/level.tcl
read_db $build/global_place.odb
source flow/setup.tcl
apply_settings
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# SRAM read registers
# ------------------------------------------------------------------------------

# Read data leaves a macro half a cycle after its clock, and a data pin may
# drive no more than 27.6 fF. Global placement pulls the read registers
# towards their consumers, up to 100 um away, so each one is moved to its
# pin, just off the macro edge, and the legalizer finds it a site there.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $srams} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} continue
        set load [lindex $loads 0]
        set register [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || [$register isFixed]} continue

        lassign [$iterm getAvgXY] found x y
        set height [[$register getMaster] getHeight]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $height - 2000}]
        } else {
            set y [expr {[$box yMax] + 2000}]
        }
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        incr moved
    }
}
puts "read registers moved to their SRAM pins: $moved"

# ------------------------------------------------------------------------------
# Output port drivers
# ------------------------------------------------------------------------------

# In the one-pipe derivative and the speed grade, and in the base with
# SPARES=1, each output port's buffer is moved to its pin, just inside the
# core, so that the wire to the port stays short. In the signed-off base the
# routed repair left coef_data[37] at 0.73 ns at ss, with its driver far from
# the pin and nothing it could buffer at a port. The scan outputs are tied
# low until the scan stage, which puts their buffers at the pins.
if {$level in {bmc_one_pipe bmc_90} || $spares_built} {
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set port_drivers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
        set drivers [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1 || [llength [[$bterm getNet] getITerms]] != 1} {
            error "output ports: [$bterm getName] is not driven by one buffer alone"
        }
        set driver [[lindex $drivers 0] getInst]
        set width  [[$driver getMaster] getWidth]
        set height [[$driver getMaster] getHeight]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $driver setLocation $x $y
        incr port_drivers
    }
    puts "output port drivers moved to their pins: $port_drivers"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
estimate_parasitics -placement

# Case analysis holds test_mode and scan_en constant here, which hides their
# nets from repair. They are freed while repair builds their buffer trees.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $build/place.odb.new
file rename -force $build/place.odb.new $build/place.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

set report [open $reports/place_timing.rpt w]
puts $report "Placed timing of bmc in func mode at ss_100C_1v60, ideal clocks\n"
foreach clock {clk_core clk_band} {
    set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    puts $report [format "%-10s worst setup slack %8.3f ns" $clock [get_property $path slack]]
}
close $report

report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {clk_core clk_band} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 \
        -fields {fanout cap slew input_pins} -digits 3 > $reports/place_$clock.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
