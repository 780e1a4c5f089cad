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

  // ============================================================================
  // Initialization after core reset
  // ============================================================================

  // The macros keep no state across a reset, so every accumulator word and
  // every coefficient is written once through port 0 before any unit runs.
  logic [8:0] init_count;
  logic       init_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      init_done  <= 1'b0;
    end else begin
      // The lane and the updater never share a port
      assert (!(lane_acc_read_en && update_acc_read_en));
      assert (!(lane_acc_write_en && update_acc_write_en));
      assert (!(lane_coef_read_en && update_coef_read_en));
      if (!init_done) begin
        init_count <= init_count + 9'd1;
      end
      if (init_count == 9'd511) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_coef = ~init_done & ~init_count[8];

  // ============================================================================
  // Accumulator ports
  // ============================================================================

  assign acc_enable0 = ~init_done | lane_acc_write_en | update_acc_write_en;

  always_comb begin
    if (!init_done) begin
      acc_address0    = init_count;
      acc_write_data0 = 32'd0;
    end else if (lane_acc_write_en) begin
      acc_address0    = lane_acc_write_address;
      acc_write_data0 = lane_acc_write_data;
    end else begin
      acc_address0    = update_acc_write_address;
      acc_write_data0 = update_acc_write_data;
    end
  end

  // ============================================================================
  // Coefficient ports
  // ============================================================================

  assign coef_enable0 = init_coef | update_coef_write_en;

  always_comb begin
    if (!init_done) begin
      coef_address0    = init_count[7:0];
      coef_write_data0 = (init_count < 9'd96) ? 32'h4000_0000 : 32'd0;
    end else begin
      coef_address0    = update_coef_write_address;
      coef_write_data0 = update_coef_write_data;
    end
  end

  // ============================================================================
  // Read ports
  // ============================================================================

  // Every reader takes its data in the cycle in which it arrives, so a ring
  // read only has to find the read port free.
  logic acc_unit_read;
  logic coef_unit_read;
  logic ring_acc_read;
  logic ring_coef_read;

  assign acc_unit_read   = lane_acc_read_en | update_acc_read_en;
  assign coef_unit_read  = lane_coef_read_en | update_coef_read_en;
  assign ring_acc_read   = ring_read_request & ~ring_read_memory & ~acc_unit_read;
  assign ring_coef_read  = ring_read_request & ring_read_memory & ~coef_unit_read;
  assign ring_read_grant = ring_acc_read | ring_coef_read;

  assign acc_enable1  = acc_unit_read | ring_acc_read;
  assign coef_enable1 = coef_unit_read | ring_coef_read;

  always_comb begin
    if (lane_acc_read_en) begin
      acc_address1 = lane_acc_read_address;
    end else if (update_acc_read_en) begin
      acc_address1 = update_acc_read_address;
    end else begin
      acc_address1 = ring_read_address;
    end
  end

  always_comb begin
    if (lane_coef_read_en) begin
      coef_address1 = lane_coef_read_address;
    end else if (update_coef_read_en) begin
      coef_address1 = update_coef_read_address;
    end else begin
      coef_address1 = ring_read_address[7:0];
    end
  end

endmodule
