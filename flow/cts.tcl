# ==============================================================================
# cts.tcl    Clock trunks, clock trees and timing repair of bmc
# ==============================================================================

source flow/level.tcl
read_db $build/scan.odb
source flow/setup.tcl
source flow/corners.tcl
source flow/clock_report.tcl
apply_settings
read_sdc $func_sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um  {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

set clock_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set pad_buffer   [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set trunk_driver [$db findMaster sky130_fd_sc_hd__clkinv_16]
set tap_driver   [$db findMaster sky130_fd_sc_hd__clkinv_8]

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [um $x] [um $y]]
}

# A buffer or inverter between a net and some of its loads
proc buffer_loads {net loads master name x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    place_near $buffer $x $y
    set output [odb::dbNet_create [ord::get_db_block] ${name}_output]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm [expr {[$buffer findITerm X] eq "NULL" ? "Y" : "X"}]] connect $output
    return $buffer
}

# Pad cells ahead of a load pin, on the same net
proc pad_pin {iterm count} {
    lassign [pin_centre $iterm] x y
    for {set i 0} {$i < $count} {incr i} {
        set name "[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_clock_pad"
        set index 0
        while {[[ord::get_db_block] findInst ${name}_$index] ne "NULL"} { incr index }
        buffer_loads [$iterm getNet] [list $iterm] $::pad_buffer ${name}_$index $x $y
    }
}

# Regions of pins by k-means, seeded by angle around the centre
proc regions {iterms count centre_x centre_y} {
    set points {}
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        lappend points [list [expr {atan2($y - $centre_y, $x - $centre_x)}] $x $y $iterm]
    }
    set points [lsort -real -index 0 $points]
    set total  [llength $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        set chunk [lrange $points [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $chunk { lindex $point 1 }]] / [llength $chunk]}] \
                              [expr {[tcl::mathop::+ {*}[lmap point $chunk { lindex $point 2 }]] / [llength $chunk]}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point angle x y
            set best 0
            set best_distance inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres {}
        foreach chunk $members {
            if {![llength $chunk]} continue
            lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $chunk { lindex $point 1 }]] / [llength $chunk]}] \
                                  [expr {[tcl::mathop::+ {*}[lmap point $chunk { lindex $point 2 }]] / [llength $chunk]}]]
        }
        set count [llength $centres]
    }
    return [lmap chunk $members { if {![llength $chunk]} continue; lmap point $chunk { lindex $point 3 } }]
}

