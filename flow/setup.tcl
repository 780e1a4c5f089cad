# ==============================================================================
# setup.tcl    Views and estimates shared by the OpenROAD stages
# ==============================================================================

source flow/level.tcl
set reports  $build/reports
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $::env(THREADS)
file mkdir $reports

# Timing views at the slow corner
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $srams {
    read_liberty $build/lib/${sram}_TT_1p8V_25C.lib
}

# Padding of each legalization. A cell whose NPC layer steps within 0.27 um
# of an edge that it reaches leaves a notch under the npc.2 spacing beside a
# neighbour whose NPC reaches higher there. In the kit's library only conb_1
# (both sides) and and2_0 (its own left side) have such a step. and2_0 is
# padded on both sides, since a flipped and2_0 (FN or S) has its own left edge
# on the right.
proc pad_cells {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1 -right 1
}

# Settings of the placement and routing stages, once a floorplan is loaded
proc apply_settings {} {
    # Delay cells are kept for hold repair after the tree
    set_dont_use {
        sky130_fd_sc_hd__probe_p_*
        sky130_fd_sc_hd__probec_p_*
        sky130_fd_sc_hd__lpflow_*
        sky130_fd_sc_hd__clkdlybuf4s*
        sky130_fd_sc_hd__dlygate*
        sky130_fd_sc_hd__dlymetal*
    }

    # Wire estimates
    set_layer_rc -layer li1  -resistance 7.176e-02 -capacitance 1.499e-04
    set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.724e-04
    set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.362e-04
    set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.150e-04
    set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.481e-04
    set_layer_rc -layer met5 -resistance 1.781e-05 -capacitance 1.541e-04
    set_layer_rc -via mcon -resistance 9.249e-03
    set_layer_rc -via via  -resistance 4.500e-03
    set_layer_rc -via via2 -resistance 3.369e-03
    set_layer_rc -via via3 -resistance 3.766e-04
    set_layer_rc -via via4 -resistance 5.800e-06
    set_wire_rc -signal -layer met2
    set_wire_rc -clock  -layer met3

    # Signals stay on met1 to met4, and met5 carries power only
    set_routing_layers -signal met1-met4 -clock met3-met4
}
