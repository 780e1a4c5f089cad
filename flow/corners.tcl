# ==============================================================================
# corners.tcl    Slow and fast scenes for the stages after placement
# ==============================================================================

# The slow views are already read. The SRAMs have one typical view, which
# both scenes share.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_views [lmap sram $srams { string cat $sram _TT_1p8V_25C_lib }]
define_scene ss -mode default -liberty [list sky130_fd_sc_hd__ss_100C_1v60 {*}$sram_views]
define_scene ff -mode default -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 {*}$sram_views]
