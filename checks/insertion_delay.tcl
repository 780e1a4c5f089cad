# ==============================================================================
# insertion_delay.tcl    Clock insertion delay of every sink against its cap
# ==============================================================================

set mode $::env(MODE)

# Views, database, parasitics and the mode's SDC
source [file join [file dirname [info script]] routed_views.tcl]

# Parasitics of the clock network
# A net that shares its name with an instance can lose nodes of its SPEF, so
# every driver in the clock network must be fully annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$pin eq "" || [llength [get_property $pin clocks]]} { lappend bare $name }
}

# Insertion caps in ns
set caps {
    clk_core  3.5
    clk_band  3.0
}

# Sinks
# Register clock pins include the SRAM clock pins, whose Liberty models
# them as registers. Each must be reached by exactly one clock.
set sinks {}
set macro_pins 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    dict lappend sinks [lindex $clocks 0] $pin
    if {[regexp {/clk[01]$} [get_full_name $pin]]} { incr macro_pins }
}

# Late arrival of the rising edge at each sink
set failed 0
proc item {ok text} {
    global failed mode corner
    if {!$ok} { set failed 1 }
    puts [format "%-4s  %-7s %-13s %s" [expr {$ok ? "pass" : "FAIL"}] $mode $corner $text]
}

item [expr {![llength $bare]}] "parasitics [llength $bare] clock-network drivers not fully annotated [lrange $bare 0 2]"
item [expr {![llength $unclocked]}] \
    "sinks     [llength [all_registers -clock_pins]] clock pins, [llength $unclocked] without exactly one clock [lrange $unclocked 0 2]"
set macros [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] isBlock }] 1]]
item [expr {$macros > 0 && $macro_pins == 2 * $macros}] "sinks     $macro_pins SRAM clock pins of [expr {2 * $macros}], two on each of $macros macros"

dict for {clock cap} $caps {
    if {![dict exists $sinks $clock]} {
        item 0 "$clock  reaches no sink"
        continue
    }
    set edge [lindex [[get_clocks $clock] waveform] 0]
    set total 0.0
    set count 0
    set worst -1.0
    set worst_pin ""
    foreach pin [dict get $sinks $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            item 0 "$clock  no arrival at [get_full_name $pin]"
            continue
        }
        set latency [expr {$arrival - $edge}]
        set total [expr {$total + $latency}]
        incr count
        if {$latency > $worst} {
            set worst $latency
            set worst_pin [get_full_name $pin]
        }
    }
    set mean [expr {$total / $count}]
    item [expr {$worst <= $cap && $mean <= $cap}] [format "%-8s  max %.3f ns at %s, mean %.3f ns over %d sinks, cap %.1f ns" \
        $clock $worst $worst_pin $mean $count $cap]
}

exit $failed
