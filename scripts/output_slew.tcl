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

if {![info exists ::env(SDC)]} { set ::env(SDC) constraints/bmc_func.sdc }
source checks/routed_views.tcl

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
