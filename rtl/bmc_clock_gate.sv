// ==============================================================================
// bmc_clock_gate.sv    Integrated clock gate with scan enable
// ==============================================================================

module bmc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (clk_gated)
  );

endmodule
