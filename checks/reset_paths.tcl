# ==============================================================================
# reset_paths.tcl    Reset paths into clk_core registers of a synthesized level
# ==============================================================================

set misses 0

proc item {passed name detail} {
    puts [format "%-4s  %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::misses }
}

proc verdict {} {
    puts "RESET PATHS [expr {$::misses ? "FAIL" : "PASS"}]"
    exit [expr {$::misses ? 1 : 0}]
}

proc names {objects {count 3}} {
    set listed [lmap object [lrange $objects 0 [expr {$count - 1}]] { get_full_name $object }]
    if {[llength $objects] > $count} { lappend listed "..." }
    return [join $listed ", "]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The netlist is mapped at the slow corner, so it is timed there
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set kit     $::env(PDK_ROOT)/sky130A/libs.ref
set netlist $::env(NETLIST)
set sdc     $::env(SDC)
set inputs  [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib {*}$::env(SRAM_LIBS) $netlist $sdc]

set missing {}
foreach file $inputs {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    item 0 inputs "cannot read [join $missing ", "]"
    verdict
}

foreach lib [lrange $inputs 0 end-2] { read_liberty $lib }
if {[catch {read_verilog $netlist; link_design bmc} message]} {
    item 0 inputs "$netlist does not link: $message"
    verdict
}

# The clocks stay ideal, since ::clock_tree_built is not set
read_sdc $sdc
set_case_analysis 0 [get_ports {test_mode scan_en}]

set core_pins [all_registers -async_pins -clock clk_core]
set all_pins  [all_registers -async_pins]
item [expr {[llength $core_pins] > 0}] inputs \
    "[file tail $netlist] at $corner, ideal clocks, [llength $core_pins] asynchronous pins of clk_core registers of [llength $all_pins]"
if {![llength $core_pins]} { verdict }

# ------------------------------------------------------------------------------
# 1  rst_band_n into the core
# ------------------------------------------------------------------------------

if {[catch {find_timing_paths -from [get_ports rst_band_n] -to $core_pins -path_delay max -unconstrained \
                 -group_path_count [llength $core_pins] -endpoint_path_count 1} ends]} {
    item 0 "band reset" "no path data from rst_band_n: $ends"
} else {
    set reached [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]
    item [expr {![llength $reached]}] "band reset" [expr {[llength $reached]
        ? "rst_band_n reaches [llength $reached] asynchronous pins of clk_core registers: [join [lrange $reached 0 3] ", "]"
        : "no timing path from rst_band_n reaches an asynchronous pin of a clk_core register"}]
}

# ------------------------------------------------------------------------------
# 2  Sources of every core clear
# ------------------------------------------------------------------------------

# The pins of one net share their fan-in, so each net is traced once
set nets {}
foreach pin $core_pins {
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
}

set offenders {}
dict for {net pins} $nets {
    set starts [get_fanin -to [lindex $pins 0] -startpoints_only -flat -trace_arcs enabled]
    set foreign {}
    foreach start $starts {
        set name [get_full_name $start]
        if {[string first / $name] < 0} {
            if {$name ne "rst_core_n"} { lappend foreign "port $name" }
            continue
        }
        set clocks [lmap clock [get_property $start clocks] { get_name $clock }]
        if {$clocks ne "clk_core"} {
            lappend foreign "$name ([expr {[llength $clocks] ? [join $clocks] : "no clock"}])"
        }
    }
    if {![llength $starts]} { lappend foreign "no source" }
    if {[llength $foreign]} {
        lappend offenders "[names $pins 2] from [join [lrange $foreign 0 2] ", "]"
    }
}
item [expr {![llength $offenders]}] "core clears" [expr {[llength $offenders]
    ? "[llength $offenders] of [dict size $nets] reset nets reached from other sources: [join [lrange $offenders 0 2] "; "]"
    : "[llength $core_pins] pins on [dict size $nets] nets, reached only from rst_core_n and clk_core registers"}]

# ------------------------------------------------------------------------------
# 3  Checks of the core's copy of the band reset
# ------------------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set copy_flops {}
foreach cell [get_cells -quiet u_band_reset_core.*] {
    if {[dict exists $registers [get_full_name $cell]]} { lappend copy_flops $cell }
}
if {![llength $copy_flops]} {
    item 0 "copy checks" "no flop of u_band_reset_core in the netlist"
    verdict
}

# The output flop is the one whose Q reaches an asynchronous pin
set async_names {}
foreach pin $all_pins { dict set async_names [get_full_name $pin] 1 }
set launches {}
set cleared {}
foreach flop $copy_flops {
    set flop_name [get_full_name $flop]
    foreach output [get_pins -of_objects $flop -filter "direction == output"] {
        foreach pin [get_fanout -from $output -endpoints_only -flat -trace_arcs enabled] {
            if {![dict exists $async_names [get_full_name $pin]]} continue
            dict set cleared [get_full_name $pin] $pin
            dict set launches $flop_name [get_pins -quiet $flop_name/CLK*]
        }
    }
}
if {![dict size $cleared]} {
    item 0 "copy checks" "no asynchronous pin is reached from [names $copy_flops]"
    verdict
}
dict for {flop clock_pin} $launches {
    if {[llength $clock_pin] != 1} {
        item 0 "copy checks" "no single clock pin on $flop"
        verdict
    }
}

set untimed {}
foreach {delay role} {max recovery min removal} {
    set found {}
    set worst($role) ""
    if {[catch {find_timing_paths -from [dict values $launches] -to [dict values $cleared] -path_delay $delay \
                     -group_path_count [dict size $cleared] -endpoint_path_count 1} ends]} {
        item 0 "copy checks" "no $role path data: $ends"
        verdict
    }
    foreach end $ends {
        set launch [get_property $end startpoint_clock]
        # A path that an exception bounds is no recovery or removal check
        if {![$end is_check] || [$end check_role] ne $role} continue
        if {$launch eq "" || [get_name $launch] ne "clk_core"} continue
        dict set found [get_full_name [get_property $end endpoint]] 1
        set slack [get_property $end slack]
        if {$worst($role) eq "" || $slack < $worst($role)} { set worst($role) $slack }
    }
    foreach pin [dict keys $cleared] {
        if {![dict exists $found $pin]} { lappend untimed "$pin ($role)" }
    }
}

if {[llength $untimed]} {
    item 0 "copy checks" "[llength $untimed] checks of [dict size $cleared] pins cleared by [join [dict keys $launches] ", "]\
        not timed from clk_core: [join [lrange $untimed 0 2] ", "]"
} else {
    item 1 "copy checks" [format "%d pins cleared by %s, timed from clk_core, worst recovery slack %.3f ns, removal %.3f ns" \
        [dict size $cleared] [join [dict keys $launches] ", "] $worst(recovery) $worst(removal)]
}

verdict
