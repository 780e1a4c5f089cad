# ==============================================================================
# routed_views.tcl    Views, routed database and parasitics at one corner
# ==============================================================================
#
# Sourced by the scripts that time a routed database. CORNER names a Liberty
# corner of the kit, DATABASE the database, SPEF its parasitics at that
# corner and SDC the constraints, which are read with the clocks propagated.
# The SRAMs have their typical view at every corner.

set kit    $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(CORNER)
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The SDC propagates the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
