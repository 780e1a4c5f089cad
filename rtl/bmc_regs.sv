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

  // ============================================================================
  // Register file
  // ============================================================================

  localparam logic [31:0] ID_VALUE = 32'h424D_4301;

  logic        freeze;
  logic [3:0]  step;
  logic [31:0] power_floor;
  logic [31:0] mask0;
  logic [31:0] mask1;
  logic [31:0] mask2;
  logic [15:0] set_count;
  logic        register_write;

  assign register_write = request_valid & request_write & (request_address[11:4] == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze                <= 1'b0;
      step                  <= 4'd1;
      epoch_length_register <= 8'd7;
      power_floor           <= 32'd64;
      mask0                 <= 32'd0;
      mask1                 <= 32'd0;
      mask2                 <= 32'd0;
    end else if (register_write) begin
      case (request_address[3:0])
        4'h1: freeze                <= request_data[0];
        4'h2: step                  <= request_data[3:0];
        4'h3: epoch_length_register <= request_data[7:0];
        4'h4: power_floor           <= request_data;
        4'h5: mask0                 <= request_data;
        4'h6: mask1                 <= request_data;
        4'h7: mask2                 <= request_data;
        default: ;
      endcase
    end
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= 8'd0;
      set_count   <= 16'd0;
    end else begin
      if (epoch_end) begin
        epoch_count <= epoch_count + 8'd1;
      end
      if (set_done) begin
        set_count <= set_count + 16'd1;
      end
    end
  end

  // ============================================================================
  // Active configuration
  // ============================================================================

  logic clk_active;

  bmc_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (epoch_start),
    .scan_en   (scan_en),
    .clk_gated (clk_active)
  );

  always_ff @(posedge clk_active) begin
    active_freeze      <= freeze;
    active_step        <= step;
    active_power_floor <= power_floor;
    active_mask        <= {mask2, mask1, mask0};
  end

  // ============================================================================
  // Reads
  // ============================================================================

  // Table reads of pairs 0 to 95 go to the store, anything else is answered
  // from the register file in the next cycle.
  logic [3:0]  table_select;
  logic [6:0]  table_pair;
  logic        table_read;
  logic [31:0] register_value;

  assign table_select = request_address[11:8];
  assign table_pair   = request_address[6:0];
  assign table_read   = request_valid & ~request_write & (table_select >= 4'd1) & (table_select <= 4'd4)
                        & (request_address[7:0] < 8'd96);

  always_comb begin
    register_value = 32'd0;
    if (request_address[11:4] == 8'd0) begin
      case (request_address[3:0])
        4'h0: register_value = ID_VALUE;
        4'h1: register_value = {31'd0, freeze};
        4'h2: register_value = {28'd0, step};
        4'h3: register_value = {24'd0, epoch_length_register};
        4'h4: register_value = power_floor;
        4'h5: register_value = mask0;
        4'h6: register_value = mask1;
        4'h7: register_value = mask2;
        4'h8: register_value = {set_count, epoch_count, 6'd0, epoch_active, init_done};
        default: ;
      endcase
    end
  end

  // Table words: COEF p at coefficient word p, RESIDUAL_POWER at 128 + p,
  // RESIDUAL_RE and RESIDUAL_IM at accumulator words 288 + 2p and 289 + 2p.
  logic [1:0] read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_request <= 1'b0;
      read_delay        <= 2'd0;
      response_valid    <= 1'b0;
    end else begin
      // The ring node holds one request at a time
      assert (!(request_valid && (ring_read_request || read_delay != 2'd0)));
      if (table_read) begin
        ring_read_request <= 1'b1;
      end else if (ring_read_grant) begin
        ring_read_request <= 1'b0;
      end
      read_delay     <= {read_delay[0], ring_read_request & ring_read_grant};
      response_valid <= (request_valid & ~table_read) | read_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      ring_read_memory <= ~table_select[1];
      case (table_select[2:0])
        3'd1:    ring_read_address <= {2'b00, table_pair};
        3'd2:    ring_read_address <= 9'd288 + {1'b0, table_pair, 1'b0};
        3'd3:    ring_read_address <= 9'd289 + {1'b0, table_pair, 1'b0};
        default: ring_read_address <= {2'b01, table_pair};
      endcase
    end
    if (read_delay[1]) begin
      response_data <= ring_read_memory ? coef_read_data : acc_read_data;
    end else if (request_valid) begin
      response_data <= register_value;
    end
  end

endmodule
