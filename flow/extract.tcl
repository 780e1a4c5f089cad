# ==============================================================================
# extract.tcl    Slow-corner parasitics of the routed bmc under repair
# ==============================================================================

read_db build/bmc/repair.odb
set_thread_count $::env(THREADS)
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef build/bmc/repair_ss_100C_1v60.spef
