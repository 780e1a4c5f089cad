# ==============================================================================
# timing_map.tcl    Failing setup endpoints of a routed database, by unit and kind
# ==============================================================================
#
# Times a routed database at one corner under a functional SDC and sorts the
# worst path of every failing setup endpoint by the unit that holds its
# endpoint and by the kind of its cause:
#   sram   the path starts or ends at an SRAM pin
#   skew   the capture clock arrives early enough that the path meets with
#          launch and capture clocks equal
#   wire   the nets take more than a third of the data path's delay
#   logic  the rest: logic depth
# Environment: DATABASE, SPEF, SDC, CORNER (a Liberty corner of the kit),
# OUT (the report), THREADS, and COUNT (paths reported in full, default 1 a
# group).
#
# Usage: DATABASE=... SPEF=... SDC=constraints/bmc_90_func.sdc CORNER=ss_100C_1v60 \
#        OUT=map.txt openroad -no_init -exit scripts/timing_map.tcl

source checks/routed_views.tcl

set block [ord::get_db_block]

# The unit of a pin: its instance's first scope, two where the first is a
# generate block, or "port"
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set parts [split [string trimleft [file dirname $name] \\] .]
    if {[llength $parts] == 1} { return top }
    set unit [lindex $parts 0]
    if {[string match g_* $unit] && [llength $parts] > 2} { set unit "$unit.[lindex $parts 1]" }
    return $unit
}

proc is_macro_pin {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return 0 }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc latency {pin} {
    if {$pin eq "" || [string first / [get_full_name $pin]] < 0} { return 0.0 }
    set arrival [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
}

# First pass: every figure of the path ends, before any pin's arrival is read,
# since reading one searches again and frees the path ends (OpenSTA crashed)
set records {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set both  [expr {![is_port $start] && ![is_port $end]}]
    set launch_edge 0.0
    set capture_edge 0.0
    set capture_pin ""
    if {$both} {
        set launch_edge  [lindex [[get_property $path startpoint_clock] waveform] 0]
        set capture_edge [lindex [[get_property $path endpoint_clock] waveform] 0]
        set capture_pin  [get_property $path endpoint_clock_pin]
    }
    set points [get_property $path points]
    set first_arrival [get_property [lindex $points 0] arrival]
    set launch_pin ""
    if {$both} {
        set inst [file dirname [get_full_name $start]]
        set launch_pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/CLK]
    }

    # Cell and wire delay along the data path
    set wire 0.0
    set cell 0.0
    set levels 0
    set previous $first_arrival
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        if {[get_property [get_property $point pin] direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        } else {
            set cell [expr {$cell + $arrival - $previous}]
            incr levels
        }
        set previous $arrival
    }
    lappend records [list $slack $start $end $both $launch_edge $capture_edge $launch_pin $capture_pin $wire $cell $levels]
}

# Second pass: clock arrivals, kinds and groups
set groups [dict create]
set endpoints {}
set total 0
set bins [dict create]
foreach record $records {
    lassign $record slack start end both launch_edge capture_edge launch_pin capture_pin wire cell levels
    set skew 0.0
    if {$both && $launch_pin ne ""} {
        set launch  [expr {[latency $launch_pin] - $launch_edge}]
        set capture [expr {[latency $capture_pin] - $capture_edge}]
        set skew [expr {$launch - $capture}]
    }
    set data [expr {$wire + $cell}]

    if {[is_macro_pin $start] || [is_macro_pin $end]} {
        set kind sram
    } elseif {$skew > 0.0 && $skew >= -$slack} {
        set kind skew
    } elseif {$data > 0.0 && $wire > $data / 3.0} {
        set kind wire
    } else {
        set kind logic
    }
    set unit [unit_of $end]
    lappend endpoints [format "%8.3f %-6s %6.3f  %s -> %s" $slack $kind $skew [get_full_name $start] [get_full_name $end]]
    set key [list $unit $kind]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 "" 0 0.0 0.0 0.0]
    }
    lassign [dict get $groups $key] count worst worst_end worst_levels worst_wire worst_cell worst_skew
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_end [get_full_name $end]
        set worst_levels $levels
        set worst_wire $wire
        set worst_cell $cell
        set worst_skew $skew
    }
    dict set groups $key [list $count $worst $worst_end $worst_levels $worst_wire $worst_cell $worst_skew]
    incr total
    set bin [expr {$slack < -1.0 ? "below -1.0" : ($slack < -0.5 ? "-1.0 to -0.5" : ($slack < -0.2 ? "-0.5 to -0.2" : "-0.2 to 0"))}]
    dict incr bins $bin
}

set out [open $::env(OUT) w]
puts $out "Failing setup endpoints at $corner under $::env(SDC)"
puts $out "database $::env(DATABASE)\n"
puts $out "$total failing endpoints"
foreach bin {"below -1.0" "-1.0 to -0.5" "-0.5 to -0.2" "-0.2 to 0"} {
    puts $out [format "  slack %-14s %6d" $bin [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]]
}
puts $out ""
puts $out [format "%-18s %-6s %6s %8s %6s %7s %7s %7s  %s" unit kind count worst levels cell wire skew "worst endpoint"]
set rows {}
dict for {key value} $groups { lappend rows [concat $key $value] }
foreach row [lsort -real -index 3 $rows] {
    lassign $row unit kind count worst end levels wire cell skew
    puts $out [format "%-18s %-6s %6d %8.3f %6d %7.3f %7.3f %7.3f  %s" $unit $kind $count $worst $levels $cell $wire $skew $end]
}
puts $out ""
puts $out "Every failing endpoint: slack, kind, skew, startpoint -> endpoint"
foreach line [lsort -real -index 0 $endpoints] { puts $out $line }
puts $out ""
close $out

# The worst path of each group in full
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 1}]
foreach row [lsort -real -index 3 $rows] {
    lassign $row unit kind number worst end
    set pin [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    set out [open $::env(OUT) a]
    puts $out "=== $unit $kind: $number endpoints, worst [format %.3f $worst] ns"
    close $out
    report_checks -path_delay max -to $pin -group_path_count $count -format full_clock -fields {slew cap fanout} -digits 3 >> $::env(OUT)
}
