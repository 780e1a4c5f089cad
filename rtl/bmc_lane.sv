// ==============================================================================
// bmc_lane.sv    Correlation lane of the overlap bin pairs
// ==============================================================================

module bmc_lane #(
  parameter int PIPES = 2,
  // 75 builds the released structure; 90, the speed grade's, gives each
  // term of each product tree a copy of its multiplicand select
  parameter int GRADE = 75
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Command from the sequencer
  input  logic        command_valid,
  input  logic [2:0]  command_pass,
  input  logic [7:0]  command_step,
  input  logic [1:0]  command_slot,
  input  logic        command_round,
  input  logic        command_copy,
  input  logic        command_first,

  // Bins from the pipes
  input  logic [31:0] bin0,
  input  logic [31:0] bin1,
  input  logic        bin_read,

  // Coefficient table
  output logic        lane_coef_read_en,
  output logic [7:0]  lane_coef_read_address,
  input  logic [31:0] coef_read_data,

  // Accumulator
  output logic        lane_acc_read_en,
  output logic [8:0]  lane_acc_read_address,
  input  logic [31:0] acc_read_data,
  output logic        lane_acc_write_en,
  output logic [8:0]  lane_acc_write_address,
  output logic [31:0] lane_acc_write_data,

  // Cycle before the set's last accumulator write
  output logic        final_write_next
);

  // Edge 0 of a pair is the work-bank read of its upper bin, and stage k holds
  // the pair in the cycle after edge k - 1. Reads of the power, real and
  // imaginary words are taken at edges 4, 5 and 6 and their writes at 6, 7
  // and 8.
  localparam int LAST_STAGE = 7;

  // ============================================================================
  // Pair decode
  // ============================================================================

  logic       pass8;
  logic       pair_start;
  logic [1:0] region;
  logic [4:0] bin;
  logic [6:0] pair;
  logic [8:0] pair_word;
  logic       pair_last;
  logic       pair_swap;
  logic       lower_read;
  logic       copy_start;

  always_comb begin
    pass8     = command_valid & (command_pass == 3'd7);
    region    = command_step[6:5];
    bin       = command_step[4:0];
    pair      = {region, bin};
    pair_word = 9'(pair) * 9'd3;
  end

  if (PIPES == 2) begin : g_pairs_two
    // Region 1 takes its lower bin from pipe 1 and its upper bin from pipe 0
    always_comb begin
      pair_start = pass8 & (command_slot == 2'd0);
      pair_last  = (region == 2'd2) & (bin == 5'd31);
      pair_swap  = region == 2'd1;
      lower_read = 1'b0;
      copy_start = 1'b0;
    end
  end else begin : g_pairs_one
    // Region 1 reads band 1's lower bin from accumulator word 480 + i in
    // slot 0, one cycle ahead of the upper bin's work-bank read
    always_comb begin
      pair_start = pass8 & (command_slot == 2'd1);
      pair_last  = command_round & (region == 2'd2) & (bin == 5'd31);
      pair_swap  = command_round & (region == 2'd1);
      lower_read = pass8 & command_round & (region == 2'd1) & (command_slot == 2'd0);
      copy_start = command_valid & (command_pass == 3'd0) & command_copy;
    end
  end

  // ============================================================================
  // Stage control
  // ============================================================================

  logic [LAST_STAGE:0]   stage_valid;
  logic [2:0]            copy_valid;
  logic                  clk_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      copy_valid  <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], pair_start};
      copy_valid  <= {copy_valid[1:0], copy_start};
    end
  end

  bmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (pair_start | copy_start | lower_read | (|stage_valid) | (|copy_valid)),
    .scan_en   (scan_en),
    .clk_gated (clk_data)
  );

  // Stage 0 requests the coefficient
  logic [8:0] stage_word  [LAST_STAGE+1];
  logic [6:0] stage_pair;
  logic       stage_first [LAST_STAGE+1];
  logic       stage_last  [LAST_STAGE+1];
  logic       stage_swap  [3];
  logic [4:0] copy_bin    [3];

  always_ff @(posedge clk_data) begin
    stage_word[0]  <= pair_word;
    stage_pair     <= pair;
    stage_first[0] <= command_first;
    stage_last[0]  <= pair_last;
    stage_swap[0]  <= pair_swap;
    for (int k = 1; k < LAST_STAGE + 1; k++) begin
      stage_word[k]  <= stage_word[k-1];
      stage_first[k] <= stage_first[k-1];
      stage_last[k]  <= stage_last[k-1];
    end
    stage_swap[1]  <= stage_swap[0];
    stage_swap[2]  <= stage_swap[1];
    copy_bin[0]    <= {~bin[4], bin[3:0]};
    copy_bin[1]    <= copy_bin[0];
    copy_bin[2]    <= copy_bin[1];
  end

  // ============================================================================
  // Bins and Booth digits
  // ============================================================================

  // Coefficient read taken at edge 0
  assign lane_coef_read_en      = stage_valid[0];
  assign lane_coef_read_address = {1'b0, stage_pair};

  logic [31:0] lower;
  logic [31:0] upper;

  if (PIPES == 2) begin : g_bins_two
    always_ff @(posedge clk_data) begin
      if (stage_valid[2]) begin
        lower <= stage_swap[2] ? bin1 : bin0;
        upper <= stage_swap[2] ? bin0 : bin1;
      end
    end
  end else begin : g_bins_one
    // The lower bin leaves the pipe one cycle ahead of the upper bin
    logic [31:0] lower_early;

    always_ff @(posedge clk_data) begin
      if (stage_valid[1]) begin
        lower_early <= stage_swap[1] ? acc_read_data : bin0;
      end
      if (stage_valid[2]) begin
        lower <= lower_early;
        upper <= bin0;
      end
    end
  end

  // The bins hold from edge 2 until the next pair. The digit registers take the coefficient's digits at edge 2 and the upper
  // bin's at edge 3, which then serve both |u|^2 and e conj(u).
  logic [7:0] coef_one       [2];
  logic [7:0] coef_two       [2];
  logic [7:0] coef_negative  [2];
  logic [7:0] upper_one      [2];
  logic [7:0] upper_two      [2];
  logic [7:0] upper_negative [2];
  logic [7:0] digit_one      [2];
  logic [7:0] digit_two      [2];
  logic [7:0] digit_negative [2];

  for (genvar part = 0; part < 2; part++) begin : g_digits
    bmc_booth_encoder #(.WIDTH(16)) u_coef_encoder (
      .value    (coef_read_data[31-16*part -: 16]),
      .one      (coef_one[part]),
      .two      (coef_two[part]),
      .negative (coef_negative[part])
    );

    bmc_booth_encoder #(.WIDTH(16)) u_upper_encoder (
      .value    (upper[31-16*part -: 16]),
      .one      (upper_one[part]),
      .two      (upper_two[part]),
      .negative (upper_negative[part])
    );

    always_ff @(posedge clk_data) begin
      digit_one[part]      <= stage_valid[2] ? coef_one[part] : upper_one[part];
      digit_two[part]      <= stage_valid[2] ? coef_two[part] : upper_two[part];
      digit_negative[part] <= stage_valid[2] ? coef_negative[part] : upper_negative[part];
    end
  end

  // ============================================================================
  // Products
  // ============================================================================

  // One pair of product trees serves the three products of a pair in turn,
  // since a pair enters only every third cycle:
  //   after edge 2  c u with the lower bin, so that l - cu = ~(z >>> 14) for
  //                 z = c.re u.re - c.im u.im + (~l.re << 14), and the same
  //                 for the imaginary part
  //   after edge 3  u.re u.re + u.im u.im, in tree 0
  //   after edge 4  e.re u.re + e.im u.im and e.im u.re - e.re u.im
  // Each tree gives a sum and a carry, and one add in the next cycle ends it.
  logic [31:0] error;
  logic [32:0] product_sum     [2];
  logic [32:0] product_carry   [2];
  logic [32:0] product_sum_q   [2];
  logic [32:0] product_carry_q [2];
  logic [32:0] product         [2];
  logic [18:0] residual_wide   [2];
  logic [15:0] residual        [2];

  // The multiplicand multiplexers take the error in stage 5 and the upper
  // bin otherwise. In the released structure stage_valid[5] selects all 64
  // of them besides its other loads. The speed grade gives each term of each
  // tree a copy of its own, set after stage 4 and cleared after stage 5, so
  // that every copy equals stage_valid[5] at every edge from reset on. As a
  // function of itself no copy merges with another in synthesis. The copies
  // are an array, which elaborates to nothing where it is unused.
  logic [1:0] multiplicand_select [2];

  // The copies run on the lane's gated clock, as the product registers that
  // they feed do: in run G05 the ungated branch of stage_valid reached them
  // 0.33 ns later than the gated branch reached the products. The gate is
  // open in every cycle after which stage_valid[5] changes, since stage 4
  // or stage 5 holds a pair then.
  if (GRADE == 90) begin : g_select_copies
    always_ff @(posedge clk_data or negedge rst_n) begin
      if (!rst_n) begin
        multiplicand_select[0] <= 2'b00;
        multiplicand_select[1] <= 2'b00;
      end else begin
        for (int part = 0; part < 2; part++) begin
          for (int term = 0; term < 2; term++) begin
            multiplicand_select[part][term] <= stage_valid[4] | (multiplicand_select[part][term] & ~stage_valid[5]);
          end
        end
        // Every copy equals stage_valid[5]
        assert ((multiplicand_select[0] == {2{stage_valid[5]}}) && (multiplicand_select[1] == {2{stage_valid[5]}}));
      end
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_product
    logic [15:0] multiplicand    [2];
    logic [7:0]  one_digits      [2];
    logic [7:0]  two_digits      [2];
    logic [7:0]  negative_digits [2];
    logic [15:0] inverted_lower;

    // Tree 0: u.re by c.re and u.im by -c.im, or the same terms of |u|^2,
    // or e.re by u.re and e.im by u.im
    // Tree 1: u.im by c.re and u.re by c.im, or e.im by u.re and e.re by -u.im
    always_comb begin
      if (GRADE == 90) begin
        multiplicand[0]  = multiplicand_select[part][0] ? error[31-16*part -: 16] : upper[31-16*part -: 16];
        multiplicand[1]  = multiplicand_select[part][1] ? error[15+16*part -: 16] : upper[15+16*part -: 16];
      end else begin
      multiplicand[0]    = stage_valid[5] ? error[31-16*part -: 16] : upper[31-16*part -: 16];
      multiplicand[1]    = stage_valid[5] ? error[15+16*part -: 16] : upper[15+16*part -: 16];
      end
      one_digits[0]      = digit_one[0];
      two_digits[0]      = digit_two[0];
      negative_digits[0] = digit_negative[0];
      one_digits[1]      = digit_one[1];
      two_digits[1]      = digit_two[1];
      negative_digits[1] = digit_negative[1] ^ {8{stage_valid[3+2*part]}};
      inverted_lower     = ~lower[31-16*part -: 16] & {16{stage_valid[3]}};
    end

    bmc_product_sum #(
      .TERMS        (2),
      .A_WIDTH      (16),
      .DIGITS       (8),
      .WIDTH        (33),
      .ADDEND_WIDTH (16),
      .ADDEND_SHIFT (14)
    ) u_product (
      .multiplicand (multiplicand),
      .one          (one_digits),
      .two          (two_digits),
      .negative     (negative_digits),
      .addend       (inverted_lower),
      .sum          (product_sum[part]),
      .carry        (product_carry[part])
    );

    always_ff @(posedge clk_data) begin
      product_sum_q[part]   <= product_sum[part];
      product_carry_q[part] <= product_carry[part];
    end

    // e = sat16(~(z >>> 14))
    always_comb begin
      product[part]       = product_sum_q[part] + product_carry_q[part];
      residual_wide[part] = ~product[part][32:14];
      if (residual_wide[part][18] & ~&residual_wide[part][17:15]) begin
        residual[part] = 16'h8000;
      end else if (~residual_wide[part][18] & |residual_wide[part][17:15]) begin
        residual[part] = 16'h7FFF;
      end else begin
        residual[part] = residual_wide[part][15:0];
      end
    end
  end

  always_ff @(posedge clk_data) begin
    error <= {residual[0], residual[1]};
  end

  // ============================================================================
  // Accumulator reads and writes
  // ============================================================================

  // Reads are taken at edges 4, 5 and 6 and writes at 6, 7 and 8, each
  // write adding its term to the word read two edges before. The first set
  // of an epoch writes the terms and reads nothing.
  logic [8:0]  next_read_address;
  logic [8:0]  next_write_address;
  logic [31:0] next_addend;
  logic        next_first;
  logic [31:0] gradient_im;
  logic [31:0] addend;
  logic        write_first;
  logic        write_imaginary;

  always_comb begin
    if (stage_valid[3]) begin
      next_read_address = stage_word[3];
    end else if (stage_valid[4]) begin
      next_read_address = stage_word[4] + 9'd1;
    end else begin
      next_read_address = stage_word[5] + 9'd2;
    end
    if (stage_valid[5]) begin
      next_write_address = stage_word[5];
      next_addend        = 32'(signed'(product[0][32:9]));
      next_first         = stage_first[5];
    end else if (stage_valid[6]) begin
      next_write_address = stage_word[6] + 9'd1;
      next_addend        = 32'(signed'(product[0][32:9]));
      next_first         = stage_first[6];
    end else begin
      next_write_address = stage_word[7] + 9'd2;
      next_addend        = gradient_im;
      next_first         = stage_first[7];
    end
  end

  logic       read_next;
  logic       write_next;
  logic [8:0] read_address_next;
  logic [8:0] write_address_next;
  logic [31:0] addend_next;
  logic       first_next;

  always_comb begin
    read_next  = stage_valid[3] & ~stage_first[3]
               | stage_valid[4] & ~stage_first[4]
               | stage_valid[5] & ~stage_first[5];
    write_next = stage_valid[5] | stage_valid[6] | stage_valid[7];
  end

  if (PIPES == 2) begin : g_access_two
    always_comb begin
      read_address_next  = next_read_address;
      write_address_next = next_write_address;
      addend_next        = next_addend;
      first_next         = next_first;
    end
  end else begin : g_access_one
    // Band 1's lower bins go to accumulator words 480 to 511, read back for
    // region 1 one cycle ahead of the pair's work-bank read
    logic [8:0] lower_address;
    logic [8:0] copy_address;

    always_comb begin
      lower_address = 9'd480 + 9'(bin);
      copy_address  = 9'd480 + 9'(copy_bin[2]);
      if (lower_read) begin
        read_address_next = lower_address;
      end else begin
        read_address_next = next_read_address;
      end
      if (copy_valid[2]) begin
        write_address_next = copy_address;
        addend_next        = bin0;
        first_next         = 1'b1;
      end else begin
        write_address_next = next_write_address;
        addend_next        = next_addend;
        first_next         = next_first;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_acc_read_en  <= 1'b0;
      lane_acc_write_en <= 1'b0;
    end else begin
      lane_acc_read_en  <= read_next | lower_read;
      lane_acc_write_en <= write_next | copy_valid[2];
    end
  end

  always_ff @(posedge clk_data) begin
    gradient_im            <= 32'(signed'(product[1][32:9]));
    lane_acc_read_address  <= read_address_next;
    lane_acc_write_address <= write_address_next;
    addend                 <= addend_next;
    write_first            <= first_next;
    write_imaginary        <= stage_valid[7];
  end

  always_comb begin
    lane_acc_write_data = addend + (write_first ? 32'd0 : acc_read_data);
    final_write_next    = stage_valid[7] & stage_last[7];
  end

  // ============================================================================
  // Schedule check
  // ============================================================================

  // The upper bin's work-bank read of a pair is followed, exactly eight
  // edges later, by the write of the pair's imaginary word.
  logic [7:0] read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= 8'd0;
    end else begin
      read_history <= {read_history[6:0], bin_read};
    end
  end

  always_ff @(posedge clk) begin
    if (lane_acc_write_en && write_imaginary) begin
      assert (read_history[7]);
    end
    if (read_history[7]) begin
      assert (lane_acc_write_en && write_imaginary);
    end
  end

endmodule
