// ==============================================================================
// bmc_ring.sv    Control ring node
// ==============================================================================

module bmc_ring #(
  parameter logic [3:0] NODE_ADDRESS = 4'd5
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring ports
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  input  logic        init_done,

  // Local requests to the register file
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  assign ring_in_ready   = 1'b0;
  assign ring_out_data   = 32'd0;
  assign ring_out_valid  = 1'b0;
  assign request_valid   = 1'b0;
  assign request_write   = 1'b0;
  assign request_address = 12'd0;
  assign request_data    = 32'd0;

endmodule
