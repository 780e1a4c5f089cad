# ==============================================================================
# power_sources.tcl    Supply feed points of a level's power grid, as TOML
# ==============================================================================
#
# Prints the [power] sources of a sign-off configuration: the chip feeds each
# met5 strap at its west and east end, 0.8 um inside the die. The lists in
# signoff/bmc_one_pipe.toml are this script's output on that level's pdn.odb:
#
#     DATABASE=build/bmc_one_pipe/pdn.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set west  [expr {[$die xMin] / double($dbu) + 0.80}]
set east  [expr {[$die xMax] / double($dbu) - 0.80}]

foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set rows {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            # Only straps that reach both die edges, where the chip meets them
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        }
    }
    set rows [lsort -real -unique $rows]
    if {![llength $rows]} { error "power sources: no met5 strap on $name" }
    puts "sources.$name = \["
    foreach y $rows {
        puts [format {    ["met5", %.2f, %.2f], ["met5", %.2f, %.2f],} $west $y $east $y]
    }
    puts "\]"
}
