# ==============================================================================
# output_slew.tcl    Largest output-port slew of a routed level
# ==============================================================================
#
#     DATABASE=build/bmc_one_pipe/final.odb SPEF=build/checks/bmc_one_pipe/parasitics/ss_100C_1v60.spef \
#         CORNER=ss_100C_1v60 openroad -no_init -no_splash -exit scripts/output_slew.tcl
#
# SDC names the level's functional constraints (constraints/bmc_func.sdc by
# default; constraints/bmc_eco_func.sdc for the ECO revision and
# constraints/bmc_90_func.sdc for the speed grade).

set kit    $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(CORNER)

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bmc_func.sdc"}]

# Outputs at the constraints' 20 fF, worst first
set ports {}
foreach port [all_outputs] {
    lappend ports [list [get_property $port slew_max] [get_full_name $port]]
}
if {![llength $ports]} { error "output slew: no output ports" }
set ports [lsort -real -decreasing -index 0 $ports]
puts [format "%-22s %9s" port slew_ns]
foreach entry [lrange $ports 0 4] {
    lassign $entry slew name
    puts [format "%-22s %9.3f" $name $slew]
}
puts [format "largest output slew at %s: %.3f ns at %s, over %d outputs" $corner {*}[lrange [lindex $ports 0] 0 1] [llength $ports]]
