# ==============================================================================
# pdn.tcl    Power grid of bmc with met5 straps over the macros
# ==============================================================================

source flow/level.tcl
read_db $build/floorplan.odb
source flow/setup.tcl
apply_settings

# Supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$}   -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$}   -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
# The met5 straps run east to west over the whole core and end on the die
# edge, where the chip's supply meets them at both ends.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each macro's met4 ring is joined by the met5 straps that cross it.
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin on the grid
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $build/pdn.odb.new
file rename -force $build/pdn.odb.new $build/pdn.odb
