// ==============================================================================
// bmc_store.sv    Accumulator and coefficient port multiplexing
// ==============================================================================

module bmc_store (
  input  logic        clk,
  input  logic        rst_n,

  // Lane
  input  logic        lane_acc_read_en,
  input  logic [8:0]  lane_acc_read_address,
  input  logic        lane_acc_write_en,
  input  logic [8:0]  lane_acc_write_address,
  input  logic [31:0] lane_acc_write_data,
  input  logic        lane_coef_read_en,
  input  logic [7:0]  lane_coef_read_address,

  // Updater
  input  logic        update_acc_read_en,
  input  logic [8:0]  update_acc_read_address,
  input  logic        update_acc_write_en,
  input  logic [8:0]  update_acc_write_address,
  input  logic [31:0] update_acc_write_data,
  input  logic        update_coef_read_en,
  input  logic [7:0]  update_coef_read_address,
  input  logic        update_coef_write_en,
  input  logic [7:0]  update_coef_write_address,
  input  logic [31:0] update_coef_write_data,

  // Ring reads
  input  logic        ring_read_request,
  input  logic        ring_read_memory,
  input  logic [8:0]  ring_read_address,
  output logic        ring_read_grant,

  output logic        init_done,

  // Accumulator macro, port 0 writes only
  output logic        acc_enable0,
  output logic [8:0]  acc_address0,
  output logic [31:0] acc_write_data0,
  output logic        acc_enable1,
  output logic [8:0]  acc_address1,

  // Coefficient macro, port 0 writes only
  output logic        coef_enable0,
  output logic [7:0]  coef_address0,
  output logic [31:0] coef_write_data0,
  output logic        coef_enable1,
  output logic [7:0]  coef_address1
);

  assign ring_read_grant  = 1'b0;
  assign init_done        = 1'b0;
  assign acc_enable0      = 1'b0;
  assign acc_address0     = 9'd0;
  assign acc_write_data0  = 32'd0;
  assign acc_enable1      = 1'b0;
  assign acc_address1     = 9'd0;
  assign coef_enable0     = 1'b0;
  assign coef_address0    = 8'd0;
  assign coef_write_data0 = 32'd0;
  assign coef_enable1     = 1'b0;
  assign coef_address1    = 8'd0;

endmodule
