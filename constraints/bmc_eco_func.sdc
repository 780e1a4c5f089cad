# ==============================================================================
# bmc_eco_func.sdc    Functional mode constraints of the bmc ECO revision
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_band -period 10.000 [get_ports clk_band]

set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_band]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_band}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_band}]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan multiplexers and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the flops on their D inputs and the clock gates on GATE
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk_core clk_band}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The SRAM views limit their pins to 0.04 ns, which no driver meets at the
# slow corner. The flow reads them without that limit and holds every pin to this one.
set_max_transition 0.75 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set band_arrival [at_mean_arrival clk_band]

# Band interface
# The combiner's new floorplan takes 5.0 ns of the band period outside
set band_inputs [get_ports {band_mark band*_sample[*] band*_valid}]
set_input_delay {*}$band_arrival -max 5.0 $band_inputs
set_input_delay {*}$band_arrival -min 0.0 $band_inputs

# Control ring
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_in_ready}]
set_input_delay  {*}$core_arrival -max 6.0 $ring_inputs
set_input_delay  {*}$core_arrival -min 0.0 $ring_inputs
set_output_delay {*}$core_arrival -max 6.0 $ring_outputs
set_output_delay {*}$core_arrival -min 0.0 $ring_outputs

# Coefficient stream
# The stream leaves by the east edge, and the combiner takes 7.3 ns of the period
set coef_outputs [get_ports {coef_data[*] coef_valid coef_epoch}]
set_output_delay {*}$core_arrival -max 7.3 $coef_outputs
set_output_delay {*}$core_arrival -min 0.0 $coef_outputs

# Test and reset ports, a quarter of their clock's period
set core_quarter [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set band_quarter [expr {0.25 * [get_property [get_clocks clk_band] period]}]

set core_test_inputs  [get_ports {test_mode scan_en rst_core_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set band_test_inputs  [get_ports {rst_band_n scan_in[0]}]
set band_test_outputs [get_ports {scan_out[0]}]
set_input_delay  {*}$core_arrival -max $core_quarter $core_test_inputs
set_input_delay  {*}$core_arrival -min 0.0           $core_test_inputs
set_output_delay {*}$core_arrival -max $core_quarter $core_test_outputs
set_output_delay {*}$core_arrival -min 0.0           $core_test_outputs
set_input_delay  {*}$band_arrival -max $band_quarter $band_test_inputs
set_input_delay  {*}$band_arrival -min 0.0           $band_test_inputs
set_output_delay {*}$band_arrival -max $band_quarter $band_test_outputs
set_output_delay {*}$band_arrival -min 0.0           $band_test_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_core_n, and rst_band_n in the band domain, are asserted asynchronously
# and released through a two-flop synchronizer of their own clock. The core's
# copy of rst_band_n is a two-flop synchronizer of clk_core that takes
# rst_band_n as data at both edges, so that every path from it is a timed
# clk_core path. In each case only the port's delay to the first flops is
# bounded, and it has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_band_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_band_n}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_band
# ------------------------------------------------------------------------------

# The clocks are asynchronous and every crossing ends in a two-flop synchronizer.
# Its first stage is bounded at 10 ns so that the data settles within one band
# period, and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_band] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_band]
set_false_path -hold -from [get_clocks clk_band] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_band]
