// ==============================================================================
// bmc_sequencer.sv    Set sequence, frame handshake and epoch count
// ==============================================================================

module bmc_sequencer #(
  parameter int PIPES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       band_rst_n,

  // Frame handshake
  input  logic [1:0] frame_ready,
  output logic [1:0] frame_ack,

  // Configuration and status
  input  logic       init_done,
  input  logic [7:0] epoch_length_register,
  output logic       epoch_start,
  output logic       epoch_closing,
  output logic       epoch_end,
  output logic       epoch_active,
  output logic       set_done,
  input  logic       final_write_next,

  // Command to the pipes and the lane
  output logic       command_valid,
  output logic [2:0] command_pass,
  output logic       command_frame,
  output logic [7:0] command_step,
  output logic [1:0] command_slot,
  output logic       command_half,
  output logic       command_round,
  output logic       command_copy,
  output logic       command_first
);

  // ============================================================================
  // Reset and frame-ready synchronizers
  // ============================================================================

  // A band reset abandons the set and the epoch in progress, so the whole
  // sequencer is cleared by either reset. Work already issued drains.
  logic       set_rst_n;
  logic [1:0] ready;

  assign set_rst_n = rst_n & band_rst_n;

  bmc_sync u_ready0_sync (
    .clk   (clk),
    .rst_n (set_rst_n),
    .d     (frame_ready[0]),
    .q     (ready[0])
  );

  bmc_sync u_ready1_sync (
    .clk   (clk),
    .rst_n (set_rst_n),
    .d     (frame_ready[1]),
    .q     (ready[1])
  );

  // ============================================================================
  // Hold-off after initialization
  // ============================================================================

  // The first set waits 32 cycles after initialization, so that a
  // configuration write held at the ring input during initialization lands
  // before the first epoch copies its settings.
  localparam int SETTLE_CYCLES = 32;

  logic       settled;
  logic [5:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 6'd0;
    end else if (init_done && !settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign settled = settle_count == 6'(SETTLE_CYCLES);

  // ============================================================================
  // Frame order
  // ============================================================================

  // The core takes the ready half whose frame-ready it saw rise first, which
  // keeps capture order after a core reset, when the band side may be a frame
  // ahead of half 0. Both rise together only when both are ready at a
  // release, and half 0 is then taken first.
  logic [1:0] ready_seen;
  logic [1:0] available;
  logic [1:0] rising;
  logic       older_half;
  logic       next_half;

  always_comb begin
    available = ready & ~frame_ack;
    rising    = ready & ~ready_seen;
    next_half = (available == 2'b11) ? older_half : available[1];
  end

  always_ff @(posedge clk or negedge set_rst_n) begin
    if (!set_rst_n) begin
      ready_seen <= 2'b00;
      older_half <= 1'b0;
    end else begin
      ready_seen <= ready;
      if (rising == 2'b11) begin
        older_half <= 1'b0;
      end else if (rising[0] && ready_seen[1]) begin
        older_half <= 1'b1;
      end else if (rising[1] && ready_seen[0]) begin
        older_half <= 1'b0;
      end
    end
  end

  // ============================================================================
  // Phases of a set
  // ============================================================================

  // Pass 1 reads both frames of each pipe interleaved, passes 2 to 7 take
  // frame X and then frame Y, and pass 8 goes at the lane's pace of three
  // cycles a pair. Three idle cycles after pass 1 let its last butterflies
  // leave the window before the first bank read of pass 2.
  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    GAP,
    BUTTERFLY,
    FINAL
  } phase_t;

  localparam int GAP_CYCLES = 3;

  phase_t     phase;
  logic [1:0] gap_count;
  logic       pass_end;
  logic       set_last;
  logic       start;
  logic [7:0] set_count;
  logic [7:0] epoch_length;

  always_comb begin
    start    = (phase == IDLE) & settled & (available != 2'b00);
    pass_end = command_step[6:0] == 7'd127;
    set_last = set_count == epoch_length;
  end

  // Pass 8 and the end of a round
  logic [1:0] slot_last;
  logic       final_end;
  logic       round_last;
  logic [7:0] final_first_step;
  logic       final_frame;
  phase_t     end_phase;
  logic       end_round;

  if (PIPES == 2) begin : g_two
    // Region 0 pairs the X frames, regions 1 and 2 the Y frames
    always_comb begin
      slot_last        = 2'd2;
      final_end        = (command_slot == 2'd2) & (command_step[6:0] == 7'd95);
      round_last       = 1'b1;
      final_first_step = 8'd0;
      final_frame      = command_frame | (command_slot == 2'd2) & (command_step[6:0] == 7'd31);
      end_phase        = IDLE;
      end_round        = 1'b0;
    end
  end else begin : g_one
    // Round 1 takes region 0, round 2 regions 1 and 2, and a region 1 pair
    // takes four cycles for its fourth accumulator read
    always_comb begin
      slot_last        = 2'd2 + 2'(command_round & (command_step[6:5] == 2'd1));
      final_end        = (command_slot == slot_last) & (command_step[4:0] == 5'd31)
                       & (~command_round | (command_step[6:5] == 2'd2));
      round_last       = command_round;
      final_first_step = {2'b00, command_round, 5'd0};
      final_frame      = command_frame;
      end_phase        = command_round ? IDLE : WINDOW;
      end_round        = ~command_round;
    end
  end

  always_ff @(posedge clk or negedge set_rst_n) begin
    if (!set_rst_n) begin
      phase         <= IDLE;
      gap_count     <= 2'd0;
      command_pass  <= 3'd0;
      command_frame <= 1'b0;
      command_step  <= 8'd0;
      command_slot  <= 2'd0;
      command_half  <= 1'b0;
      command_round <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase         <= WINDOW;
            command_half  <= next_half;
            command_pass  <= 3'd0;
            command_frame <= 1'b0;
            command_step  <= 8'd0;
          end
        end
        WINDOW: begin
          command_step <= command_step + 8'd1;
          if (command_step == 8'd255) begin
            phase     <= GAP;
            gap_count <= 2'(GAP_CYCLES - 1);
          end
        end
        GAP: begin
          gap_count <= gap_count - 2'd1;
          if (gap_count == 2'd0) begin
            phase         <= BUTTERFLY;
            command_pass  <= 3'd1;
            command_frame <= 1'b0;
            command_step  <= 8'd0;
          end
        end
        BUTTERFLY: begin
          command_step <= {1'b0, command_step[6:0] + 7'd1};
          if (pass_end) begin
            command_frame <= ~command_frame;
            if (command_frame) begin
              command_pass <= command_pass + 3'd1;
            end
            if (command_frame && command_pass == 3'd6) begin
              phase         <= FINAL;
              command_frame <= 1'b0;
              command_slot  <= 2'd0;
              command_step  <= final_first_step;
            end
          end
        end
        default: begin
          command_slot  <= command_slot + 2'd1;
          command_frame <= final_frame;
          if (command_slot == slot_last) begin
            command_slot <= 2'd0;
            command_step <= command_step + 8'd1;
          end
          if (final_end) begin
            phase         <= end_phase;
            command_round <= end_round;
            command_pass  <= 3'd0;
            command_frame <= 1'b0;
            command_step  <= 8'd0;
          end
        end
      endcase
    end
  end

  assign command_valid = (phase == WINDOW) | (phase == BUTTERFLY) | (phase == FINAL);
  assign command_first = set_count == 8'd0;

  // Band 1's lower bins are copied to the accumulator in round 2's pass 1,
  // after the lane has written round 1's last pair and before pass 1
  // overwrites the stored bins.
  if (PIPES == 1) begin : g_copy
    assign command_copy = (phase == WINDOW) & command_round & (command_step[7:6] == 2'd0) & (command_step[5] ^ command_step[4]);
  end else begin : g_no_copy
    assign command_copy = 1'b0;
  end

  // ============================================================================
  // Frame acknowledge
  // ============================================================================

  // A half is acknowledged once pass 1 has read it, and the acknowledge falls
  // when the band side has taken back its frame-ready.
  logic window_done;

  assign window_done = (phase == GAP) & (gap_count == 2'd0) & round_last;

  always_ff @(posedge clk or negedge set_rst_n) begin
    if (!set_rst_n) begin
      frame_ack <= 2'b00;
    end else begin
      frame_ack[0] <= frame_ack[0] ? ready[0] : window_done & ~command_half;
      frame_ack[1] <= frame_ack[1] ? ready[1] : window_done & command_half;
    end
  end

  // ============================================================================
  // Epoch
  // ============================================================================

  // A set completes in the cycle in which the lane writes its last pair.
  // set_done, epoch_end and epoch_active all come from final_write_next, the
  // lane's flag of the cycle before that write, so the set count, the epoch
  // count and STATUS bit 1 change at the same edge. The next epoch may start
  // its pass 1 before then.
  logic set_issued;
  logic set_pending;
  logic closing_pending;

  assign set_issued = (phase == FINAL) & final_end & round_last;

  always_ff @(posedge clk or negedge set_rst_n) begin
    if (!set_rst_n) begin
      set_count       <= 8'd0;
      epoch_length    <= 8'd0;
      epoch_start     <= 1'b0;
      epoch_closing   <= 1'b0;
      epoch_active    <= 1'b0;
      set_pending     <= 1'b0;
      closing_pending <= 1'b0;
    end else begin
      epoch_start   <= start & (set_count == 8'd0);
      epoch_closing <= (phase == BUTTERFLY) & pass_end & command_frame & (command_pass == 3'd6)
                     & set_last & round_last;
      if (epoch_start) begin
        epoch_length <= epoch_length_register;
      end
      if (set_issued) begin
        set_count       <= set_last ? 8'd0 : set_count + 8'd1;
        set_pending     <= 1'b1;
        closing_pending <= set_last;
      end
      if (set_done) begin
        set_pending  <= 1'b0;
        epoch_active <= ~closing_pending;
      end
      if (epoch_end) begin
        closing_pending <= 1'b0;
      end
    end
  end

  assign set_done  = final_write_next & set_pending;
  assign epoch_end = final_write_next & closing_pending;

endmodule
