// ==============================================================================
// bmc_updater.sv    NLMS coefficient step, delay fit and stream
// ==============================================================================

module bmc_updater (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Epoch events
  input  logic        epoch_end,
  input  logic        epoch_closing,
  input  logic [7:0]  epoch_count,

  // Active configuration
  input  logic        active_freeze,
  input  logic [3:0]  active_step,
  input  logic [31:0] active_power_floor,
  input  logic [95:0] active_mask,

  // Store
  input  logic [31:0] acc_read_data,
  input  logic [31:0] coef_read_data,
  output logic        update_acc_read_en,
  output logic [8:0]  update_acc_read_address,
  output logic        update_acc_write_en,
  output logic [8:0]  update_acc_write_address,
  output logic [31:0] update_acc_write_data,
  output logic        update_coef_read_en,
  output logic [7:0]  update_coef_read_address,
  output logic        update_coef_write_en,
  output logic [7:0]  update_coef_write_address,
  output logic [31:0] update_coef_write_data,

  // Coefficient stream
  output logic [47:0] coef_data,
  output logic        coef_valid,
  output logic        coef_epoch,

  output logic        update_busy
);

  assign update_acc_read_en        = 1'b0;
  assign update_acc_read_address   = 9'd0;
  assign update_acc_write_en       = 1'b0;
  assign update_acc_write_address  = 9'd0;
  assign update_acc_write_data     = 32'd0;
  assign update_coef_read_en       = 1'b0;
  assign update_coef_read_address  = 8'd0;
  assign update_coef_write_en      = 1'b0;
  assign update_coef_write_address = 8'd0;
  assign update_coef_write_data    = 32'd0;
  assign coef_data                 = 48'd0;
  assign coef_valid                = 1'b0;
  assign coef_epoch                = 1'b0;
  assign update_busy               = 1'b0;

endmodule
