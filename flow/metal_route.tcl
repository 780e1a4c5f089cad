# ==============================================================================
# metal_route.tcl    Changed nets routed with every other net held
# ==============================================================================

# The router moves neighbouring nets and clock wires when it is let loose on
# a routed design, so every net but the changed ones becomes a special net
# whose shapes it must route around. That only works on a database read from
# DEF.
set build   build/bmc_metal
set reports $build/reports
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set srams   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set label   [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "route"}]

set_thread_count $::env(THREADS)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
}
read_def $build/connected.def
set block [ord::get_db_block]

set changed {}
set channel [open $build/route_nets.txt]
foreach name [split [read $channel] \n] {
    if {$name ne ""} { dict set changed $name 1 }
}
close $channel

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

set path   [odb::dbWirePath]
set segment [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set via_box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$label: $held nets held, [dict size $changed] to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/${label}_congestion.rpt

# A violation that sixteen rounds of the router leave beside a held net is
# one that only moving that net can clear
detailed_route -output_drc $reports/${label}_drc.rpt -droute_end_iter 16 -verbose 1

# Antennas are first repaired by routing alone, with jumpers to the next
# layer up on the changed nets. The held nets are special, so no jumper
# touches them.
foreach sram $srams {
    foreach mterm [[[ord::get_db] findMaster $sram] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getDefaultAntennaModel] eq "NULL"} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
        }
    }
}
if {[check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 1
    detailed_route -output_drc $reports/${label}_drc.rpt -droute_end_iter 16 -verbose 1
}

# A held net that a new wire cannot clear joins the changed nets, and make
# runs this script again
set violations 0
set released {}
set channel [open $reports/${label}_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "$label: no net $name of $reports/${label}_drc.rpt" }
        set name [$net getName]
        if {![dict exists $changed $name] && [$net getSigType] ni {POWER GROUND} && $name ni $released} {
            lappend released $name
        }
    }
}
close $channel
if {[llength $released]} {
    set list [open $build/route_nets.txt a]
    foreach name $released { puts $list $name }
    close $list
    puts "$label: held nets beside new wires, to be routed again: $released"
    exit 0
}
if {$violations} { error "$label: $violations routing violations left, see $reports/${label}_drc.rpt" }

# ------------------------------------------------------------------------------
# Routed nets
# ------------------------------------------------------------------------------

# The DEF of the scratch session carries the new wires, which make splices
# into the connected DEF. The held nets stay as the connected DEF has them.
set list [open $build/routed_nets.txt w]
foreach name [dict keys $changed] { puts $list $name }
close $list
write_def $build/${label}_scratch.def
