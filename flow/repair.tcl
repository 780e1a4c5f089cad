# ==============================================================================
# repair.tcl    Electrical repair of the routed bmc on extracted wires
# ==============================================================================

source flow/level.tcl
read_db $build/repair.odb
source flow/setup.tcl
apply_settings
source flow/eco.tcl
set ::clock_tree_built 1
# Parasitics come before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks as it is read.
read_spef $build/repair_ss_100C_1v60.spef
read_sdc $func_sdc

# Slew is held to 0.73 ns here, under the SDC's 0.75 ns, since sign-off's own
# extraction of run R11 read 0.7507 ns at a pin that this stage read under 0.75
set_max_transition 0.73 [current_design]

set block [ord::get_db_block]
set round $::env(ROUND)

# ------------------------------------------------------------------------------
# Violations on the extracted wires
# ------------------------------------------------------------------------------

# The test ports are freed, so that nets which only the test modes use count too
unset_case_analysis [get_ports {test_mode scan_en}]
set slew     [sta::max_slew_violation_count]
set capacity [sta::max_capacitance_violation_count]
puts "round $round: $slew slew and $capacity capacitance violations at ss_100C_1v60"
report_check_types -max_slew -max_capacitance -violators > $reports/repair_$round.rpt

# Register clock pins are held to 0.2 ns here, about 150 ps at the typical
# corner, which the tree met before routing
set clock_slew 0.20
set slow_clocks {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew} { lappend slow_clocks [get_full_name $pin] }
}
puts "round $round: [llength $slow_clocks] register clock pins over $clock_slew ns: $slow_clocks"
set slow_registers $slow_clocks

# The speed grade also repairs setup here. After its first layout (run G02)
# sign-off read -0.118 ns at four endpoints of the lane's product tree 0,
# where the repair at global route had left +0.053 ns on global-route
# parasitics. Endpoints under zero in func at ss count, with the extracted
# wires, and are repaired to a margin that allows for sign-off's own
# extraction. Only failing endpoints count, since in runs G03, G07 and G08
# the antenna repair after the round's routing stopped OpenROAD with signal
# 11 (in RepairAntennas::setDiodeLoc) after resizes that this repair made.
set setup_margin 0.05
set setup_late 0
if {$level eq "bmc_90"} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set late_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set setup_late [llength $late_paths]
    set worst [expr {$setup_late ? [format "%.3f ns" [get_property [lindex $late_paths 0] slack]] : "none"}]
    puts "round $round: $setup_late endpoints with negative setup slack, worst $worst"
    unset_case_analysis [get_ports {test_mode scan_en}]
}
# and the antenna violations that the last round's routes left
set antennas [check_antennas]
puts "round $round: antenna violations on the routed wires: $antennas"
if {$slew + $capacity + [llength $slow_clocks] + $setup_late + $antennas == 0} {
    puts "round $round: clean"
    exit
}

# ------------------------------------------------------------------------------
# Repair and routing of the touched nets
# ------------------------------------------------------------------------------

# The detailed router leaves some nets far longer than their guides, and the
# antenna diodes that it adds load them further. In the trials 80 pins broke
# the 0.75 ns slew limit at the slow corner, up to 2.6 ns on a 370 um net in
# the channel between u_work10 and u_work11 that was routed with 1.7 mm of met1
# and met2 where its guide took 450 um of met4. Repair runs on the extracted
# wires, and only the nets that it touches are routed again.
eco_begin
repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Long legs that repair leaves
# ------------------------------------------------------------------------------

# repair_design sizes the driver and buffers near it, but on a routed net
# it leaves the far leg alone: in one trial 29 input pins stayed between
# 0.76 and 1.0 ns, on nets that run 250 to 400 um up the channels between
# the work SRAMs from a buf_12. Each such pin gets a buffer halfway between
# its driver and the late loads, which takes them off the net, and the
# antenna diodes of the net go, so that the old route no longer has to
# reach them; the antenna repair below puts back what the new routes need.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

proc find_iterm {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} { return NULL }
    return [sta::sta_to_db_pin [lindex $pins 0]]
}

# ------------------------------------------------------------------------------
# Short nets that repair leaves
# ------------------------------------------------------------------------------

