# ==============================================================================
# check_floorplan.tcl    Floorplan, pin and scan targets of a placed level
# ==============================================================================

set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bmc"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/place.odb"}]
# The base's spare clusters are built and checked with SPARES=1 (Makefile)
set spares_built [expr {$level eq "bmc" && [info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]
read_db $database

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc um {value} { return [expr {double($value) / $::dbu}] }

proc item {passed name detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::misses }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set macros     {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [lindex [split [$inst getName] ./] 0] $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
    item 0 utilization "no synthesized cell area in the database"
} else {
    set utilization [expr {100 * ([$property getValue] + $macro_area) / ($core_width * $core_height)}]
    item [expr {abs($utilization - 45.0) <= 1.0}] utilization [format "%.2f%% at the start (45 +- 1)" $utilization]
}
set aspect [expr {$core_width / $core_height}]
item [expr {abs($aspect - 1.6) <= 0.01}] aspect \
    [format "core %.2f x %.2f um, %.3f:1 (1.6:1, wide side horizontal)" $core_width $core_height $aspect]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

if {$level in {bmc bmc_90}} {
    set planned {
        u_snap0  R0    u_snap2  MX    u_snap1  R0    u_snap3  MX
        u_work00 R0    u_work01 R0    u_work10 MX    u_work11 MX
        u_acc    R0    u_coef   MX
    }
    set edge_least 28.0
} else {
    set planned {
        u_snap0  R0    u_snap1  MX    u_snap2  R0    u_snap3  MX
        u_work00 R0    u_work01 MX
        u_acc    R0    u_coef   MX
    }
    set edge_least 60.0
}
item [expr {[lsort [dict keys $macros]] eq [lsort [dict keys $planned]]}] macros \
    "[dict size $macros] found: [lsort [dict keys $macros]]"

set boxes {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1

# Orientation, status, grid and room on each side
set grid [[ord::get_db_tech] getManufacturingGrid]
dict for {name box} $boxes {
    set inst [dict get $macros $name]
    lassign $box x0 y0 x1 y1
    set expected [expr {[dict exists $planned $name] ? [dict get $planned $name] : "none"}]
    item [expr {[$inst getOrient] eq $expected}] "$name orientation" "[$inst getOrient] (planned $expected)"

    set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
    set on_grid [expr {[[$inst getBBox] xMin] % $grid == 0 && [[$inst getBBox] yMin] % $grid == 0}]
    set top_step [expr {($y1 - 0.8) / 6.9}]
    set on_line [expr {abs($top_step - round($top_step)) < 1e-6}]
    item [expr {$fixed && $inside && $on_grid && $on_line}] "$name placement" \
        [format "%s at (%.2f, %.2f), top edge %.2f um, %s core, %s manufacturing grid" [$inst getPlacementStatus] $x0 $y0 $y1 \
            [expr {$inside ? "inside" : "outside"}] [expr {$on_grid ? "on" : "off"}]]

    # Room on each side: to the core edge, and to the nearest macro that faces it
    set edge  [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]]
    set apart {inf inf inf inf}
    dict for {other other_box} $boxes {
        if {$other eq $name} continue
        lassign $other_box ox0 oy0 ox1 oy1
        set rows    [expr {$oy0 < $y1 && $oy1 > $y0}]
        set columns [expr {$ox0 < $x1 && $ox1 > $x0}]
        if {$rows && $columns} { set apart {0 0 0 0}; break }
        if {$rows && $ox1 <= $x0}    { lset apart 0 [expr {min([lindex $apart 0], $x0 - $ox1)}] }
        if {$rows && $ox0 >= $x1}    { lset apart 1 [expr {min([lindex $apart 1], $ox0 - $x1)}] }
        if {$columns && $oy1 <= $y0} { lset apart 2 [expr {min([lindex $apart 2], $y0 - $oy1)}] }
        if {$columns && $oy0 >= $y1} { lset apart 3 [expr {min([lindex $apart 3], $oy0 - $y1)}] }
    }
    set room   {}
    set passed 1
    foreach side {west east south north} edge_room $edge macro_room $apart {
        set least [expr {min($edge_room, $macro_room)}]
        lappend room [format "%s %.2f" $side $least]
        # 60 um to any macro and on the east and west. In the base, 28 um north and south of the core edge, where the snapshot column leaves no more
        if {$macro_room < 60.0 || ($side in {west east} && $edge_room < 60.0) || $edge_room < $edge_least} { set passed 0 }
    }
    item $passed "$name channels" "[join $room {, }] um (60; [format %.0f $edge_least] to the core north and south)"
}

# Data-flow arrangement: the snapshot column on the west edge from south to
# north, pipe 0 below the centre and pipe 1 above it, the accumulator east of
# centre on the south side, and the coefficient table in the north-east
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
proc low  {name side} { return [lindex [dict get $::boxes $name] [expr {$side eq "x" ? 0 : 1}]] }
proc high {name side} { return [lindex [dict get $::boxes $name] [expr {$side eq "x" ? 2 : 3}]] }
if {$level eq "bmc_one_pipe" && [dict size $boxes] == 8} {
    # Two snapshot columns toward the north of the west edge, each R0 below MX,
    # the accumulator below the inner one, the work banks in one column east
    # of them on either side of the centre, the coefficient table north-east
    set pairs [expr {[low u_snap0 x] == [low u_snap1 x] && [low u_snap2 x] == [low u_snap3 x]
                     && [high u_snap0 y] < [low u_snap1 y] && [high u_snap2 y] < [low u_snap3 y]
                     && [low u_snap0 y] == [low u_snap2 y] && [high u_snap0 x] < [low u_snap2 x]
                     && [low u_snap0 y] > $centre_y - 200.0}]
    set below [expr {[low u_acc x] == [low u_snap2 x] && [high u_acc y] < [low u_snap2 y]}]
    set banks [expr {[low u_work00 x] == [low u_work01 x] && [low u_work00 x] > [high u_snap2 x]
                     && [high u_work00 y] < $centre_y && [low u_work01 y] > $centre_y}]
    set east  [expr {[low u_coef x] > [high u_work01 x] && [low u_coef y] > $centre_y}]
    item [expr {$pairs && $below && $banks && $east}] arrangement \
        "snapshot pairs [expr {$pairs ? "in two columns" : "misplaced"}], accumulator [expr {$below ? "below the inner column" : "misplaced"}], work banks [expr {$banks ? "south and north of the centre" : "misplaced"}], coefficients [expr {$east ? "north-east" : "misplaced"}]"
} elseif {$level in {bmc bmc_90} && [dict size $boxes] == 10} {
    set column [expr {[low u_snap0 y] < [low u_snap2 y] && [low u_snap2 y] < [low u_snap1 y] && [low u_snap1 y] < [low u_snap3 y]}]
    foreach name {u_snap0 u_snap2 u_snap1 u_snap3} {
        set column [expr {$column && [low $name x] == [low u_snap0 x] && [low $name x] < [low u_work00 x]}]
    }
    set pipes [expr {[high u_work00 y] < $centre_y && [high u_work01 y] < $centre_y && [low u_work10 y] > $centre_y && [low u_work11 y] > $centre_y}]
    set east  [expr {[low u_acc x] > [high u_work01 x] && [high u_acc y] < $centre_y && [low u_coef x] > [high u_work11 x] && [low u_coef y] > $centre_y}]
    item [expr {$column && $pipes && $east}] arrangement \
        "snapshot column [expr {$column ? "in order" : "out of order"}], pipes [expr {$pipes ? "south and north" : "misplaced"}], accumulator and coefficients [expr {$east ? "east" : "misplaced"}]"
} else {
    item 0 arrangement "[dict size $boxes] macros, the plan of $level has [dict size $planned]"
}

# Keep-outs: no row, and so no legal cell, within 5 um of a macro
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    dict for {name macro_box} $boxes {
        lassign $macro_box mx0 my0 mx1 my1
        if {$x1 > $mx0 - 4.999 && $x0 < $mx1 + 4.999 && $y1 > $my0 - 4.999 && $y0 < $my1 + 4.999} { incr intruders }
    }
}
item [expr {$intruders == 0}] keep-outs "$intruders rows within 5 um of a macro"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { return west }
            if {[$box xMax] == [$die xMax]} { return east }
            if {[$box yMin] == [$die yMin]} { return south }
            if {[$box yMax] == [$die yMax]} { return north }
        }
    }
    return none
}

proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set listed {}
set wrong  {}
set pin_file [open flow/bmc.pins]
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set ports [lassign $line edge from to]
    foreach port $ports {
        set found 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $port || ([regexp {^(.*)\[[0-9]+\]$} $name -> base] && $base eq $port)} {
                incr found
                dict set listed $name $edge
                if {[pin_edge $bterm] ne $edge} { lappend wrong "$name on [pin_edge $bterm]" }
            }
        }
        if {!$found} { lappend wrong "$port not in the design" }
    }
}
close $pin_file

set unlisted {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { lappend unlisted [$bterm getName] }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer met4] getRoutingLevel]} { lappend high_pins [$bterm getName] }
        }
    }
}
item [expr {![llength $wrong] && ![llength $unlisted]}] "pin sides" \
    "[dict size $listed] pins as in the pin order; wrong: [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : "none"}]; unlisted: [expr {[llength $unlisted] ? [join [lrange $unlisted 0 9] {, }] : "none"}]"

foreach {clock edge} {clk_band west clk_core south} {
    set bterm [$block findBTerm $clock]
    lassign [pin_centre $bterm] x y
    if {$edge eq "west"} {
        set offset [um [expr {$y - ([$die yMin] + [$die yMax]) / 2.0}]]
    } else {
        set offset [um [expr {$x - ([$die xMin] + [$die xMax]) / 2.0}]]
    }
    item [expr {[pin_edge $bterm] eq $edge && abs($offset) <= 2.0}] "$clock pin" \
        [format "%s edge, %.2f um from its middle" [pin_edge $bterm] $offset]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech       [ord::get_db_tech]
set met1_level [[$tech findLayer met1] getRoutingLevel]
set met4_level [[$tech findLayer met4] getRoutingLevel]
set setting [expr {[$block getMinRoutingLayer] == $met1_level && [$block getMaxRoutingLayer] == $met4_level}]

set met5_signals {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $met4_level} { lappend met5_signals [$net getName]; break }
        }
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[[$shape getTechLayer] getRoutingLevel] > $met4_level} { lappend met5_signals [$net getName]; break }
        }
    }
}
item [expr {$setting && ![llength $high_pins] && ![llength $met5_signals]}] "routing layers" \
    "signal layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] (met1 to met4), [llength $high_pins] pins and [llength $met5_signals] signal nets above met4"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set plain {}
