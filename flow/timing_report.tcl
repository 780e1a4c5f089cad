# ==============================================================================
# timing_report.tcl    Worst setup and hold slack by clock and scene
# ==============================================================================

proc report_slack_table {file title} {
    set report [open $file w]
    puts $report "$title\n"
    puts $report [format "%-10s %-6s %10s %10s" clock scene setup_ns hold_ns]
    foreach clock {clk_core clk_band} {
        foreach scene [get_scenes *] {
            set slacks {}
            foreach side {max min} {
                set path [lindex [find_timing_paths -path_delay $side -path_group $clock -scenes $scene -group_path_count 1] 0]
                lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
            }
            puts $report [format "%-10s %-6s %10s %10s" $clock $scene {*}$slacks]
        }
    }
    puts $report ""
    close $report
    foreach side {max min} {
        report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
    }
    report_tns >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
