# ==============================================================================
# eco.tcl    Incremental routing of cells changed on the routed bmc
# ==============================================================================

set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00

# Place and master of every cell before the edits, and nets rewired by hand
proc eco_begin {} {
    if {![info exists ::eco_routed]} { set ::eco_routed 0 }
    set ::eco_nets {}
    set ::eco_places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_places $inst [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
}

proc eco_unchanged {inst} {
    return [expr {[dict exists $::eco_places $inst]
                  && [dict get $::eco_places $inst] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Cells that the edits left alone stay where they are, and only the nets of
# new, resized or moved cells are routed again
proc eco_place_and_route {label} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[eco_unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    pad_cells
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        if {[eco_unchanged $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
        }
    }
    foreach net $::eco_nets { dict set touched $net 1 }
    set pins {}
    if {[info exists ::level] && [dict exists $::eco_pin_access_pins $::level]} { set pins [dict get $::eco_pin_access_pins $::level] }
    foreach net [eco_nets_around_pins $pins] { dict set touched $net 1 }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "$label: nets routed again: [dict size $touched]"
    set ::eco_routed [expr {$::eco_routed + [dict size $touched]}]
    global_route -end_incremental

    # The router can stop at a pin for which it finds no access point
    # (DRT-1231), on a net that the edits did not touch, as in the
    # derivative's routed repair of runs P06 and P07, where the pin's net was
    # not among those routed again and its routes ran across the pin. The
    # nets of the named pins' cells are routed again first, then also every
    # net of the cells beside a changed cell. The database before each failed
    # attempt is kept for study.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $::reports/${label}_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$message ne "DRT-1231" || $attempt == 4} { error $message }
        write_db $::build/${label}_drt1231_$attempt.odb
        set nets [eco_nets_around_pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $output] { set pin }]]
        puts "$label: $message, nets of the cells at the named pins: [llength $nets]"
        if {$attempt >= 3 || ![llength $nets]} {
            set nets [lsort -unique [concat $nets [eco_neighbour_nets]]]
            puts "$label: $message, with the nets beside the changed cells: [llength $nets]"
        }
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
    }
}

# Pins whose cells lost their access point in the router of a routed round
# (DRT-1231) while their nets kept routes across them. The nets of the cells
# around them are routed again in every round of their level, since the
# router stopped at u_regs.set_count[11]/RESET_B again in the second round
# of run P08 after the first had routed them again.
set eco_pin_access_pins {
    bmc_one_pipe {{u_regs.set_count\[11\]/RESET_B}}
}

# Signal nets of the cells of the pins, and of the cells within 5 um across
# and one row of them
proc eco_nets_around_pins {pins} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL"} {
            puts "pin access: no cell for $pin"
            continue
        }
        set box [$inst getBBox]
        puts "pin access: $pin, [[$inst getMaster] getName] at ([$box xMin] [$box yMin]),\
              [expr {[eco_unchanged $inst] ? "unchanged" : "changed"}]"
        foreach other [$block getInsts] {
            set near [$other getBBox]
            if {[$near xMax] < [$box xMin] - 5000 || [$near xMin] > [$box xMax] + 5000
                || [$near yMax] < [$box yMin] - 2720 || [$near yMin] > [$box yMax] + 2720} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
            }
        }
    }
    return [dict keys $nets]
}

# Signal nets of the cells within 2 um across and one row of a changed cell
proc eco_neighbour_nets {} {
    set block [ord::get_db_block]
    set bin 10000
    set areas {}
    foreach inst [$block getInsts] {
        if {[eco_unchanged $inst]} continue
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2720}] \
                       [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2720}]]
        lassign $area x0 y0 x1 y1
        for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
            for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
                dict lappend areas $x,$y $area
            }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set hit 0
        foreach key [list "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" \
                          "[expr {[$box xMax] / $bin}],[expr {[$box yMax] / $bin}]"] {
            if {![dict exists $areas $key]} continue
            foreach area [dict get $areas $key] {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set hit 1
                    break
                }
            }
            if {$hit} break
        }
        if {!$hit} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    return [dict keys $nets]
}

# Macro input pins over the antenna ratio on the routed wires
proc macro_antenna_pins {report} {
    check_antennas -report_file $report
    set pins {}
    set pin ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name mterm]} {
            set inst [[ord::get_db_block] findInst [string map {\\ ""} $inst_name]]
            set pin [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? [$inst findITerm [string map {\\ ""} $mterm]] : ""}]
        } elseif {$pin ne "" && [string match *VIOLATED* $line] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $stream
    return $pins
}

