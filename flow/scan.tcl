# ==============================================================================
# scan.tcl    Scan chains of bmc stitched by location
# ==============================================================================

source flow/level.tcl
read_db $build/place.odb
source flow/setup.tcl
apply_settings
read_sdc $func_sdc

set block [ord::get_db_block]
set db    [ord::get_db]
proc um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }
proc centre {box} { return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] }

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Gated flops are found through their clock gate, so they join their own clock
set domain {}
foreach clock {clk_band clk_core} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
        if {[dict exists $domain $inst]} { error "scan: [$inst getName] is clocked by both clocks" }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[regexp {__sdf} [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        error "scan: [$inst getName] is clocked by neither clock"
    }
}

# Synchronizer pairs
# The first stage of a synchronizer is stitched straight into its second
# stage, so that its output feeds nothing else and no chain ends on it.
set follower {}
foreach inst [dict keys $domain] {
    if {![regexp {\.stage1$} [$inst getName]]} continue
    set partner {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain $load]} { lappend partner $load }
    }
    if {[llength $partner] != 1} { error "scan: [$inst getName] drives [llength $partner] flops" }
    dict set follower $inst [lindex $partner 0]
}
set seconds [dict values $follower]

# Units to order: a flop, or a synchronizer's two stages
set units {clk_band {} clk_core {}}
dict for {inst clock} $domain {
    if {$inst in $seconds} continue
    set members [list $inst]
    if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
    dict lappend units $clock [list {*}[centre [$inst getBBox]] $members [$inst getName]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Nearest neighbour from the scan input, over the units of one chain. The
# units are sorted by name, so that ties in distance fall the same way in
# every run; the instance handles differ from run to run.
proc order_chain {units x y} {
    set order {}
    set left [lsort -index 3 $units]
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach unit $left {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lassign $unit x y
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

proc pin_location {port} {
    return [centre [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]]
}

# Chain 0 takes the band flops. The core flops are cut into seven strips of
# equal count from west to east, one for each of chains 1 to 7.
set chains [dict create 0 [order_chain [dict get $units clk_band] {*}[pin_location {scan_in[0]}]]]
set core_units [lsort -real -index 0 [dict get $units clk_core]]
set strips 7
set count [llength $core_units]
for {set i 0} {$i < $strips} {incr i} {
    set first [expr {$i * $count / $strips}]
    set last  [expr {($i + 1) * $count / $strips - 1}]
    set chain [expr {$i + 1}]
    dict set chains $chain [order_chain [lrange $core_units $first $last] {*}[pin_location "scan_in\[$chain\]"]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc port_buffer {name port} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    lassign [pin_location $port] x y
    set core [$block getCoreArea]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

dict for {chain flops} $chains {
    set input_port  "scan_in\[$chain\]"
    set output_port "scan_out\[$chain\]"

    # Input buffer at the pin
    set input_buffer [port_buffer "scan_in_buffer_$chain" $input_port]
    [$input_buffer findITerm A] connect [[$block findBTerm $input_port] getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm X] connect $net

    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst]
    }

    # The port was tied low, and now takes the chain's end through a buffer
    set port_net [[$block findBTerm $output_port] getNet]
    if {[llength [$port_net getBTerms]] != 1} { error "scan: $output_port shares its net [$port_net getName]" }
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set output_buffer [port_buffer "scan_out_buffer_$chain" $output_port]
    [$output_buffer findITerm A] connect $net
    [$output_buffer findITerm X] connect $port_net
}
global_connect

# Long stitches get buffers. Case analysis would hide the enable's net, so it
# is freed while repair runs.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode scan_en}]

pad_cells
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

# Each chain walked back from its output port
set report [open $reports/scan_chains.txt w]
set order  [open $build/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %9s  %-40s %s" chain clock flops length_um first last]
dict for {chain flops} $chains {
    set clock [dict get $domain [lindex $flops 0]]
    set length 0.0
    set previous [pin_location "scan_in\[$chain\]"]
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock} { error "scan: chain $chain mixes clocks at [$inst getName]" }
        set here [centre [$inst getBBox]]
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
        puts $order "$chain [$inst getName]"
    }
    set last [lindex $flops end]
    if {[dict exists $follower $last]} { error "scan: chain $chain ends on the synchronizer stage [$last getName]" }

    set walked 0
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[regexp {__sdf} [[$inst getMaster] getName]]} {
            incr walked
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    if {$walked != [llength $flops] || [$net getBTerms] ne [list [$block findBTerm "scan_in\[$chain\]"]]} {
        error "scan: chain $chain walks $walked flops from scan_out to [$net getName], [llength $flops] stitched"
    }
    puts $report [format "%-6s %-9s %7d %9.0f  %-40s %s" $chain $clock [llength $flops] $length [[lindex $flops 0] getName] [$last getName]]
}
close $order
close $report

write_db $build/scan.odb.new
file rename -force $build/scan.odb.new $build/scan.odb