# The speed grade lightens a short net that stays over the limit: a load with
# time to spare takes a smaller drive strength of its own cell, whose input
# is smaller. In run G10 three pins of net _23067_, 66 um long, read 0.7551 ns
# at sign-off. Its driver was an xnor2_4, the largest xnor2, which repair had
# left as it was; its load _44158_, an xnor2_4 with 1.3 ns of slack at ss,
# took 0.017 pF of the net's 0.064 pF, while the other load, a maj3_1, was on
# a path with 0.109 ns. A load keeps a smaller strength only where the net's
# driver then meets the limit, the load's own outputs stay under it, and the
# slack through the load stays over the setup margin of the repair at global
# route. Returns 1 once the net meets the limit.
proc pin_name {iterm} {
    return [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc lighten_short_net {net driver} {
    set limit  0.73
    set margin 0.25
    set driver_pin [get_pins [pin_name $driver]]
    set before [get_property $driver_pin slew_max]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(sky130_fd_sc_hd__.*_)(\d+)$} [[$inst getMaster] getName] -> stem strength]} {
            set pin [get_pins [pin_name $iterm]]
            lappend loads [list [get_property $pin slack_max] $inst $stem $strength]
        }
    }
    set met 0
    foreach load [lsort -real -decreasing -index 0 $loads] {
        lassign $load slack inst stem strength
        if {$slack < $margin} continue
        set name [string map {[ \\[ ] \\]} [$inst getName]]
        set cell [get_cells $name]
        set master $stem$strength
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach smaller {12 8 6 4 3 2 1 0} {
            if {$smaller >= $strength || [get_lib_cells -quiet */$stem$smaller] eq ""} continue
            replace_cell $cell [get_lib_cells */$stem$smaller]
            set ok [expr {[get_property $driver_pin slew_max] < $limit}]
            foreach pin $outputs {
                if {[get_property $pin slew_max] >= $limit || [get_property $pin slack_max] < $margin} { set ok 0 }
            }
            if {$ok} {
                puts "round $::round: [$inst getName] sized from $master to $stem$smaller on [$net getName]:\
                      slew [format %.3f $before] to [format %.3f [get_property $driver_pin slew_max]] ns,\
                      slack through it [format %.3f [get_property [lindex $outputs 0] slack_max]] ns"
                set met 1
                break
            }
            replace_cell $cell [get_lib_cells */$master]
        }
        if {$met} break
    }
    unset_case_analysis [get_ports {test_mode scan_en}]
    return $met
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set late {}
foreach line [split $violators "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex [regexp -inline {\S+} $line] 0]
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} {
        puts "round $round: no pin $name in the database"
        continue
    }
    if {[$iterm isOutputSignal]} continue
    if {[sta::is_clock [get_pins $name]]} {
        if {$name ni $slow_clocks} { lappend slow_clocks $name }
        continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend late $net [list $iterm $name]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split 0
dict for {net loads} $late {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} continue
    lassign [pin_location $driver] dx dy
    set lx 0.0
    set ly 0.0
    foreach load $loads {
        lassign [pin_location [lindex $load 0]] x y
        set lx [expr {$lx + $x / double([llength $loads])}]
        set ly [expr {$ly + $y / double([llength $loads])}]
    }
    set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
    if {$length < 150.0} {
        if {$level ne "bmc_90" || ![lighten_short_net $net $driver]} {
            puts "round $round: [$net getName] left as it is, its late loads lie $length um from the driver"
        }
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { odb::dbInst_destroy $inst }
    }
    set names [lmap load $loads { lindex $load 1 }]
    set x [expr {($dx + $lx) / 2.0}]
    set y [expr {($dy + $ly) / 2.0}]

    # A leg that ends on an SRAM pin goes round the macro, so its buffer
    # stands just off the pin instead, where the pin needs no diodes
    set first [lindex $loads 0 0]
    if {[llength $loads] == 1 && [[[$first getInst] getMaster] isBlock]} {
        set box [[$first getInst] getBBox]
        set sides [list [expr {$ly - [$box yMin]}] [expr {[$box yMax] - $ly}] [expr {$lx - [$box xMin]}] [expr {[$box xMax] - $lx}]]
        set offset [expr {5.0 * $dbu}]
        switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
            0 { set x $lx; set y [expr {[$box yMin] - $offset}] }
            1 { set x $lx; set y [expr {[$box yMax] + $offset}] }
            2 { set x [expr {[$box xMin] - $offset}]; set y $ly }
            3 { set x [expr {[$box xMax] + $offset}]; set y $ly }
        }
    }
    insert_buffer -net [$net getName] -load_pins [get_pins $names] \
        -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name leg_${round}_$split -net_name leg_${round}_${split}_net
    incr split
}
puts "round $round: long legs split: $split"

# ------------------------------------------------------------------------------
# SRAM read data
# ------------------------------------------------------------------------------