# Centre of a set of pins
proc centroid {iterms} {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

proc half_perimeter {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Leaf buffers of about twenty registers each on a net, each group halved
# until it spans at most 150 um
proc build_leaves {net loads name} {
    set pending [regions $loads [expr {int(ceil([llength $loads] / 20.0))}] {*}[centroid $loads]]
    set index 0
    while {[llength $pending]} {
        set group   [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength $group] > 1 && [half_perimeter $group] > 150.0} {
            lappend pending {*}[regions $group 2 {*}[centroid $group]]
            continue
        }
        buffer_loads $net $group $::clock_buffer ${name}_leaf_$index {*}[centroid $group]
        incr index
    }
    return $index
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# A gate with more than 100 registers is cloned, one gate for each region of
# about 100, all on the same enable. A single gate's tree over a pipe's 900
# registers took three stages and reached 4.1 ns at the slow corner.
set gate_size 100
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gated_net getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
    set count [expr {int(ceil(double([llength $loads]) / $gate_size))}]
    if {$count < 2} continue
    lassign [pin_centre [$inst findITerm GCLK]] x y
    set index 0
    foreach region [lrange [regions $loads $count $x $y] 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
        foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $region {
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts "gate [$inst getName]: [llength $loads] registers in [expr {$index + 1}] regions"
}

# Placement leaves a gate near its enable logic, up to a millimetre from its
# registers. Each gate moves to the centre of the pins that it clocks, so that
# its branch of the tree starts there.
set gates {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set x_sum 0.0
    set y_sum 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [pin_centre $iterm] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr loads
    }
    place_near $inst [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
    dict set gates $inst $loads
}

# ------------------------------------------------------------------------------
# Trunks and branches
# ------------------------------------------------------------------------------

# A buffer at each clock pin drives the trunk to the centre of the clock's
# leaves, where the branch buffers sit, behind tap buffers of eight each when
# there are more. Every gate and every SRAM clock pin has a branch of its
# own, so that its tree starts one or two stages after the trunk. The ungated
# registers are cut into regions of about 100 pins, each with its own branch
# that drives leaf buffers of about 20 registers. The tree builder built three
# levels below such a branch, 0.2 ns after the gated registers. The trees
# below the large gates are built by the tree builder.
set pin_inset   15.0
set region_size 100
set branches    {}
set spare_branches {}
set spare_repeaters 0
set tree_nets   {}
set fixed       {}

foreach clock {clk_core clk_band} {
    set spare_branch_groups {}
    set port_net [[$block findBTerm $clock] getNet]
    set sinks    [$port_net getITerms]

    set x_sum 0.0
    set y_sum 0.0
    set leaves [lmap pin [all_registers -clock $clock -clock_pins] {
        expr {[string match spare_* [[[sta::sta_to_db_pin $pin] getInst] getName]] ? [continue] : $pin}
    }]
    foreach pin $leaves {
        lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set centre_x [expr {$x_sum / [llength $leaves]}]
    set centre_y [expr {$y_sum / [llength $leaves]}]

    # Trunk position just inside the core from the pin
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set core [$block getCoreArea]
    set pin_x [expr {min(max($pin_x, [um [$core xMin]] + $pin_inset), [um [$core xMax]] - $pin_inset)}]
    set pin_y [expr {min(max($pin_y, [um [$core yMin]] + $pin_inset), [um [$core yMax]] - $pin_inset)}]
    # Branches: one for each gate and each SRAM clock pin, and regions of the
    # registers
    set groups {}
    set direct {}
    set spares {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[dict exists $gates $inst] || [[$inst getMaster] isBlock]} {
            lappend groups [list $iterm]
        } elseif {[string match spare_* [$inst getName]]} {
            lappend spares $iterm
        } else {
            lappend direct $iterm
        }
    }
    set count [expr {max(1, int(round(double([llength $direct]) / $region_size)))}]
    lappend groups {*}[regions $direct $count $centre_x $centre_y]

    # The base's spare flops stand in clusters over the whole core. Their
    # regions are of about six flops, so that each branch ends in a leaf
    # beside its clusters. Mixed into the regions of the registers, they
    # stretched one region over the core and held every branch 0.8 ns later.
    if {[llength $spares]} {
        set spare_groups [regions $spares [expr {int(ceil([llength $spares] / 6.0))}] $centre_x $centre_y]
        foreach group $spare_groups { dict set spare_branch_groups [llength $groups] 1; lappend groups $group }
    }

    # Where there are taps, the trunk and the taps are inverters, which
    # switch in about half the time of a buffer of the same drive. A buffered
    # trunk and taps took 1.19 ns at the slow corner to reach the branches.
    set taps [expr {[llength $groups] > 8 ? int(ceil([llength $groups] / 8.0)) : 0}]
    set trunk [buffer_loads $port_net $sinks [expr {$taps ? $trunk_driver : $clock_buffer}] ${clock}_trunk $pin_x $pin_y]
    set trunk_net [[$trunk findITerm [expr {$taps ? "Y" : "X"}]] getNet]

    set index 0
    foreach loads $groups {
        set x_sum 0.0
        set y_sum 0.0
        foreach iterm $loads {
            lassign [pin_centre $iterm] x y
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
        set toward_x [expr {$x_sum / [llength $loads] - $centre_x}]
        set toward_y [expr {$y_sum / [llength $loads] - $centre_y}]
        set distance [expr {max(1.0, hypot($toward_x, $toward_y))}]
        set x [expr {$centre_x + 20.0 * $toward_x / $distance}]
        set y [expr {$centre_y + 20.0 * $toward_y / $distance}]
        set name ${clock}_branch_$index
        set branch [buffer_loads $trunk_net $loads $clock_buffer $name $x $y]

        # An SRAM pin's branch ends in a buffer beside the pin, which drives
        # it and the pad cells that balance it later. The tree builder left
        # these pins on one macro tree, 1.3 mm of wire from a buffer with a
        # slew of 0.82 ns at the slow corner.
        if {[[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            pad_pin [lindex $loads 0] 1
            dict set fixed $branch 1
        } else {
            dict set branches $branch $clock
        }
        if {[dict exists $spare_branch_groups $index]} { dict set spare_branches $branch 1 }

        # So does the branch of a small gate over 500 um from the centre, an
        # SRAM's read gate, whose branch is padded anyway. Without it a routed
        # branch reached such a gate with a 0.32 ns edge, and the gate took
        # 0.83 ns in place of 0.34 at the slow corner. The large gates' branches
        # are the latest, and a buffer there raised every branch by 0.25 ns.
        set gate [[lindex $loads 0] getInst]
        if {[dict exists $gates $gate] && [dict get $gates $gate] <= 40 && hypot($toward_x, $toward_y) > 500.0} {
            pad_pin [lindex $loads 0] 1
        }
        if {[llength $loads] > 1} { build_leaves [[$branch findITerm X] getNet] $loads $name }

        # A spare branch's legs reach across the core. In run S04 the routed
        # repair split 23 of them over the slew limit, and its router then
        # took over an hour. Every leg of a branch gets as many clock
        # buffers, evenly on its line, as its longest leg has full
        # millimetres. With a count of each leg's own (run S06) the legs of
        # one branch differed by a stage, and the latest spare flops stood
        # at 3.583 ns, over the insertion cap.
        if {[dict exists $spare_branches $branch]} {
            set branch_net [[$branch findITerm X] getNet]
            lassign [pin_centre [$branch findITerm X]] bx by
            set count 0
            foreach leg [$branch_net getITerms] {
                if {![$leg isInputSignal]} continue
                lassign [pin_centre $leg] lx ly
                set count [expr {max($count, int(hypot($lx - $bx, $ly - $by) / 1000.0))}]
            }
            foreach leg [$branch_net getITerms] {
                if {![$leg isInputSignal]} continue
                lassign [pin_centre $leg] lx ly
                set loads [list $leg]
                for {set k $count} {$k >= 1} {incr k -1} {
                    set x [expr {$bx + ($lx - $bx) * $k / ($count + 1.0)}]
                    set y [expr {$by + ($ly - $by) * $k / ($count + 1.0)}]
                    set repeater [buffer_loads $branch_net $loads $clock_buffer ${name}_repeater_[incr spare_repeaters] $x $y]
                    dict set fixed $repeater 1
                    set loads [list [$repeater findITerm A]]
                }
            }
        }
        puts [format "branch %-18s %4d loads toward (%.0f, %.0f): %s" $name [llength $loads] \
            [expr {$centre_x + $toward_x}] [expr {$centre_y + $toward_y}] [[[lindex $loads 0] getInst] getName]]
        incr index
    }

    # Tap buffers at the centre, each driving up to eight branch buffers, where
    # the trunk would drive more
    set inputs [lmap iterm [$trunk_net getITerms] { if {[$iterm getInst] eq $trunk} continue; set iterm }]
    set inputs [lmap item [lsort -real -index 0 [lmap iterm $inputs {
        lassign [pin_centre $iterm] x y
        list [expr {atan2($y - $centre_y, $x - $centre_x)}] $iterm
    }]] { lindex $item 1 }]
    for {set k 0} {$k < $taps} {incr k} {
        set chunk [lrange $inputs [expr {$k * [llength $inputs] / $taps}] [expr {($k + 1) * [llength $inputs] / $taps - 1}]]
        set tap [buffer_loads $trunk_net $chunk $tap_driver ${clock}_tap_$k $centre_x $centre_y]
        dict set fixed $tap 1
    }
    dict set fixed $trunk 1
    puts [format "trunk %s: from (%.0f, %.0f) to the leaf centre (%.0f, %.0f), %d taps, %d branches" \
        $clock $pin_x $pin_y $centre_x $centre_y $taps $index]
}

# Every gate's own clock net gets a tree. A gate of 30 registers or fewer
# drives one buffer beside it in place of a tree, whose root and leaf levels
# took 0.56 ns at the slow corner.
dict for {inst loads} $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$loads <= 30} {
        set sinks [lmap iterm [$net getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
        lassign [pin_centre [$inst findITerm GCLK]] x y
        buffer_loads $net $sinks $clock_buffer "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_leaf" $x $y
    } else {
        lappend tree_nets [$net getName]
    }
}
global_connect

pad_cells
detailed_placement
foreach inst [concat [dict keys $branches] [dict keys $gates] [dict keys $fixed]] {
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets  $tree_nets \
    -root_buf  sky130_fd_sc_hd__clkbuf_16 \
    -buf_list  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 100 \
    -apply_ndr none \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

pad_cells
detailed_placement
estimate_parasitics -placement

# Slow leaf nets
# Where a clock buffer's registers see more than 0.12 ns of slew here, the
# buffer is cloned beside itself and each copy drives one half of them, and a
# buffer left with one distant register moves beside it. Four such nets
# reached 0.16 to 0.19 ns at the typical corner after routing, over the 0.15 ns
# allowed at register clock pins. Clones placed among their halves loaded the
# buffers above them with the wire and cost 0.3 ns of insertion.
set leaf_slew 0.12
set splits    0
for {set round 0} {$round < 2} {incr round} {
    set slow {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max] > $leaf_slew} {
            dict set slow [$iterm getNet] 1
        }
    }
    foreach net [dict keys $slow] {
        set buffer ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$buffer eq "" || ![string match *__clkbuf_* [[$buffer getMaster] getName]]} continue
        lassign [pin_centre [$buffer findITerm X]] x y
        if {[llength $loads] == 1} {
            place_near $buffer {*}[pin_centre [lindex $loads 0]]
            incr splits
            continue
        }

        set small [lindex [lsort -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} [regions $loads 2 $x $y]] 0]
        if {![llength $small]} continue
        set clone [buffer_loads [[$buffer findITerm A] getNet] {} [$buffer getMaster] clkbuf_split_$splits $x $y]
        foreach iterm $small {
            $iterm disconnect
            $iterm connect [[$clone findITerm X] getNet]
        }
        incr splits
    }
    if {![dict size $slow]} break
    detailed_placement
    estimate_parasitics -placement
}

# A register still over 0.14 ns after that is far from every other, and gets
# a pad cell beside it. Where its leaf buffer's input is a clock net, the pad
# takes the place of that buffer and hangs on the same net, and a leaf buffer
# left without a load is removed. Padded behind the leaf buffer, four such
# registers stood 0.3 ns after the rest.
set distant {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max] > 0.14} { lappend distant $iterm }
}
foreach iterm $distant {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match *__clkbuf_* [[$leaf getMaster] getName]]} {
        set name "[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_clock_pad"
        set index 0
        while {[$block findInst ${name}_$index] ne "NULL"} { incr index }
        buffer_loads [[$leaf findITerm A] getNet] [list $iterm] $pad_buffer ${name}_$index {*}[pin_centre $iterm]
        set leaf_net [[$leaf findITerm X] getNet]
        if {[llength [$leaf_net getITerms]] == 1} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $leaf_net
        }
    } else {
        pad_pin $iterm 1
    }
    incr splits
}

