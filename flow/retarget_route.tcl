# ==============================================================================
# retarget_route.tcl    Incremental routing of the ECO with its own diodes
# ==============================================================================

# The steps of eco_route, but antenna violations get a diode beside each
# violating gate from here. On the ECO's routes repair_antennas stopped with
# signal 11 in RepairAntennas::setDiodeLoc, in a fresh session too, and the
# global router counted violations on nets whose wires had been taken away.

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

# Gate pins that check_antennas reports as violating
proc violating_gates {report} {
    set channel [open $report]
    set gates {}
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $gates} { lappend gates $pin }
    }
    close $channel
    return $gates
}

proc retarget_route {label} {
    set block [ord::get_db_block]
    set report $::reports/${label}_antennas.rpt

    set changed {}
    foreach inst [$block getInsts] {
        if {![eco_unchanged $inst]} { lappend changed $inst }
    }
    legalize_only $changed

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
        }
    }
    foreach net $::eco_nets { dict set touched $net 1 }
    puts "$label: nets routed again: [dict size $touched]"
    reroute [dict keys $touched]
    detailed_route -output_drc $::reports/${label}_drc.rpt -verbose 1

    # Diodes
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    for {set pass 0} {$pass < 3 && [check_antennas -report_file $report]} {incr pass} {
        global_route -start_incremental
        set diodes {}
        set nets {}
        foreach name [violating_gates $report] {
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "$label: no instance for the antenna pin $name" }
            set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
            set diode [odb::dbInst_create $block $diode_master ${label}_diode_${pass}_[llength $diodes]]
            if {$diode eq "NULL"} { error "$label: the diode name ${label}_diode_${pass}_[llength $diodes] is taken" }
            [$diode findITerm DIODE] connect [$iterm getNet]
            clamp_to_core $diode {*}[$inst getLocation]
            lappend diodes $diode
            lappend nets [$iterm getNet]
        }
        puts "$label: pass $pass: diodes added: [llength $diodes]"
        legalize_only $diodes
        reroute [lsort -unique $nets]
        detailed_route -output_drc $::reports/${label}_drc.rpt -verbose 1
    }
    check_antennas -report_file $report
}
