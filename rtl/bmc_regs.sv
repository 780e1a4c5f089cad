// ==============================================================================
// bmc_regs.sv    Register map and active configuration
// ==============================================================================

module bmc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sequencer and store status
  input  logic        epoch_start,
  input  logic        epoch_end,
  input  logic        epoch_active,
  input  logic        set_done,
  input  logic        init_done,

  // Local requests from the ring node
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic [31:0] response_data,

  // Memory reads through the store
  output logic        ring_read_request,
  output logic        ring_read_memory,
  output logic [8:0]  ring_read_address,
  input  logic        ring_read_grant,
  input  logic [31:0] acc_read_data,
  input  logic [31:0] coef_read_data,

  // Configuration
  output logic [7:0]  epoch_length_register,
  output logic        active_freeze,
  output logic [3:0]  active_step,
  output logic [31:0] active_power_floor,
  output logic [95:0] active_mask,
  output logic [7:0]  epoch_count
);

  assign response_valid        = 1'b0;
  assign response_data         = 32'd0;
  assign ring_read_request     = 1'b0;
  assign ring_read_memory      = 1'b0;
  assign ring_read_address     = 9'd0;
  assign epoch_length_register = 8'd7;
  assign active_freeze         = 1'b0;
  assign active_step           = 4'd1;
  assign active_power_floor    = 32'd64;
  assign active_mask           = 96'd0;
  assign epoch_count           = 8'd0;

endmodule
