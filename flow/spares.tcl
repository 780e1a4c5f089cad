# ==============================================================================
# spares.tcl    Spare clusters of the base, placed on a grid
# ==============================================================================

set spare_lib    sky130_fd_sc_hd
set spare_pitch  240.0
set spare_reach  143.0

# Cluster mix, in two rows, with a free site on each side of the tie cell.
# The flops take the largest drive, since a fixed cell cannot grow when
# repair sizes the drivers of long scan stitches.
set spare_rows {
    {sdfrtp_4 mux2_2 xor2_2 site conb_1 site nand2_2 nand2_2}
    {sdfrtp_4 nor2_2 nor2_2 inv_2 inv_2 a21oi_2 o21ai_2 buf_2 dlygate4sd3_1 diode_2}
}

# Regions kept free: the vertical channels between the work banks, whose
# middle tracks the routed base fills, take clusters only against their
# sides, without flops, so that no clock, reset or scan wire crosses them
set dense_channels {
    {1488.56  127.70 1613.68  525.20}
    {1488.56 1418.00 1613.68 1815.50}
}
set channel_band 22.0

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
}

set soft_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel_boxes [lmap channel $dense_channels { lmap value $channel { expr {round($value * $dbu)} } }]

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# A row's room for a cell: inside one segment, clear of obstacles
proc free_span {y x0 x1} {
    if {![dict exists $::segments $y]} { return 0 }
    set within 0
    foreach segment [dict get $::segments $y] {
        lassign $segment sx0 sx1
        if {$x0 >= $sx0 && $x1 <= $sx1} { set within 1 }
    }
    if {!$within} { return 0 }
    if {[dict exists $::obstacles $y]} {
        foreach obstacle [dict get $::obstacles $y] {
            lassign $obstacle ox0 ox1
            if {$x0 < $ox1 && $x1 > $ox0} { return 0 }
        }
    }
    foreach box [concat $::soft_boxes $::reserved_boxes $::kept_clear] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $::row_height > $by0} { return 0 }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Cluster fitting
# ------------------------------------------------------------------------------

proc row_width {cells} {
    set width 0
    foreach cell $cells {
        incr width [expr {$cell eq "site" ? $::site_width : [[$::db findMaster $::spare_lib\__$cell] getWidth]}]
    }
    return $width
}

# The cluster's rows laid out from a corner, stepping over taps, or nothing
# where they do not fit
proc fit_cluster {rows x y} {
    set places {}
    foreach cells $rows {
        set cursor $x
        set limit  [expr {$x + [row_width $cells] + 8 * $::site_width}]
        foreach cell $cells {
            set width [expr {$cell eq "site" ? $::site_width : [[$::db findMaster $::spare_lib\__$cell] getWidth]}]
            while {![free_span $y $cursor [expr {$cursor + $width}]]} {
                if {$cell eq "site"} { return {} }
                incr cursor $::site_width
                if {$cursor + $width > $limit} { return {} }
            }
            if {$cell ne "site"} { lappend places [list $cell $cursor $y] }
            incr cursor $width
        }
        incr y $::row_height
    }
    return $places
}

