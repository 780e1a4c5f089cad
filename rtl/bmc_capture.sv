// ==============================================================================
// bmc_capture.sv    Snapshot capture and frame handshake, band domain
// ==============================================================================

module bmc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Band ports
  input  logic [23:0] sample0,
  input  logic [23:0] sample1,
  input  logic [23:0] sample2,
  input  logic [23:0] sample3,
  input  logic [3:0]  valid,
  input  logic        mark,

  // Frame handshake
  input  logic [1:0]  frame_ack,
  output logic [1:0]  frame_ready,

  // Snapshot buffer port 0
  output logic        snap_write_en,
  output logic [8:0]  snap_write_address,
  output logic [23:0] snap_write_data0,
  output logic [23:0] snap_write_data1,
  output logic [23:0] snap_write_data2,
  output logic [23:0] snap_write_data3
);

  assign frame_ready        = 2'b00;
  assign snap_write_en      = 1'b0;
  assign snap_write_address = 9'd0;
  assign snap_write_data0   = 24'd0;
  assign snap_write_data1   = 24'd0;
  assign snap_write_data2   = 24'd0;
  assign snap_write_data3   = 24'd0;

endmodule