# A clock buffer left with a single register stands beside it
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} continue
    set driver [[$net getFirstOutput] getInst]
    if {[string match *__clkbuf_* [[$driver getMaster] getName]] && ![dict exists $fixed $driver]} {
        place_near $driver {*}[pin_centre $iterm]
    }
}
detailed_placement
estimate_parasitics -placement
puts "leaf nets split: $splits"
report_clock_tree $reports/cts_unbalanced.txt

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# Register clock pins below a net, through buffers and gates
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::register_pins $iterm]} {
            lappend leaves [dict get $::register_pins $iterm]
        }
        foreach output {X GCLK} {
            set driver [$inst findITerm $output]
            if {$driver ne "NULL" && [$driver getNet] ne "NULL"} { lappend leaves {*}[clock_leaves [$driver getNet]] }
        }
    }
    return $leaves
}

proc latency_spread {pins clock} {
    worst_slack -max
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $clock ss]
        if {$time ne ""} { lappend times $time }
    }
    return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} { dict set register_pins $iterm $pin }
}

# Each branch is padded at its input towards the latest branch's mean at the
# slow corner, in whole pad cells of about 0.2 ns that never pass it, three
# rounds at most. The spare flops' branches are padded too, but do not set
# the target: the farthest clusters stand 400 um beyond any register.
set pad_step 0.2
for {set round 0} {$round < 3} {incr round} {
    set means {}
    dict for {branch clock} $branches {
        dict set spreads $branch [latency_spread [clock_leaves [[$branch findITerm X] getNet]] $clock]
        dict set means $branch [lindex [dict get $spreads $branch] 1]
    }
    set padded 0
    foreach clock {clk_core clk_band} {
        set target 0.0
        dict for {branch mean} $means {
            if {[dict get $branches $branch] eq $clock && ![dict exists $spare_branches $branch]} { set target [expr {max($target, $mean)}] }
        }
        dict for {branch mean} $means {
            if {[dict get $branches $branch] ne $clock} continue
            set count [expr {int(($target - $mean) / $pad_step)}]
            puts [format "balance %s round %d: %-20s %.3f %.3f %.3f ns, target %.3f ns, %d pads" $clock $round [$branch getName] {*}[dict get $spreads $branch] $target $count]
            if {$count > 0} {
                pad_pin [$branch findITerm A] $count
                incr padded $count
            }
        }
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}

# SRAM clock pins are padded towards the mean of their clock's registers,
# never past it, in four rounds at most.
report_clock_tree $reports/cts_branches.txt
set macro_pins {}
foreach clock {clk_core clk_band} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] && [clock_arrival $pin $clock ss] ne ""} {
            dict lappend macro_pins $clock $pin
        }
    }
}
for {set round 0} {$round < 4} {incr round} {
    set padded 0
    foreach clock {clk_core clk_band} {
        set registers [lmap pin [all_registers -clock $clock -clock_pins] {
            if {![dict exists $register_pins [sta::sta_to_db_pin $pin]]} continue
            set pin
        }]
        set mean [lindex [latency_spread $registers $clock] 1]
        foreach pin [dict get $macro_pins $clock] {
            set time  [clock_arrival $pin $clock ss]
            set count [expr {int(($mean - $time) / $pad_step)}]
            puts [format "balance %s round %d: %-40s %.3f ns against the mean %.3f ns, %d pads" \
                $clock $round [get_full_name $pin] $time $mean $count]
            if {$count > 0} {
                pad_pin [sta::sta_to_db_pin $pin] $count
                incr padded $count
            }
        }
    }
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree is built
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_tree $reports/cts_clocks.txt

# Cloned gates put their enable and the scan enable on more pins. The case
# analysis on the enable is lifted while repair buffers those nets. Slew is
# repaired to 60% of the limit, since antenna diodes and extraction added the
# rest in the first trial, where 166 pins broke the 0.75 ns limit at the slow
# corner after routing, up to 1.9 ns on a 360 um net with 11 diodes. A margin
# of 50% kept repair busy for over ten minutes.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 40 -cap_margin 30
set_case_analysis 0 [get_ports {test_mode scan_en}]

repair_timing -setup -setup_margin 0.1 -repair_tns 100

# The scan enable is freed for hold repair, so that shift paths from each
# flop to the next one's scan input are repaired too. The delay cells kept
# back during placement serve that repair.
unset_case_analysis [get_ports scan_en]
unset_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
# The speed grade's hold repair keeps the setup repair's margin
repair_timing -hold -hold_margin 0.1 -setup_margin [expr {$level eq "bmc_90" ? 0.1 : 0.0}]
set_case_analysis 0 [get_ports scan_en]

pad_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts.odb.new
file rename -force $build/cts.odb.new $build/cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source flow/timing_report.tcl
report_slack_table $reports/cts_timing.txt "Timing of bmc after the clock tree, placement parasitics"
report_clock_tree $reports/cts_clocks.txt
report_design_area