# Offsets from a target in rows and in steps of four sites, nearest first
set offsets {}
for {set dy -40} {$dy <= 40} {incr dy} {
    for {set dx -40} {$dx <= 40} {incr dx} {
        lappend offsets [list [expr {hypot($dy * $row_height, $dx * 4 * $site_width)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

proc find_place {rows target_x target_y} {
    set width  [tcl::mathfunc::max {*}[lmap cells $rows { row_width $cells }]]
    set first  [lindex $::row_ys 0]
    set row    [expr {round((double($target_y) - $first) / $::row_height - [llength $rows] / 2.0)}]
    set column [expr {round((double($target_x) - $width / 2.0) / $::site_width)}]
    foreach offset $::offsets {
        lassign $offset distance dx dy
        set y [expr {$first + ($row + $dy) * $::row_height}]
        set x [expr {($column + 4 * $dx) * $::site_width}]
        set places [fit_cluster $rows $x $y]
        if {[llength $places]} { return $places }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

# Each clock's ungated net, and the reset and scan enable of its registers
proc common_net {iterms} {
    set count {}
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} { dict incr count [$iterm getNet] }
    }
    set best {}
    set most 0
    dict for {net n} $count {
        if {$n > $most} { set best $net; set most $n }
    }
    return $best
}

set domains {}
set band_points {}
foreach clock {clk_core clk_band} {
    set registers [lmap cell [all_registers -clock $clock -cells] { sta::sta_to_db_inst $cell }]
    set registers [lmap inst $registers { expr {[$inst findITerm RESET_B] eq "NULL" ? [continue] : $inst} }]
    set clock_net [[$block findBTerm $clock] getNet]
    set reset_net [common_net [lmap inst $registers { $inst findITerm RESET_B }]]
    set enable_net [common_net [lmap inst $registers { $inst findITerm SCE }]]
    if {$reset_net eq "" || $enable_net eq ""} { error "spares: no reset or scan enable for $clock" }
    set ungated 0
    foreach iterm [$clock_net getITerms] {
        if {[[$iterm getInst] findITerm SCE] ne "NULL"} { incr ungated }
    }
    if {!$ungated} { error "spares: $clock drives no register straight from its pin" }
    dict set domains $clock [list $clock_net $reset_net $enable_net]
    puts "spares: $clock on [$clock_net getName] ($ungated registers), reset [$reset_net getName], scan enable [$enable_net getName]"
    if {$clock eq "clk_band"} {
        foreach inst $registers {
            set box [$inst getBBox]
            lappend band_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

proc near_band {x y} {
    foreach point $::band_points {
        lassign $point bx by
        if {hypot($bx - $x, $by - $y) <= $::spare_reach * $::dbu} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Cluster creation
# ------------------------------------------------------------------------------

set reserved_boxes {}
set kept {}
set kept_clear {}
set clusters {}

proc add_cluster {target_x target_y rows kind} {
    global block db spare_lib domains
    set places [find_place $rows $target_x $target_y]
    if {![llength $places]} { error "spares: no room for a cluster near ([expr {$target_x / $::dbu}], [expr {$target_y / $::dbu}])" }

    set index [format %03d [llength $::clusters]]
    set xs {}
    set ys {}
    foreach place $places {
        lassign $place cell x y
        lappend xs $x [expr {$x + [[$db findMaster $spare_lib\__$cell] getWidth]}]
        lappend ys $y [expr {$y + $::row_height}]
    }
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lappend ::reserved_boxes [list [expr {[lindex $box 0] - $::site_width}] [lindex $box 1] [expr {[lindex $box 2] + $::site_width}] [lindex $box 3]]
    set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set clock [expr {[near_band $centre_x $centre_y] ? "clk_band" : "clk_core"}]
    lassign [dict get $domains $clock] clock_net reset_net enable_net

    set tie_net [odb::dbNet_create $block spare_${index}_low]
    set counts {}
    foreach place $places {
        lassign $place cell x y
        dict incr counts $cell
        set inst [odb::dbInst_create $block [$db findMaster $spare_lib\__$cell] spare_${index}_${cell}_[dict get $counts $cell]]
        $inst setOrient [lindex [dict get $::segments $y] 0 2]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} continue
            switch -glob -- $cell,$pin {
                conb_1,LO    { $iterm connect $tie_net }
                conb_1,HI    {}
                sdfrtp_*,CLK { $iterm connect $clock_net }
                sdfrtp_*,RESET_B { $iterm connect $reset_net }
                sdfrtp_*,SCE { $iterm connect $enable_net }
                sdfrtp_*,SCD {}
                sdfrtp_*,Q   {
                    set output [odb::dbNet_create $block [$inst getName]_q]
                    $iterm connect $output
                    [$inst findITerm SCD] connect $output
                }
                default {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
            }
        }
        if {![string match sdfrtp_* $cell]} { lappend ::kept $inst }
    }
    lappend ::kept $tie_net
    lappend ::clusters [list $index $centre_x $centre_y $kind $clock [llength $places]]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round(5.0 * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# A control cluster's second set of cells shares the first set's tie cell,
# since two tie cells on one net would be two drivers
set second_rows [lmap cells $spare_rows { regsub -all {site conb_1 site ?} $cells {} }]

# A cluster in a dense channel stands against one of its sides, without
# flops; every other cluster keeps out of the channels
set channel_rows [lmap cells $spare_rows { lsearch -all -inline -not -glob $cells sdfrtp_* }]
set channel_middles {}
foreach box $channel_boxes {
    lassign $box x0 y0 x1 y1
    set band [expr {round(($channel_band + 5.0) * $dbu)}]
    lappend channel_middles [list [expr {$x0 + $band}] $y0 [expr {$x1 - $band}] $y1]
}

proc spare_cluster {x y kind} {
    if {[inside $x $y $::channel_boxes]} {
        set ::kept_clear $::channel_middles
        add_cluster $x $y $::channel_rows channel
    } else {
        set ::kept_clear $::channel_boxes
        set rows [expr {$kind eq "control" ? [concat $::spare_rows $::second_rows] : $::spare_rows}]
        add_cluster $x $y $rows $kind
    }
}

# Larger clusters beside the register block, the sequencer and the updater
foreach unit {u_regs u_sequencer u_updater} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]] || [$inst findITerm SCE] eq "NULL"} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { error "spares: no registers of $unit" }
    spare_cluster [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] control
}

# Staggered grid fitted to the core, its outer rows and columns 60 um inside
# the core's edges, leaving out points on a macro and beside a control
# cluster. A shifted row gains a point at each end, where the shift would
# leave the edge uncovered.
set inset   [expr {round(60.0 * $dbu)}]
set lines   [expr {int(ceil(([$core dy] - 2 * $inset) / ($spare_pitch * sqrt(3) / 2 * $dbu))) + 1}]
set spacing [expr {([$core dy] - 2 * $inset) / ($lines - 1)}]
set columns [expr {int(ceil(([$core dx] - 2 * $inset) / ($spare_pitch * $dbu))) + 1}]
set pitch   [expr {([$core dx] - 2 * $inset) / ($columns - 1)}]
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {round([$core yMin] + $inset + $line * $spacing)}]
    set xs {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $inset + $column * $pitch}]
        if {$line % 2} {
            if {$column == 0} { lappend xs [expr {round($x)}] }
            if {$column < $columns - 1} { lappend xs [expr {round($x + $pitch / 2)}] } else { lappend xs [expr {round($x)}] }
        } else {
            lappend xs [expr {round($x)}]
        }
    }
    foreach x $xs {
        if {[inside $x $y $macro_boxes]} continue
        set beside 0
        foreach cluster $clusters {
            lassign $cluster index cx cy kind
            if {$kind eq "control" && hypot($cx - $x, $cy - $y) < $pitch / 2} { set beside 1 }
        }
        if {!$beside} { spare_cluster $x $y grid }
    }
}

# Reach: a point of the rows farther than the reach from every cluster gets
# a cluster, farthest first. Points every 10 um along every fourth row stand
# for the rows, since repair later puts buffers where global placement left
# none, such as the channels between the snapshot buffers. The cluster goes
# where it covers most of the uncovered points near the farthest one, not on
# that point, which lies at their edge.
set step [expr {round(10.0 * $dbu)}]
set points {}
foreach y [lsort -integer [dict keys $segments]] {
    if {(($y - [lindex $row_ys 0]) / $row_height) % 4} continue
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            if {![inside $x $y $macro_boxes]} { lappend points [list $x [expr {$y + $row_height / 2}]] }
        }
    }
}
set reach   [expr {$spare_reach * $dbu}]
set nearest [lrepeat [llength $points] inf]
set reached 0
while 1 {
    set new_clusters [lrange $clusters $reached end]
    set reached [llength $clusters]
    set worst -1
    set worst_distance $reach
    set index 0
    foreach point $points distance $nearest {
        lassign $point x y
        foreach cluster $new_clusters {
            lassign $cluster name cx cy
            set distance [expr {min($distance, hypot($cx - $x, $cy - $y))}]
        }
        lset nearest $index $distance
        if {$distance > $worst_distance} { set worst $index; set worst_distance $distance }
        incr index
    }
    if {$worst < 0} break

    lassign [lindex $points $worst] wx wy
    set near {}
    foreach point $points distance $nearest {
        lassign $point x y
        if {$distance > $reach && abs($x - $wx) <= 2 * $reach && abs($y - $wy) <= 2 * $reach} { lappend near $point }
    }
    set candidates [lmap point $near {
        lassign $point x y
        expr {hypot($x - $wx, $y - $wy) <= $reach ? $point : [continue]}
    }]
    set stride [expr {max(1, [llength $candidates] / 60)}]
    set best [lindex $points $worst]
    set best_count 0
    for {set i 0} {$i < [llength $candidates]} {incr i $stride} {
        lassign [lindex $candidates $i] cx cy
        set count 0
        foreach point $near {
            lassign $point x y
            if {hypot($x - $cx, $y - $cy) <= $reach} { incr count }
        }
        if {$count > $best_count} { set best [lindex $candidates $i]; set best_count $count }
    }
    spare_cluster {*}$best reach
}

# Gates and tie nets are kept from optimization once their supplies are
# connected, since global_connect passes over a cell that is kept
global_connect
foreach object $kept { $object setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] && ![string match spare_* [$inst getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set report [open $reports/spares.txt w]
puts $report [format "%-8s %10s %10s %-8s %-9s %5s" cluster x_um y_um kind clock cells]
foreach cluster $clusters {
    lassign $cluster index x y kind clock cells
    puts $report [format "spare_%s %10.2f %10.2f %-8s %-9s %5d" $index [expr {$x / $dbu}] [expr {$y / $dbu}] $kind $clock $cells]
}
close $report
set farthest [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]
puts [format "spares: %d clusters, %.0f um2, %.2f%% of the cell area, farthest point of the rows %.1f um from a cluster" \
    [llength $clusters] $spare_area [expr {100 * $spare_area / $cell_area}] $farthest]