proc eco_route {label} {
    eco_place_and_route $label
    eco_macro_antennas $label

    # The speed grade keeps repair_antennas, one pass in a process, as built
    # in run G16: a second pass in the same process stopped OpenROAD with
    # signal 11 (RepairAntennas::setDiodeLoc) in its runs G07, G08 and G09.
    if {$::level eq "bmc_90"} {
        if {[check_antennas]} {
            repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
            detailed_route -output_drc $::reports/${label}_drc.rpt -verbose 1
            incr ::eco_routed
        }
    } else {
        set report $::reports/${label}_antennas.rpt
        for {set pass 0} {$pass < 3 && [check_antennas -report_file $report]} {incr pass} {
            own_diodes $label $pass $report
            incr ::eco_routed
        }
    }
    check_antennas -report_file $::reports/${label}_antennas.rpt
}

# A macro pin over the ratio gets a buffer just off the macro's edge instead
# of a diode, which the antenna repair crashed placing beside an SRAM. The
# buffer drives only that pin.
proc eco_macro_antennas {label} {
    set pins [macro_antenna_pins $::reports/${label}_antennas_macro.rpt]
    if {[llength $pins]} {
        eco_begin
        set index 0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            set box [[$iterm getInst] getBBox]
            set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 5000 : [$box yMax] + 5000}]
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            while {[[ord::get_db_block] findInst ${label}_antenna_$index] ne "NULL"} { incr index }
            insert_buffer -net [string map {[ \\[ ] \\]} [[$iterm getNet] getName]] -load_pins [get_pins $name] \
                -buffer_cell sky130_fd_sc_hd__buf_4 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${label}_antenna_$index -net_name ${label}_antenna_${index}_net
            incr index
        }
        puts "$label: macro pins over the antenna ratio buffered: [llength $pins]"
        eco_place_and_route ${label}_antenna
    }
}

# ------------------------------------------------------------------------------
# Own antenna diodes
# ------------------------------------------------------------------------------

# repair_antennas stopped with signal 11 in RepairAntennas::setDiodeLoc on the
# ECO's routes, and on the base's routed repair in run R19, in a fresh process
# too. Outside the speed grade a diode goes beside each violating gate from
# here. Macro pins are buffered before (eco_macro_antennas).

proc is_diode {inst} { return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}] }

proc clamp_to_core {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Only the cells in free, which must be placed, move
proc legalize_only {free} {
    set moving {}
    foreach inst $free { dict set moving $inst 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc reroute {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
}

# Gate pins that check_antennas reports as violating, each with the number of
# diodes that its worst ratio needs. Under the technology LEF's tables a
# diode_2 (0.4347 um2) raises a metal's side-area limit by 174 and a cut's
# area limit by 15.7; a fifth more is added, and at most 24 go on a pin.
proc violating_gates {report} {
    set channel [open $report]
    set gates {}
    set pin ""
    set ratio 0.0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {Partial area ratio:\s*([0-9.]+)} $line -> ratio]} continue
        if {$pin eq "" || ![regexp {Required ratio:\s*([0-9.]+)\s+\((Side area|Gate area)\)\s+\(VIOLATED\)} $line -> limit kind]} continue
        set step [expr {$kind eq "Side area" ? 174.0 : 15.7}]
        set count [expr {min(24, int(ceil(1.2 * ($ratio - $limit) / $step)))}]
        set count [expr {max(1, $count)}]
        if {![dict exists $gates $pin] || [dict get $gates $pin] < $count} { dict set gates $pin $count }
    }
    close $channel
    return $gates
}

# One pass: the diodes that each gate in the report needs, beside it and
# legalized alone, and the nets routed again
proc own_diodes {label pass report} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    global_route -start_incremental
    set diodes {}
    set nets {}
    set index 0
    dict for {name count} [violating_gates $report] {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "$label: no instance for the antenna pin $name" }
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        for {set added 0} {$added < $count} {incr added} {
            while {[$block findInst ${label}_diode_${pass}_$index] ne "NULL"} { incr index }
            set diode [odb::dbInst_create $block $diode_master ${label}_diode_${pass}_$index]
            [$diode findITerm DIODE] connect [$iterm getNet]
            clamp_to_core $diode {*}[$inst getLocation]
            lappend diodes $diode
        }
        lappend nets [$iterm getNet]
    }
    puts "$label: pass $pass: diodes added: [llength $diodes]"
    legalize_only $diodes
    reroute [lsort -unique $nets]
    detailed_route -output_drc $::reports/${label}_drc.rpt -verbose 1
}
