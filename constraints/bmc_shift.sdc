# ==============================================================================
# bmc_shift.sdc    Scan shift mode constraints of the bmc block
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_band -period 40.0 [get_ports clk_band]

set_clock_uncertainty -setup 1.20 [get_clocks {clk_core clk_band}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_band}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_band}]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test modes take the resets straight from their pins, past the synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects SCD on every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# Every port has a quarter of the test period
set quarter [expr {0.25 * [get_property [get_clocks clk_core] period]}]

# Band interface
set band_inputs [get_ports {band_mark band*_sample[*] band*_valid}]
set_input_delay {*}$band_arrival -max $quarter $band_inputs
set_input_delay {*}$band_arrival -min 0.0      $band_inputs

# Control ring and coefficient stream
set core_inputs  [get_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set core_outputs [get_ports {ring_out_data[*] ring_out_valid ring_in_ready coef_data[*] coef_valid coef_epoch}]
set_input_delay  {*}$core_arrival -max $quarter $core_inputs
set_input_delay  {*}$core_arrival -min 0.0      $core_inputs
set_output_delay {*}$core_arrival -max $quarter $core_outputs
set_output_delay {*}$core_arrival -min 0.0      $core_outputs

# Test and reset ports
# Chain 0 runs on clk_band and chains 1 to 7 on clk_core. The scan enable
# reaches flops of both clocks.
set core_test_inputs  [get_ports {test_mode scan_en rst_core_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set band_test_inputs  [get_ports {rst_band_n scan_in[0]}]
set band_test_outputs [get_ports {scan_out[0]}]
set_input_delay  {*}$core_arrival -max $quarter $core_test_inputs
set_input_delay  {*}$core_arrival -min 0.0      $core_test_inputs
set_output_delay {*}$core_arrival -max $quarter $core_test_outputs
set_output_delay {*}$core_arrival -min 0.0      $core_test_outputs
set_input_delay  {*}$band_arrival -max $quarter $band_test_inputs
set_input_delay  {*}$band_arrival -min 0.0      $band_test_inputs
set_output_delay {*}$band_arrival -max $quarter $band_test_outputs
set_output_delay {*}$band_arrival -min 0.0      $band_test_outputs
set_input_delay  {*}$band_arrival -max $quarter [get_ports scan_en] -add_delay
set_input_delay  {*}$band_arrival -min 0.0      [get_ports scan_en] -add_delay

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In the test modes the resets reach the flops of their own domain straight
# from their pins, past the synchronizers. The tester drives them like any
# other input, so recovery and removal are timed against the port budgets
# above, and no 10 ns bound applies, which that budget would use up.

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_band
# ------------------------------------------------------------------------------

# The clocks are asynchronous in the test modes too, and scan chains never
# mix them. Every functional crossing ends in a two-flop synchronizer, whose
# first stage is bounded at 10 ns and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_band] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_band]
set_false_path -hold -from [get_clocks clk_band] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_band]