set scan 0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} { lappend plain [$inst getName] }
    if {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
        incr scan
        if {[[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} { incr loose }
    }
}
item [expr {$scan > 0 && ![llength $plain] && $loose == 0}] "scan flops" \
    "$scan mux-D scan flops, [llength $plain] plain flops, $loose with SCE or SCD open"

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# The base's clusters: their count, their reach, their places and, for the
# flops, their clock leaves and chains (SPARES=1)
if {$spares_built} {
    set spares {}
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        dict lappend spares [lindex [split [$inst getName] _] 1] $inst
        if {[$inst findITerm SCE] ne "NULL"} { lappend spare_flops $inst }
    }
    set centres {}
    set unfixed 0
    dict for {cluster insts} $spares {
        set xs {}
        set ys {}
        foreach inst $insts {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { incr unfixed }
        }
        lappend centres [list [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
                              [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
    }
    set count [dict size $spares]
    item [expr {$count >= 125 && $count <= 145 && $unfixed == 0}] "spare count" \
        "$count clusters of [llength [concat {*}[dict values $spares]]] cells (125 to 145), $unfixed not fixed"

    # Reach of every placed standard cell
    set farthest 0.0
    set far_cell none
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"} continue
        if {[regexp {__(tap|fill|decap)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
        }
        if {$nearest > $farthest} { set farthest $nearest; set far_cell [$inst getName] }
    }
    item [expr {$farthest <= 150.0}] "spare reach" [format "every cell within %.1f um of a cluster (150), farthest %s" $farthest $far_cell]

    # Macro keep-outs and the middle of the channels between the work banks
    set intruders {}
    set channels {{1515.56 127.70 1586.68 525.20} {1515.56 1418.00 1586.68 1815.50}}
    foreach inst [concat {*}[dict values $spares]] {
        set box [$inst getBBox]
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
        dict for {name macro_box} $boxes {
            lassign $macro_box mx0 my0 mx1 my1
            if {$x1 > $mx0 - 4.999 && $x0 < $mx1 + 4.999 && $y1 > $my0 - 4.999 && $y0 < $my1 + 4.999} { lappend intruders [$inst getName] }
        }
        foreach channel $channels {
            lassign $channel cx0 cy0 cx1 cy1
            if {$x1 > $cx0 && $x0 < $cx1 && $y1 > $cy0 && $y0 < $cy1} { lappend intruders [$inst getName] }
            if {[$inst findITerm SCE] ne "NULL" && $x1 > $cx0 - 27.0 && $x0 < $cx1 + 27.0 && $y1 > $cy0 && $y0 < $cy1} { lappend intruders [$inst getName] }
        }
    }
    item [expr {![llength $intruders]}] "spare keep-outs" \
        "[llength $intruders] spare cells in a macro keep-out or a dense channel[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

    # Each flop's clock pin reaches its domain's pin through buffers and
    # inverters alone, and its reset comes through buffers from the source
    # that most of its domain's registers' resets come from
    proc source_of {iterm cells} {
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
            if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
            set driver {}
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq ""} { return none }
            if {![regexp "__($cells)_" [[[$driver getInst] getMaster] getName]]} {
                return [expr {$cells eq "buf|clkbuf" ? "[[$driver getInst] getName]/[[$driver getMTerm] getName]" : "gated"}]
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return none
    }
    set domain_counts {}
    set gated {}
    set clock_of {}
    foreach inst $spare_flops {
        set source [source_of [$inst findITerm CLK] {clkbuf|clkinv|buf|inv}]
        if {$source ni {clk_core clk_band}} { lappend gated [$inst getName]; continue }
        dict incr domain_counts $source
        dict set clock_of $inst $source
    }
    item [expr {[llength $spare_flops] > 0 && ![llength $gated]}] "spare clock leaves" \
        "[llength $spare_flops] flops, [join [lmap {clock n} $domain_counts { list $n on $clock }] {, }], [llength $gated] behind a gate or off the tree[expr {[llength $gated] ? ": [lrange $gated 0 4]" : ""}]"

    # A register's clock, through buffers, inverters and clock gates
    proc clock_domain {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
            if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
            set driver {}
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq ""} { return none }
            set input [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
            if {$input eq "NULL"} { return none }
            set net [$input getNet]
        }
        return none
    }
    set counts {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
        dict incr counts [list [clock_domain [$inst findITerm CLK]] [source_of [$inst findITerm RESET_B] {buf|clkbuf}]]
    }
    set reset_sources {}
    foreach clock {clk_core clk_band} {
        set best none
        set most 0
        dict for {key n} $counts {
            lassign $key domain source
            if {$domain eq $clock && $n > $most} { set best $source; set most $n }
        }
        dict set reset_sources $clock $best
    }
    set foreign {}
    dict for {inst clock} $clock_of {
        if {[source_of [$inst findITerm RESET_B] {buf|clkbuf}] ne [dict get $reset_sources $clock]} { lappend foreign [$inst getName] }
    }
    item [expr {![llength $foreign]}] "spare resets" \
        "[llength $foreign] spare flops off their domain's reset ([join [lmap {clock source} $reset_sources { list $clock $source }] {, }])"

    # Chains: once stitched, a flop's scan input comes from another flop or
    # the chain's input buffer
    set stitched [expr {[[$block findBTerm {scan_out[0]}] getNet] ne "NULL" &&
                        [llength [lsearch -all -glob [lmap iterm [[[$block findBTerm {scan_out[0]}] getNet] getITerms] { [$iterm getInst] getName }] scan_out_buffer_*]]}]
    set off_chain {}
    foreach inst $spare_flops {
        set scan_net [[$inst findITerm SCD] getNet]
        set own [[$inst findITerm Q] getNet]
        if {[[$inst findITerm SCE] getNet] eq "NULL" || $scan_net eq "NULL" || ($stitched && $scan_net eq $own)} { lappend off_chain [$inst getName] }
    }
    item [expr {![llength $off_chain]}] "spare chains" \
        "[expr {$stitched ? "chains stitched" : "chains not yet stitched, scan enable and input connected"}], [llength $off_chain] spare flops off a chain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [expr {$misses ? "FLOORPLAN CHECK FAILED: $misses items" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$misses ? 1 : 0}]
