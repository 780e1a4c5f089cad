# ==============================================================================
# metal_connect.tcl    Change request connected to spare cells of bmc
# ==============================================================================

package require json

set build   build/bmc_metal
set reports $build/reports
file mkdir $reports

read_db build/bmc/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $build/patch.json]
set patch [json::json2dict [read $channel]]
close $channel

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

# A spare is free while its inputs are on its cluster's tie net and, for a
# gate, no output drives anything. A flop's other pins stay on the tree, the
# reset and the chain.
proc is_free {inst} {
    set flop [expr {[spare_cell $inst] eq "sdfrtp"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin ne "D"} continue
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc spare_cell {inst} {
    return [regsub {^sdfrtp_[0-9]+$} [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] sdfrtp]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [spare_cell $inst] in {conb_1}} continue
    if {[is_free $inst]} { dict lappend free [spare_cell $inst] $inst }
}
dict for {cell insts} $free { puts [format "metal: %-14s %4d free" $cell [llength $insts]] }

# Clock of each spare flop, from the cluster report of the base
set cluster_clock {}
set channel [open build/bmc/reports/spares.txt]
foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[llength $line] >= 5} { dict set cluster_clock [lindex $line 0] [lindex $line 4] }
}
close $channel

# ------------------------------------------------------------------------------
# Net references
# ------------------------------------------------------------------------------

set new_nets  {}
set registers {}

# The database keeps bus brackets escaped in instance names
proc find_instance {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "metal: no instance $name in the base"
}

proc base_iterm {reference} {
    set pin  [lindex [split $reference /] end]
    set name [string range $reference 0 end-[expr {[string length $pin] + 1}]]
    set inst [find_instance $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: no pin $pin on $name" }
    return $iterm
}

proc resolve {reference} {
    global block new_nets registers
    lassign [split $reference :] kind name
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch -- $kind {
        base {
            set net [[base_iterm $name] getNet]
            if {$net eq "NULL"} { error "metal: $name drives no net" }
            return $net
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
            }
            return [dict get $new_nets $name]
        }
        reg {
            set inst [dict get $registers $name]
            return [[$inst findITerm Q] getNet]
        }
        default { error "metal: net reference $reference is not supported" }
    }
}

# Location of the pins that a reference stands for, where known
proc reference_point {reference} {
    lassign [split $reference :] kind
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    if {$kind eq "base"} { return [centre [[base_iterm $name] getInst]] }
    if {$kind eq "reg" && [dict exists $::registers $name]} { return [centre [dict get $::registers $name]] }
    if {$kind eq "new" && [dict exists $::drivers $name] && [dict exists $::chosen [dict get $::drivers $name]]} {
        return [centre [dict get $::chosen [dict get $::drivers $name]]]
    }
    return {}
}

