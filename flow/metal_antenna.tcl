# ==============================================================================
# metal_antenna.tcl    Spare diodes on the changed nets over the ratio
# ==============================================================================

# The routed nets are checked on the spliced DEF. A net over the ratio takes
# the free spare diode nearest the gate that it harms, connected in the
# connected database, and is routed again with the diode.
set build   build/bmc_metal
set reports $build/reports
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set srams   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
}
read_def $build/routed.def

# The SRAM abstracts state no gate area, as in the base's routing stage
foreach sram $srams {
    foreach mterm [[[ord::get_db] findMaster $sram] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getDefaultAntennaModel] eq "NULL"} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry 0.06
        }
    }
}

file delete -force $build/antenna_clean
if {![check_antennas -report_file $reports/antennas.rpt]} {
    close [open $build/antenna_clean w]
    puts "antenna: no violation on the routed nets"
    exit 0
}

# Violating nets and the gate pin named last before each violation
set harmed {}
set net ""
set pin ""
set channel [open $reports/antennas.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} { set pin "" }
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name mterm]} { set pin [list $inst_name $mterm] }
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne "" && ![dict exists $harmed $net]} {
        dict set harmed $net $pin
    }
}
close $channel
if {![dict size $harmed]} { error "antenna: violations reported, but no net and pin read from $reports/antennas.rpt" }

# ------------------------------------------------------------------------------
# Diodes in the connected database
# ------------------------------------------------------------------------------

set connected_db [odb::dbDatabase_create]
odb::read_db $connected_db $build/connected.odb
set block [[$connected_db getChip] getBlock]

proc find_by_name {kind name} {
    global block
    foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    error "antenna: no [string tolower $kind] $name in the connected database"
}

set free {}
foreach inst [$block getInsts] {
    if {![string match spare_*_diode_2_* [$inst getName]]} continue
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} { lappend free $inst }
}

set list [open $build/route_nets.txt a]
dict for {net_name pin} $harmed {
    lassign $pin inst_name mterm
    set net [find_by_name Net $net_name]
    lassign [[find_by_name Inst $inst_name] getLocation] x y
    set best ""
    set best_distance inf
    foreach diode $free {
        lassign [$diode getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set best $diode; set best_distance $distance }
    }
    if {$best eq ""} { error "antenna: no free spare diode left for $net_name" }
    set free [lsearch -all -inline -not -exact $free $best]

    set diode_pin [$best findITerm DIODE]
    set tie [$diode_pin getNet]
    foreach object [list $best $tie $net] { $object setDoNotTouch 0 }
    $diode_pin disconnect
    $diode_pin connect $net
    foreach changed [list $net $tie] {
        if {[$changed getWire] ne "NULL"} { odb::dbWire_destroy [$changed getWire] }
        puts $list [$changed getName]
    }
    puts [format "antenna: %s takes %s, %.1f um from %s/%s" $net_name [$best getName] [expr {$best_distance / 1000.0}] $inst_name $mterm]
}
close $list

odb::write_db $connected_db $build/connected.odb
odb::write_def $block $build/connected.def
