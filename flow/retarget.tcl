# ==============================================================================
# retarget.tcl    Coefficient pins moved east on the routed bmc
# ==============================================================================

read_db build/bmc_eco/unfilled.odb
source flow/setup.tcl
source flow/corners.tcl
source flow/timing_report.tcl
apply_settings
source flow/eco.tcl
source flow/retarget_route.tcl
set ::clock_tree_built 1
# Parasitics come before the constraints: the port budgets count from the
# register nearest the mean clock arrival, which the SDC picks as it is read.
read_spef -corner ss build/bmc_eco/base_ss_100C_1v60.spef
read_spef -corner ff build/bmc_eco/base_ff_n40C_1v95.spef
read_sdc constraints/bmc_eco_func.sdc

set build   build/bmc_eco
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

report_slack_table $reports/retarget_before.txt "Timing of the base bmc under the ECO's func constraints, base parasitics"

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# Ports by name, each bus from bit 0 up
proc port_bits {port} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits [list -1 $bterm]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $port} {
            lappend bits [list $bit $bterm]
        }
    }
    if {![llength $bits]} { error "retarget: no port $port" }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

proc order_lines {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
    close $channel
    return $lines
}

# The revision's order is the base's with the ECO's lines in place of the
# ports that they name, and is kept with the build
set moved_ports {}
foreach line [order_lines flow/bmc_eco.pins] {
    set ports [lassign $line edge from to]
    if {[lsearch -glob $ports clk_*] >= 0} { error "retarget: a clock pin cannot move: $line" }
    lappend moved_ports {*}$ports
}
set order [open $build/bmc_eco.pins w]
puts $order "# bmc_eco.pins, written by flow/retarget.tcl from flow/bmc.pins and flow/bmc_eco.pins"
puts $order "# edge  from   to     ports"
foreach line [order_lines flow/bmc.pins] {
    set ports [lassign $line edge from to]
    set kept [lmap port $ports { expr {$port in $moved_ports ? [continue] : $port} }]
    if {[llength $kept]} { puts $order [format "%-7s %-6s %-6s %s" $edge $from $to [join $kept]] }
}
foreach line [order_lines flow/bmc_eco.pins] {
    set ports [lassign $line edge from to]
    puts $order [format "%-7s %-6s %-6s %s" $edge $from $to [join $ports]]
}
close $order

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

eco_begin

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Loads of a net other than antenna diodes
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend loads $iterm }
    }
    return [expr {[llength $loads] + [llength [$net getBTerms]]}]
}

# Buffers that lead only to the port, walked back from it to the first cell
# that is no buffer or that drives anything else
proc port_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    while {[loads_of $net] == 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] || $input eq "NULL"} break
        set chain [linsert $chain 0 $inst]
        set net [$input getNet]
    }
    return [list $chain [driver_of $net]]
}

# Pins
# East and west pins are on met3 and north and south ones on met2, each on a
# track, at the middle of its share of the span
proc place_on_edge {bterm edge fraction} {
    global die dbu
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    if {$edge in {west east}} {
        set x [expr {$edge eq "west" ? 0.0 : $width}]
        set y [expr {round(($fraction * $height - 0.34) / 0.68) * 0.68 + 0.34}]
        set layer met3
    } else {
        set x [expr {round(($fraction * $width - 0.23) / 0.46) * 0.46 + 0.23}]
        set y [expr {$edge eq "south" ? 0.0 : $height}]
        set layer met2
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
}

set moved_pins 0
set chains {}
set old_centres {}
foreach line [order_lines flow/bmc_eco.pins] {
    set ports [lassign $line edge from to]
    set bits [concat {*}[lmap port $ports { port_bits $port }]]
    set count [llength $bits]
    for {set i 0} {$i < $count} {incr i} {
        set bterm [lindex $bits $i]
        dict set old_centres $bterm [pin_centre $bterm]
        place_on_edge $bterm $edge [expr {$from + ($to - $from) * ($i + 0.5) / $count}]
        lappend ::eco_nets [$bterm getNet]
        dict set chains $bterm [port_chain $bterm]
        incr moved_pins
    }
}
puts "retarget: pins moved: $moved_pins"

# Port buffers
# The placer strung each port's buffers from its register towards the old pin,
# some of them along the north edge. The last buffer moves beside the new pin
# and the others are spread evenly on the line from the register to it.
# A chain gets a buf_4 ahead of its first buffer for each 200 um of the line
# from its register to the new pin that it cannot cover. Left to repair_design
# on the routed nets, registers and the buffers that it added drove 700 um to
# the pin at up to 2.3 ns in three rounds of run E02.
proc chain_start {chain} {
    lassign $chain cells start
    return [expr {$start eq "NULL" ? [[lindex $cells 0] getLocation] : [[$start getInst] getLocation]}]
}
set segment [expr {200.0 * $dbu}]
set repeaters 0
dict for {bterm chain} $chains {
    lassign $chain cells start
    if {![llength $cells]} continue
    lassign [chain_start $chain] x0 y0
    lassign [pin_centre $bterm] x1 y1
    set needed [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $segment))}]
    while {[llength $cells] < $needed} {
        set first [lindex $cells 0]
        insert_buffer -net [[[$first findITerm A] getNet] getName] -load_pins [get_pins [$first getName]/A] \
            -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name retarget_repeater_$repeaters -net_name retarget_repeater_${repeaters}_net
        set cells [linsert $cells 0 [[driver_of [[$first findITerm A] getNet]] getInst]]
        incr repeaters
    }
    dict set chains $bterm [list $cells $start]
}

