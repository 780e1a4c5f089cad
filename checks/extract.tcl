# ==============================================================================
# extract.tcl    Parasitics of the routed database at one corner
# ==============================================================================

set kit    $::env(PDK_ROOT)/sky130A
set corner $::env(CORNER)
set rc     [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# Kit rules of the corner's RC
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $::env(SPEF).new
file rename -force $::env(SPEF).new $::env(SPEF)