# A data pin that the legalizer or the diodes left over the macro's 27.6 fF
# gets a buffer just off the pin, which then drives only that
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
set off 0
foreach line [split $violators "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex [regexp -inline {\S+} $line] 0]
    set driver [find_iterm $name]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sky130_fd_sc_hd__diode_2"} continue
        lappend loads $pin
    }
    set net [$driver getNet]
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { lappend diodes $iterm }
    }
    lassign [pin_location $driver] x y
    set box [[$driver getInst] getBBox]
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 5.0 * $dbu : [$box yMax] + 5.0 * $dbu}]
    insert_buffer -net [$net getName] -load_pins $loads \
        -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name read_${round}_$off -net_name read_${round}_${off}_net

    # The diodes guard the loads, so they follow them to the new net. Destroyed
    # here, they crashed the antenna repair below.
    set load_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    foreach iterm $diodes {
        $iterm disconnect
        $iterm connect $load_net
    }
    incr off
}
puts "round $round: SRAM data pins buffered: $off"

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# A leaf net that the router took round a channel, such as 1.5 mm of mostly
# met1 up the channel between u_work10 and u_work11 to a single register,
# gets a clock buffer halfway along, and so does a clock gate's branch over
# the slew limit. Hold is repaired after the rounds. The slow pins of one net
# are split together, behind one buffer halfway between the driver and their
# centre: in run R19 each of six legs of one branch took a pad of its own,
# which left the branch without its five pads and its registers 0.57 ns
# before the mean at ss.
set slow_nets {}
foreach name $slow_clocks {
    set iterm [find_iterm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend slow_nets $net [list $iterm $name]
}
set clock_split 0
dict for {net loads} $slow_nets {
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} continue
    lassign [pin_location $driver] dx dy
    set lx 0.0
    set ly 0.0
    foreach load $loads {
        lassign [pin_location [lindex $load 0]] x y
        set lx [expr {$lx + $x / double([llength $loads])}]
        set ly [expr {$ly + $y / double([llength $loads])}]
    }
    set x [expr {($dx + $lx) / 2.0}]
    set y [expr {($dy + $ly) / 2.0}]
    set iterms [lmap load $loads { lindex $load 0 }]
    set names  [lmap load $loads { lindex $load 1 }]

    # Where the branch buffer is led by a pad cell, that pad moves out to the
    # middle of the legs instead of a new buffer, so the latency of the legs
    # stays. A new buffer on a padded branch raised the core insertion to
    # 3.60 ns at ss.
    set branch [$driver getInst]
    set branch_input [$branch findITerm A]
    set pad_net [expr {$branch_input eq "NULL" ? "NULL" : [$branch_input getNet]}]
    set pad NULL
    if {$pad_net ne "NULL" && [llength [$pad_net getITerms]] == 2} {
        foreach other [$pad_net getITerms] {
            if {[$other isOutputSignal] && [string match *_clock_pad_* [[$other getInst] getName]]} { set pad [$other getInst] }
        }
    }
    if {$pad ne "NULL"} {
        set feed [[$pad findITerm A] getNet]
        $branch_input disconnect
        $branch_input connect $feed
        [$pad findITerm A] disconnect
        [$pad findITerm A] connect $net
        foreach other [$net getITerms] {
            if {$other in $iterms || [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                $other disconnect
                $other connect $pad_net
            }
        }
        set master [$pad getMaster]
        $pad setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
        $pad setPlacementStatus PLACED
        lappend ::eco_nets $feed
        puts "round $round: [$pad getName] moved to the middle of the legs to [join $names {, }]"
        incr clock_split
        continue
    }

    # A leaf buffer whose slow pins are all register clock pins gets a copy
    # at their centre instead, fed from its own input, so that those pins
    # keep their stage count. In run P07 a new buffer ahead of two registers
    # of u_capture in each of two rounds left them 0.77 ns after the band
    # clock's mean at ss. A branch buffer is not copied: in run P09 a copy of
    # clk_core_branch_34 hung on its tap's net stretched that net, and every
    # later round split it again.
    set leaf_pins [expr {[llength [lmap name $names { if {$name in $slow_registers} continue; set name }]] == 0}]
    if {$leaf_pins && $branch_input ne "NULL" && $pad_net ne "NULL" && [string match sky130_fd_sc_hd__clkbuf_* [[$branch getMaster] getName]]} {
        set master [$branch getMaster]

        # Where every load but the diodes is slow, the buffer itself moves,
        # since a copy would leave it driving nothing (run P10)
        set others [lmap other [$net getITerms] {
            if {![$other isInputSignal] || $other in $iterms || [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
            set other
        }]
        if {![llength $others]} {
            $branch setLocation [expr {round($lx - [$master getWidth] / 2.0)}] [expr {round($ly - [$master getHeight] / 2.0)}]
            $branch setPlacementStatus PLACED
            lappend ::eco_nets $net $pad_net
            puts "round $round: [$branch getName] moved to the centre of [join $names {, }]"
            incr clock_split
            continue
        }
        set copy [odb::dbInst_create $block $master leaf_${round}_$clock_split]
        [$copy findITerm A] connect $pad_net
        set copy_net [odb::dbNet_create $block leaf_${round}_${clock_split}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {round($lx - [$master getWidth] / 2.0)}] [expr {round($ly - [$master getHeight] / 2.0)}]
        $copy setPlacementStatus PLACED
        lappend ::eco_nets $net $pad_net
        puts "round $round: [$branch getName] copied to [$copy getName] at the centre of [join $names {, }]"
        incr clock_split
        continue
    }
    insert_buffer -net [$net getName] -load_pins [get_pins $names] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name leaf_${round}_$clock_split -net_name leaf_${round}_${clock_split}_net
    incr clock_split
}
puts "round $round: clock pins split: $clock_split"

set_case_analysis 0 [get_ports {test_mode scan_en}]
if {$setup_late} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
eco_route repair
if {$::eco_routed == 0} {
    puts "round $round: nothing changed"
}

write_db $build/repair.odb.new
file rename -force $build/repair.odb.new $build/repair.odb