proc mean_point {points} {
    set points [lmap point $points { expr {[llength $point] ? $point : [continue]} }]
    if {![llength $points]} { return {} }
    set x 0
    set y 0
    foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc take_nearest {cell point} {
    global free
    if {![dict exists $free $cell] || ![llength [dict get $free $cell]]} { error "metal: no free $cell left" }
    set best -1
    set best_distance inf
    set index 0
    foreach inst [dict get $free $cell] {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    set inst [lindex [dict get $free $cell] $best]
    dict set free $cell [lreplace [dict get $free $cell] $best $best]
    return $inst
}

proc give_back {cell inst} {
    dict lappend ::free $cell $inst
}

# ------------------------------------------------------------------------------
# Choice of spares
# ------------------------------------------------------------------------------

set gates [dict get $patch gates]
set drivers {}
set loads   {}
foreach gate $gates {
    dict for {pin reference} [dict get $gate pins] {
        if {[string match new:* $reference] && $pin in {X Y}} {
            dict set drivers [string range $reference 4 end] [dict get $gate name]
        } else {
            dict lappend loads $reference [dict get $gate name]
        }
    }
}
set chosen {}

# The patch's own centre, from every base pin it names
set base_points {}
foreach gate $gates {
    dict for {pin reference} [dict get $gate pins] {
        if {[string match base:* $reference]} { lappend base_points [reference_point $reference] }
    }
}
foreach entry [dict get $patch changed] {
    lappend base_points [centre [find_instance [dict get $entry instance_in_base]]]
}
set patch_centre [mean_point $base_points]

# New registers go to free spare flops of their clock nearest the patch's
# centre, or nearest the gates that read them
foreach entry [dict get $patch new] {
    set name  [dict get $entry register]
    set clock [dict get $entry clock]
    if {[dict get $entry reset_value] != 0} { error "metal: $name resets to 1, and the spare flops reset to 0" }
    set points {}
    set reference "reg:$name"
    if {[dict exists $loads $reference]} {
        foreach gate_name [dict get $loads $reference] {
            foreach gate $gates {
                if {[dict get $gate name] ne $gate_name} continue
                dict for {pin other} [dict get $gate pins] {
                    if {[string match base:* $other]} { lappend points [reference_point $other] }
                }
            }
        }
    }
    set target [mean_point $points]
    if {![llength $target]} { set target $patch_centre }
    set candidates [lmap inst [dict get $free sdfrtp] {
        expr {[dict get $cluster_clock spare_[lindex [split [$inst getName] _] 1]] eq $clock ? $inst : [continue]}
    }]
    set keep [lmap inst [dict get $free sdfrtp] { expr {$inst in $candidates ? [continue] : $inst} }]
    dict set free sdfrtp $candidates
    dict set registers $name [take_nearest sdfrtp $target]
    dict set free sdfrtp [concat [dict get $free sdfrtp] $keep]
}

# Gates in order of the patch, each nearest the mean of its known pins, then
# moved once more with every neighbour chosen
proc gate_target {gate} {
    set points {}
    dict for {pin reference} [dict get $gate pins] {
        if {$pin in {X Y}} {
            set name [string range $reference 4 end]
            foreach other [expr {[dict exists $::loads $reference] ? [dict get $::loads $reference] : {}}] {
                if {[dict exists $::chosen $other]} { lappend points [centre [dict get $::chosen $other]] }
            }
            foreach entry [concat [dict get $::patch changed] [dict get $::patch new]] {
                if {[dict get $entry d] ne $reference} continue
                if {[dict exists $entry instance_in_base]} {
                    lappend points [centre [find_instance [dict get $entry instance_in_base]]]
                } else {
                    lappend points [centre [dict get $::registers [dict get $entry register]]]
                }
            }
        } else {
            lappend points [reference_point $reference]
        }
    }
    set target [mean_point $points]
    return [expr {[llength $target] ? $target : $::patch_centre}]
}

foreach gate $gates {
    dict set chosen [dict get $gate name] [take_nearest [dict get $gate cell] [gate_target $gate]]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach gate $gates {
        set name [dict get $gate name]
        give_back [dict get $gate cell] [dict get $chosen $name]
        dict unset chosen $name
        dict set chosen $name [take_nearest [dict get $gate cell] [gate_target $gate]]
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set changed_nets {}
proc note_net {net} {
    if {$net ne "NULL" && $net ni $::changed_nets} { lappend ::changed_nets $net }
}

# Spare gates and tie nets are kept from optimization in the base, which
# odb also holds against any new connection
proc reconnect {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL"} { $other setDoNotTouch 0 }
    }
    note_net [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    note_net $net
}

set table {}
foreach gate $gates {
    set inst [dict get $chosen [dict get $gate name]]
    dict for {pin reference} [dict get $gate pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal: [dict get $gate cell] has no pin $pin" }
        reconnect $iterm [resolve $reference]
    }
    lappend table [list [dict get $gate name] [dict get $gate cell] $inst]
}
foreach entry [dict get $patch new] {
    set inst [dict get $registers [dict get $entry register]]
    reconnect [$inst findITerm D] [resolve [dict get $entry d]]
    note_net [[$inst findITerm Q] getNet]
    lappend table [list [dict get $entry register] sdfrtp $inst]
}
foreach entry [dict get $patch changed] {
    set inst [find_instance [dict get $entry instance_in_base]]
    reconnect [$inst findITerm D] [resolve [dict get $entry d]]
}

# Signal wires of every changed net are routed again; the rest stay
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set list [open $build/changed_nets.txt w]
foreach net $changed_nets { puts $list [$net getName] }
close $list

# Each gate's function is the registers whose next state its output reaches
set inputs_of {}
foreach gate $gates {
    dict for {pin reference} [dict get $gate pins] {
        if {$pin ni {X Y} && [string match new:* $reference]} { dict lappend inputs_of $reference [dict get $gate name] }
    }
}
set outputs {}
foreach gate $gates {
    dict for {pin reference} [dict get $gate pins] {
        if {$pin in {X Y}} { dict set outputs [dict get $gate name] $reference }
    }
}
proc reached {reference} {
    set found {}
    foreach entry [concat [dict get $::patch changed] [dict get $::patch new]] {
        if {[dict get $entry d] eq $reference} { lappend found [dict get $entry register] }
    }
    if {[dict exists $::inputs_of $reference]} {
        foreach gate [dict get $::inputs_of $reference] { lappend found {*}[reached [dict get $::outputs $gate]] }
    }
    return [lsort -unique $found]
}
proc short_name {register} { return [regsub {^u_[a-z]+\.} $register {}] }

set report [open $reports/connections.txt w]
puts $report [format "%-8s %-14s %-26s %-10s %s" gate cell spare cluster function]
foreach row $table {
    lassign $row name cell inst
    if {[dict exists $outputs $name]} {
        set function "next state of [join [lmap register [reached [dict get $outputs $name]] { short_name $register }] {, }]"
    } else {
        set function "register [short_name $name]"
        set name -
    }
    puts $report [format "%-8s %-14s %-26s %-10s %s" $name $cell [$inst getName] spare_[lindex [split [$inst getName] _] 1] $function]
}
close $report
puts "metal: [llength $table] spares connected, [llength $changed_nets] nets to route"

write_db $build/connected.odb
write_def $build/connected.def
