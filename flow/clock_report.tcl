# ==============================================================================
# clock_report.tcl    Clock insertion delay and skew by scene
# ==============================================================================

# Late arrival of a clock's rising edge at a pin in one scene, in ns
proc clock_arrival {pin clock scene} {
    set vertex  [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $scene && [lindex $tag 3] eq $clock && [regexp {\(clock prop\)} $tag]} {
            set time [expr {[$path arrival] * 1e9}]
            set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
        }
    }
    $paths finish
    return $arrival
}

# Register leaves and macro clock pins of each clock, at each scene
proc report_clock_tree {file} {
    worst_slack -max
    set report [open $file w]
    puts $report [format "%-9s %-6s %7s %7s %7s %7s %6s" clock scene min mean max skew leaves]
    set macro_lines {}
    foreach clock {clk_core clk_band} {
        foreach scene [get_scenes *] {
            set times {}
            set macros {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set time [clock_arrival $pin $clock $scene]
                if {$time eq ""} continue
                if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                    lappend macros [get_full_name $pin] $time
                } else {
                    lappend times $time
                }
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-9s %-6s %7.3f %7.3f %7.3f %7.3f %6d" $clock $scene $low $mean $high [expr {$high - $low}] [llength $times]]
            foreach {name time} $macros {
                lappend macro_lines [format "%-9s %-6s %-40s %7.3f %+7.3f" $clock $scene $name $time [expr {$time - $mean}]]
            }
            dict set ::clock_latency $clock $scene [list $low $mean $high]
        }
    }
    puts $report "\nMacro clock pins against the register mean\n"
    puts $report [join $macro_lines \n]

    # Slew at the clock pins, the slowest of the scenes loaded
    puts $report ""
    foreach clock {clk_core clk_band} {
        set worst {registers {0.0 ""} macros {0.0 ""}}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[clock_arrival $pin $clock [lindex [get_scenes *] 0]] eq ""} continue
            set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macros" : "registers"}]
            set slew [get_property $pin slew_max]
            if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [get_full_name $pin]] }
        }
        dict for {kind value} $worst {
            puts $report [format "%-9s %-9s clock-pin slew at most %.3f ns, at %s" $clock $kind {*}$value]
        }
    }
    close $report
}
