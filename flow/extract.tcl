# ==============================================================================
# extract.tcl    Parasitics of the routed bmc under repair
# ==============================================================================

# The slow corner always, and the fast one where FAST is set
source flow/level.tcl
read_db $build/repair.odb
set_thread_count $::env(THREADS)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
extract_parasitics -ext_model_file $rules.max.calibre
write_spef $build/repair_ss_100C_1v60.spef

if {[info exists ::env(FAST)]} {
    extract_parasitics -ext_model_file $rules.min.calibre
    write_spef $build/repair_ff_n40C_1v95.spef
}
