# ==============================================================================
# global_place.tcl    Scan flops and timing-driven global placement of bmc
# ==============================================================================

source flow/level.tcl
read_db $build/pdn.odb
source flow/setup.tcl
apply_settings

# A warning while the constraints are read, such as a name that matches
# nothing, stops the flow
utl::redirectStringBegin
read_sdc $func_sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {WARNING STA} $messages]} {
    error "constraints: $func_sdc reads with warnings"
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flop becomes its mux-D scan twin (sky130_fd_sc_hd__sdf*) under the
# same name, with SCE on scan_en. SCD holds the flop's own output until the
# chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> flop]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} { error "scan: no scan flop for $master" }

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }

    [$scan_inst findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $nets Q] ? [dict get $nets Q] : [dict get $nets Q_N]}]
    [$scan_inst findITerm SCD] connect $output
    incr replaced
}
global_connect
puts "scan: $replaced flops replaced"

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# ABC's fanout trees are dropped, since repair rebuilds them from placement
remove_buffers

# Port buffers
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en
# get theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A tie cell beside some cells breaks npc.2, so it gets a site on either side
pad_cells

global_placement -timing_driven -density 0.50

# Spare clusters of the base, fixed ahead of detailed placement (SPARES=1)
if {$spares_built} {
    source flow/spares.tcl
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Supplies of the cells that placement added
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies]} {
    error "supplies: [llength $open_supplies] open, [lrange $open_supplies 0 9]"
}

# Unconstrained endpoints, unclocked registers and loops
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
if {[string trim $messages] ne ""} {
    puts $messages
    error "constraints: check_setup is not clean"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/global_place.odb.new
file rename -force $build/global_place.odb.new $build/global_place.odb