# Each antenna diode on the chain's nets guards the load nearest to it, and
# follows that load where it moves
proc distance {a b} { return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}] }
set guards {}
dict for {bterm chain} $chains {
    set nets [list [$bterm getNet]]
    foreach inst [lindex $chain 0] { lappend nets [[$inst findITerm A] getNet] }
    foreach net $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_diode $inst]} { lappend loads [list $inst [lrange [$iterm getAvgXY] 1 2]] }
        }
        foreach other [$net getBTerms] { lappend loads [list $other [dict get $old_centres $other]] }
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            if {![is_diode $diode]} continue
            set here [$diode getLocation]
            set nearest [lindex [lsort -real -index 1 [lmap load $loads { list [lindex $load 0] [distance $here [lindex $load 1]] }]] 0 0]
            dict set guards $diode [list $nearest $here [expr {$nearest eq $bterm ? [dict get $old_centres $bterm] : [$nearest getLocation]}]]
        }
    }
}

set moved_cells 0
dict for {bterm chain} $chains {
    lassign $chain cells start
    if {![llength $cells]} continue
    lassign [chain_start $chain] x0 y0
    lassign [pin_centre $bterm] x1 y1
    set count [llength $cells]
    set index 0
    foreach inst $cells {
        incr index
        set master [$inst getMaster]
        clamp_to_core $inst \
            [expr {$x0 + ($x1 - $x0) * $index / double($count) - [$master getWidth] / 2.0}] \
            [expr {$y0 + ($y1 - $y0) * $index / double($count) - [$master getHeight] / 2.0}]
        incr moved_cells
    }
}

set moved_diodes 0
dict for {diode guard} $guards {
    lassign $guard load was load_was
    set now [expr {[dict exists $chains $load] ? [pin_centre $load] : [$load getLocation]}]
    if {$now eq $load_was} continue
    clamp_to_core $diode [expr {[lindex $was 0] + [lindex $now 0] - [lindex $load_was 0]}] \
        [expr {[lindex $was 1] + [lindex $now 1] - [lindex $load_was 1]}]
    incr moved_diodes
}
puts "retarget: port buffers moved: [expr {$moved_cells - $repeaters}], repeaters added: $repeaters, antenna diodes moved with them: $moved_diodes"

# A chain buffer that no diode followed gets one beside its input. Without
# them, 13 of the new nets broke the antenna ratio in a trial before run E01.
set guarded [lmap guard [dict values $guards] { lindex $guard 0 }]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set added_diodes 0
dict for {bterm chain} $chains {
    foreach inst [lindex $chain 0] {
        if {$inst in $guarded} continue
        set diode [odb::dbInst_create $block $diode_master retarget_diode_$added_diodes]
        [$diode findITerm DIODE] connect [[$inst findITerm A] getNet]
        lassign [$inst getLocation] x y
        clamp_to_core $diode $x $y
        incr added_diodes
    }
}
puts "retarget: antenna diodes added: $added_diodes"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

retarget_route retarget

write_db $build/retarget.odb.new
file rename -force $build/retarget.odb.new $build/retarget.odb
