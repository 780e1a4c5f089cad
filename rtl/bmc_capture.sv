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

  // ============================================================================
  // Acknowledge synchronizers
  // ============================================================================

  // Reset to 1, so that a half freed by a band reset is not taken before the
  // core has been seen to drop the acknowledge of the frame it last read.
  logic [1:0] ack_seen;

  bmc_sync #(.RESET_VALUE(1'b1)) u_ack0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_ack[0]),
    .q     (ack_seen[0])
  );

  bmc_sync #(.RESET_VALUE(1'b1)) u_ack1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_ack[1]),
    .q     (ack_seen[1])
  );

  // ============================================================================
  // Input registers
  // ============================================================================

  logic        sample_cycle;
  logic        mark_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_cycle <= 1'b0;
      mark_seen    <= 1'b0;
    end else begin
      sample_cycle <= &valid;
      mark_seen    <= mark;
    end
  end

  // Sample words load only while a capture runs or can start
  logic        capturing;
  logic        armed;
  logic        next_half;
  logic        sample_enable;
  logic        sample_live;
  logic        clk_sample;
  logic [23:0] sample_word0;
  logic [23:0] sample_word1;
  logic [23:0] sample_word2;
  logic [23:0] sample_word3;

  assign sample_enable = capturing | (armed & ~frame_ready[next_half]);

  bmc_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample_word0 <= sample0;
    sample_word1 <= sample1;
    sample_word2 <= sample2;
    sample_word3 <= sample3;
  end

  // The gate can open in the cycle in which a half becomes free, so a start
  // also needs sample words that were loaded at the last edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_live <= 1'b0;
    end else begin
      sample_live <= sample_enable;
    end
  end

  // ============================================================================
  // Capture control
  // ============================================================================

  logic [7:0] sample_count;
  logic       half_free;
  logic       start_ready;
  logic       capture_write;
  logic       frame_done;

  assign half_free     = ~frame_ready[next_half] & ~ack_seen[next_half];
  assign start_ready   = armed & half_free & sample_live & mark_seen;
  assign capture_write = sample_cycle & (capturing | start_ready);
  assign frame_done    = capture_write & (sample_count == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      capturing    <= 1'b0;
      sample_count <= 8'd0;
      next_half    <= 1'b0;
    end else begin
      if (ack_seen == 2'b00) begin
        armed <= 1'b1;
      end
      if (capture_write) begin
        capturing    <= ~frame_done;
        sample_count <= sample_count + 8'd1;
      end
      if (frame_done) begin
        next_half <= ~next_half;
      end
    end
  end

  // ============================================================================
  // Frame ready
  // ============================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 2'b00;
    end else begin
      frame_ready[0] <= (frame_done & ~next_half) | (frame_ready[0] & ~ack_seen[0]);
      frame_ready[1] <= (frame_done & next_half) | (frame_ready[1] & ~ack_seen[1]);
    end
  end

  // ============================================================================
  // Snapshot writes
  // ============================================================================

  assign snap_write_en      = capture_write;
  assign snap_write_address = {next_half, sample_count};
  assign snap_write_data0   = sample_word0;
  assign snap_write_data1   = sample_word1;
  assign snap_write_data2   = sample_word2;
  assign snap_write_data3   = sample_word3;

endmodule
