# ==============================================================================
# floorplan.tcl    Outline, macros, keep-outs, rows, taps and pins of bmc
# ==============================================================================

source flow/level.tcl
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# Copies with the antenna gate areas of flow/antenna_lef.awk (Makefile)
read_lef $build/lib/sky130_fd_sc_hd.lef
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $build/lib/$sram.lef
}
source flow/setup.tcl

read_verilog $build/synth.v
link_design bmc
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um  {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cell and macro area of the synthesized netlist
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [lindex [split [$inst getName] ./] 0] $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at 45% utilization and 1.6:1, wide side horizontal, on the site grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set utilization 0.45
set aspect      1.6
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width / $aspect / $row_height) * $row_height}]

# Margin for the pins, a whole number of sites and rows
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
apply_settings

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------


# Macro sizes and the routing grid of the macro edges
set channel_min 60.0
set edge_gap    120.0
set large_width  [um [[[dict get $macros u_snap0] getMaster] getWidth]]
set large_height [um [[[dict get $macros u_snap0] getMaster] getHeight]]
set small_width  [um [[[dict get $macros u_work00] getMaster] getWidth]]
set small_height [um [[[dict get $macros u_work00] getMaster] getHeight]]

# SRAM top edges lie 0.8 um above a multiple of 6.9 um, where their pins
# meet the routing tracks cleanly; other offsets overflowed in global routing.
set grid_pitch  6.9
set grid_offset 0.8
proc top_edge_near {y} {
    global grid_pitch grid_offset
    return [expr {round(($y - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

# Spare width shared out over the channels by weight: name weight ...
proc share_channels {weights spare} {
    global channel_min site_width
    set total 0
    foreach {name weight} $weights { incr total $weight }
    set channel {}
    foreach {name weight} $weights {
        set width [expr {$channel_min + $spare * $weight / double($total)}]
        dict set channel $name [expr {floor($width / $site_width) * $site_width}]
    }
    return $channel
}

if {$level in {bmc bmc_90}} {
    set macro_plan_size 10
    # The snapshot buffers form a column on the west edge, their port-1 read
    # data facing the channel of the pipe that reads them. Pipe 0 and its banks
    # take the south of the centre and pipe 1 the north, both reading towards
    # the central band. The accumulator sits east of centre on the south side
    # and the coefficient table in the north-east corner.
    set orientation {
        u_snap0  R0    u_snap2  MX    u_snap1  R0    u_snap3  MX
        u_work00 R0    u_work01 R0    u_work10 MX    u_work11 MX
        u_acc    R0    u_coef   MX
    }

    # Columns from west to east, the spare width shared out over the channels
    set channel_weights {west 1 snap 2 banks 1 accumulator 1 east 2}
    set spare [expr {$core_width - 2 * $large_width - 2 * $small_width - 5 * $channel_min}]
    if {$spare < 0} {
        error "floorplan: the core is [format %.1f $core_width] um wide, [format %.1f [expr {-$spare}]] um short of 60 um channels"
    }
    set channel [share_channels $channel_weights $spare]
    set snap_x  [expr {$core_x0 + [dict get $channel west]}]
    set bank0_x [expr {$snap_x + $large_width + [dict get $channel snap]}]
    set bank1_x [expr {$bank0_x + $small_width + [dict get $channel banks]}]
    set acc_x   [expr {$bank1_x + $small_width + [dict get $channel accumulator]}]
    set coef_x  [expr {$acc_x + $large_width - $small_width}]

    # Snapshot column: stacked tops a whole number of grid pitches apart, with at
    # least a channel between them, and the column centred in the core
    set snap_pitch [expr {ceil(($large_height + $channel_min) / $grid_pitch) * $grid_pitch}]
    set column     [expr {3 * $snap_pitch + $large_height}]
    set snap_top   [top_edge_near [expr {$core_y0 + ($core_height - $column) / 2 + $large_height}]]

    # South and north rows of the centre, an edge gap from the core
    set south_large_top [top_edge_near [expr {$core_y0 + $edge_gap + $large_height}]]
    set south_small_top [top_edge_near [expr {$core_y0 + $edge_gap + $small_height}]]
    set north_small_top [top_edge_near [expr {$core_y1 - $edge_gap}]]

    set place {}
    foreach {name index} {u_snap0 0 u_snap2 1 u_snap1 2 u_snap3 3} {
        dict set place $name [list $snap_x [expr {$snap_top + $index * $snap_pitch - $large_height}]]
    }
    dict set place u_work00 [list $bank0_x [expr {$south_small_top - $small_height}]]
    dict set place u_work01 [list $bank1_x [expr {$south_small_top - $small_height}]]
    dict set place u_work10 [list $bank0_x [expr {$north_small_top - $small_height}]]
    dict set place u_work11 [list $bank1_x [expr {$north_small_top - $small_height}]]
    dict set place u_acc    [list $acc_x   [expr {$south_large_top - $large_height}]]
    dict set place u_coef   [list $coef_x  [expr {$north_small_top - $small_height}]]
} else {
    # One pipe (section 12 of the plan): eight macros. The four snapshot
    # buffers form a block of two columns toward the north of the west edge,
    # each column a pair, R0 below MX, whose port-1 read data face the pair's
    # own channel, which runs east to the pipe. The lower row holds bands 0
    # and 2 and the upper row bands 1 and 3, in the order of the band pins on
    # the west edge. The accumulator sits below the inner column, with a gap
    # for the capture logic of the lower row. The two work banks share a
    # column east of the block, on either side of the butterfly and the lane,
    # and the coefficient table takes the north-east corner by its pins.
    set macro_plan_size 8
    set orientation {
        u_snap0  R0    u_snap1  MX    u_snap2  R0    u_snap3  MX
        u_work00 R0    u_work01 MX
        u_acc    R0    u_coef   MX
    }
    set capture_gap 300.0

    # Columns from west to east: outer snapshot pair, inner snapshot pair over
    # the accumulator, work banks, coefficient table. The channel between the
    # snapshot columns carries the inner column's port-0 address and the
    # outer column's port-1 address, so it is weighted as the widest.
    set channel_weights {west 1 snap 2 banks 1 coefficients 1 east 1}
    set spare [expr {$core_width - 2 * $large_width - 2 * $small_width - 5 * $channel_min}]
    if {$spare < 0} {
        error "floorplan: the core is [format %.1f $core_width] um wide, [format %.1f [expr {-$spare}]] um short of 60 um channels"
    }
    set channel [share_channels $channel_weights $spare]
    set outer_x [expr {$core_x0 + [dict get $channel west]}]
    set inner_x [expr {$outer_x + $large_width + [dict get $channel snap]}]
    set work_x  [expr {$inner_x + $large_width + [dict get $channel banks]}]
    set coef_x  [expr {$work_x + $small_width + [dict get $channel coefficients]}]

    # Rows from south to north: the accumulator, the capture gap and the two
    # snapshot rows a whole number of grid pitches apart, the spare height
    # shared between the south and north edges
    set snap_pitch [expr {ceil(($large_height + $channel_min) / $grid_pitch) * $grid_pitch}]
    set stack      [expr {$large_height + $capture_gap + $snap_pitch + $large_height}]
    set spare_y    [expr {$core_height - $stack}]
    if {$spare_y < 2 * 28.0} {
        error "floorplan: the core is [format %.1f $core_height] um high, [format %.1f [expr {56.0 - $spare_y}]] um short of the snapshot block"
    }
    set acc_top   [top_edge_near [expr {$core_y0 + $spare_y / 2 + $large_height}]]
    set lower_top [top_edge_near [expr {$acc_top + $capture_gap + $large_height}]]
    set upper_top [expr {$lower_top + $snap_pitch}]
    set south_small_top [top_edge_near [expr {$core_y0 + $edge_gap + $small_height}]]
    set north_small_top [top_edge_near [expr {$core_y1 - $edge_gap}]]

    set place {}
    dict set place u_snap0  [list $outer_x [expr {$lower_top - $large_height}]]
    dict set place u_snap1  [list $outer_x [expr {$upper_top - $large_height}]]
    dict set place u_snap2  [list $inner_x [expr {$lower_top - $large_height}]]
    dict set place u_snap3  [list $inner_x [expr {$upper_top - $large_height}]]
    dict set place u_acc    [list $inner_x [expr {$acc_top - $large_height}]]
    dict set place u_work00 [list $work_x  [expr {$south_small_top - $small_height}]]
    dict set place u_work01 [list $work_x  [expr {$north_small_top - $small_height}]]
    dict set place u_coef   [list $coef_x  [expr {$north_small_top - $small_height}]]
}

dict for {name location} $place {
    if {![dict exists $macros $name]} continue
    set inst [dict get $macros $name]
    lassign $location x y
    $inst setOrient [dict get $orientation $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}
if {[dict size $macros] != [dict size $place]} {
    error "floorplan: the netlist has macros [dict keys $macros], the plan [dict keys $place]"
}

# ------------------------------------------------------------------------------
# Keep-outs, rows and taps
# ------------------------------------------------------------------------------

# Rows are cut 5 um around each macro, which keeps cells off its pins
set keepout 5.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $keepout -halo_width_y $keepout

# Soft blockages at channel mouths
# The placer fills the channels between macros, and routing then overflows
# where they open. Cells are kept out of 30 um on either side of each
# channel's end, and only the repair stages may put buffers there.
set mouth       30.0
set channel_max 300.0
set boxes {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}
set mouth_count 0
dict for {west west_box} $boxes {
    dict for {east east_box} $boxes {
        lassign $west_box ax0 ay0 ax1 ay1
        lassign $east_box bx0 by0 bx1 by1
        set low  [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$bx0 > $ax1 && $bx0 - $ax1 < $channel_max && $high > $low} {
            soft_blockage $ax1 [expr {$low - $mouth}]  $bx0 [expr {$low + $mouth}]
            soft_blockage $ax1 [expr {$high - $mouth}] $bx0 [expr {$high + $mouth}]
            incr mouth_count 2
        }
        set low  [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$by0 > $ay1 && $by0 - $ay1 < $channel_max && $high > $low} {
            soft_blockage [expr {$low - $mouth}]  $ay1 [expr {$low + $mouth}]  $by0
            soft_blockage [expr {$high - $mouth}] $ay1 [expr {$high + $mouth}] $by0
            incr mouth_count 2
        }
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins follow the order file. West and east pins are on met3, south and north
# pins on met2, each on a routing track.
proc port_bits {port} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits [list -1 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $port} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} { error "pin order: no port $port" }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

proc place_edge_pin {port edge fraction} {
    global die_width die_height
    if {$edge in {west east}} {
        set y [expr {round(($fraction * $die_height - 0.34) / 0.68) * 0.68 + 0.34}]
        set x [expr {$edge eq "west" ? 0.0 : $die_width}]
        place_pin -pin_name $port -layer met3 -location [list $x $y] -force_to_die_boundary
    } else {
        set x [expr {round(($fraction * $die_width - 0.23) / 0.46) * 0.46 + 0.23}]
        set y [expr {$edge eq "south" ? 0.0 : $die_height}]
        place_pin -pin_name $port -layer met2 -location [list $x $y] -force_to_die_boundary
    }
}

set pin_file [open flow/bmc.pins]
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set ports [lassign $line edge from to]
    set clock [lsearch -glob $ports clk_*]
    if {$clock < 0} {
        set bits [concat {*}[lmap port $ports { port_bits $port }]]
        set count [llength $bits]
        for {set i 0} {$i < $count} {incr i} {
            place_edge_pin [lindex $bits $i] $edge [expr {$from + ($to - $from) * ($i + 0.5) / $count}]
        }
    } else {
        set middle [expr {($from + $to) / 2.0}]
        set below  [concat {*}[lmap port [lrange $ports 0 [expr {$clock - 1}]] { port_bits $port }]]
        set above  [concat {*}[lmap port [lrange $ports [expr {$clock + 1}] end] { port_bits $port }]]
        place_edge_pin [lindex $ports $clock] $edge $middle
        set count [llength $below]
        for {set i 0} {$i < $count} {incr i} {
            place_edge_pin [lindex $below $i] $edge [expr {$from + ($middle - $from) * $i / $count}]
        }
        set count [llength $above]
        for {set i 0} {$i < $count} {incr i} {
            place_edge_pin [lindex $above $i] $edge [expr {$middle + ($to - $middle) * ($i + 1) / $count}]
        }
    }
}
close $pin_file

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pin order: no edge for [join $unplaced {, }]"
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# The synthesized cell area is kept with the database, so that later checks
# can recompute the starting utilization
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

set report [open $reports/floorplan.txt w]
puts $report [format "%-24s %10.2f um2" "cell area (synthesis)" $cell_area]
puts $report [format "%-24s %10.2f um2" "macro area" $macro_area]
puts $report [format "%-24s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-24s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.2f %%" "starting utilization" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
dict for {name width} $channel {
    puts $report [format "%-24s %10.2f um" "channel $name" $width]
}
puts $report [format "%-24s %10.2f um" "snapshot channels" [expr {$snap_pitch - $large_height}]]
if {$level in {bmc bmc_90}} {
    puts $report [format "%-24s %10.2f um" "snapshot to core south" [expr {[lindex [dict get $boxes u_snap0] 1] - $core_y0}]]
    puts $report [format "%-24s %10.2f um" "snapshot to core north" [expr {$core_y1 - [lindex [dict get $boxes u_snap3] 3]}]]
} else {
    proc box_side {name side} { return [lindex [dict get $::boxes $name] [lsearch {x0 y0 x1 y1} $side]] }
    puts $report [format "%-24s %10.2f um" "snapshot to core north" [expr {$core_y1 - [box_side u_snap3 y1]}]]
    puts $report [format "%-24s %10.2f um" "capture gap" [expr {[box_side u_snap2 y0] - [box_side u_acc y1]}]]
    puts $report [format "%-24s %10.2f um" "accumulator to south" [expr {[box_side u_acc y0] - $core_y0}]]
    puts $report [format "%-24s %10.2f um" "work banks apart" [expr {[box_side u_work01 y0] - [box_side u_work00 y1]}]]
    puts $report [format "%-24s %10.2f um" "work banks to edges" [expr {min([box_side u_work00 y0] - $core_y0, $core_y1 - [box_side u_work01 y1])}]]
    puts $report [format "%-24s %10.2f um" "coefficients to north" [expr {$core_y1 - [box_side u_coef y1]}]]

    # Port-0 data pins of the inner snapshot column: their distance from the
    # west edge, and the longest Manhattan distance from an input pin of the
    # band that each buffer stores (u_snapN holds band N)
    set west_near inf
    set west_far  0.0
    set longest   0.0
    foreach name {u_snap2 u_snap3} {
        set band band[string index $name end]_*
        foreach iterm [[dict get $macros $name] getITerms] {
            if {![string match din0* [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            set west_near [expr {min($west_near, [um $x])}]
            set west_far  [expr {max($west_far, [um $x])}]
            foreach bterm [$block getBTerms] {
                if {![string match $band [$bterm getName]]} continue
                set pin [[lindex [$bterm getBPins] 0] getBBox]
                set distance [um [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]]
                set longest [expr {max($longest, $distance)}]
            }
        }
    }
    puts $report [format "%-24s %10.2f to %.2f um" "inner din0 from west" $west_near $west_far]
    puts $report [format "%-24s %10.2f um" "inner din0 to band pin" $longest]
}
puts $report [format "%-24s %10d" "mouth blockages" $mouth_count]
dict for {name box} $boxes {
    puts $report [format "%-10s %-5s %9.2f %9.2f %9.2f %9.2f" $name [[dict get $macros $name] getOrient] {*}$box]
}
close $report

write_db $build/floorplan.odb.new
file rename -force $build/floorplan.odb.new $build/floorplan.odb
