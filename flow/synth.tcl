# ==============================================================================
# synth.tcl    Synthesis of bmc to sky130hd at the slow corner
# ==============================================================================

yosys -import

source flow/level.tcl
set kit       $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib  $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_libs [lsort [glob $kit/sky130_sram_macros/lib/sky130_sram_*byte_1rw1r_32x*_8_TT_1p8V_25C.lib]]
set pipes     $::env(PIPES)

file mkdir $build/reports

# Kit cells and macros as black boxes
read_liberty -lib -ignore_miss_dir -setattr blackbox $cell_lib
foreach lib $sram_libs {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# RTL
set design [expr {$level eq "bmc_metal" ? "designs/bmc_metal.json" : "design.json"}]
if {[file exists $design]} {
    package require json
    set channel [open $design]
    set sources [dict get [json::json2dict [read $channel]] files]
    close $channel
} else {
    set sources [lsort [glob rtl/*.sv]]
}
# The speed grade sets GRADE, whose default builds the released structure
set grade [expr {$level eq "bmc_90" ? [list -G GRADE=90] : {}}]
read_slang -D SYNTHESIS --ignore-assertions --top bmc -G PIPES=$pipes {*}$grade {*}$sources
hierarchy -check -top bmc

# Generic synthesis
synth -top bmc -flatten -booth -noabc

# Register names
# Each flop is named after the register bit that it drives, so that the
# netlist and the layout can be compared with the RTL register by register.
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt_clean -purge

# Flops
# Enable flops are left out because their scan twins are slow, and the scan
# flops themselves are put in by the placement stage.
set flop_dont_use {-dont_use *edf* -dont_use *sdf* -dont_use *sedf* -dont_use *dlx* -dont_use *dlr*}
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt -purge

# Logic
set abc_constraints $build/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 0.010"
close $channel

# ABC's default script rewrites the prefix adders that techmap builds back
# into ripple carries, which then missed the core clock by 4 ns at the slow
# corner. This script maps with structural choices only, against the period.
set abc_script "+strash;&get -n;&st;&dch;&nf {D};&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
abc -script $abc_script -liberty $cell_lib -constr $abc_constraints -D $core_period_ps \
    -dont_use *probe* -dont_use *lpflow* -dont_use *clkdly* -dont_use *dlygate* -dont_use *dlymetal*
opt_clean -purge

# Constants and checks
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge
tee -o $build/reports/synth_check.txt check -assert -mapped

# Netlist and area
set liberty_args [list -liberty $cell_lib]
foreach lib $sram_libs { lappend liberty_args -liberty $lib }
tee -o $build/reports/synth_area.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.new
file rename -force $build/synth.v.new $build/synth.v
