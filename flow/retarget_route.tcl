# ==============================================================================
# retarget_route.tcl    Incremental routing of the ECO with its own diodes
# ==============================================================================

# The steps of eco_route, with the own antenna diodes of flow/eco.tcl. On the
# ECO's routes repair_antennas stopped with signal 11 in
# RepairAntennas::setDiodeLoc, in a fresh session too, and the global router
# counted violations on nets whose wires had been taken away.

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
    for {set pass 0} {$pass < 3 && [check_antennas -report_file $report]} {incr pass} {
        own_diodes $label $pass $report
    }
    check_antennas -report_file $report
}
