# ==============================================================================
# bmc_90.limits.toml    Sign-off limits of the 90 MHz Gostyn-BMC
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 74000                  # ceiling: twice the planned 37,000 cells

[limits]
ir_drop_pct = 3.0              # per rail

[routing]
top_layer        = "met4"      # signals on met1 to met4
top_supply_layer = "met5"      # met5 carries power straps only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[timing]
max_delay_ns = 10.0            # crossings and asynchronous inputs

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 11.111        # 90 MHz speed grade
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name           = ["clk_band"]
modes          = ["func"]
period_ns      = 10.0          # 100 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["clk_core", "clk_band"]
modes          = ["shift", "capture"]
period_ns      = 40.0          # 25 MHz scan
uncertainty_ns = [0.05, 1.20]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_*"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name     = ["band*"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["coef_*"]
modes     = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 25.0]       # test modes, and ports without a functional budget
output_pct = [0.0, 25.0]
against    = "mean"
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_set_cycles"   # steady-state core cycles per set of four frames
max    = 2200                       # about 2,100 with two pipes

# Fixed at the speed grade's first floorplan with its timing changes in: a die
# of 3,104.08 x 1,950.24 um, 1.6:1 at 45% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 6053000
max    = 6054500
