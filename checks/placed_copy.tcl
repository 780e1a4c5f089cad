# ==============================================================================
# placed_copy.tcl    Copy of a routed database without its signal wires
# ==============================================================================

# The floorplan check was written for placed databases and stops at a routed
# wire, so it reads such a copy of a final database
read_db $::env(DATABASE)
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_db $::env(COPY)
