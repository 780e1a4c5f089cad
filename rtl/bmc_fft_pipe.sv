// ==============================================================================
// bmc_fft_pipe.sv    Butterfly pipe with window and twiddle multiply
// ==============================================================================

module bmc_fft_pipe #(
  parameter int PIPE  = 0,
  parameter int PIPES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Command from the sequencer
  input  logic        command_valid,
  input  logic [2:0]  command_pass,
  input  logic        command_frame,
  input  logic [7:0]  command_step,
  input  logic [1:0]  command_slot,
  input  logic        command_half,
  input  logic        command_round,
  input  logic        command_copy,

  // Snapshot buffers, port 1
  output logic        snap_x_read_en,
  output logic [8:0]  snap_x_address,
  input  logic [31:0] snap_x_data,
  output logic        snap_y_read_en,
  output logic [8:0]  snap_y_address,
  input  logic [31:0] snap_y_data,

  // Work bank 0
  output logic        bank0_enable0,
  output logic        bank0_write0,
  output logic [7:0]  bank0_address0,
  output logic [31:0] bank0_write_data0,
  input  logic [31:0] bank0_read_data0,
  output logic        bank0_enable1,
  output logic [7:0]  bank0_address1,
  input  logic [31:0] bank0_read_data1,

  // Work bank 1
  output logic        bank1_enable0,
  output logic        bank1_write0,
  output logic [7:0]  bank1_address0,
  output logic [31:0] bank1_write_data0,
  input  logic [31:0] bank1_read_data0,
  output logic        bank1_enable1,
  output logic [7:0]  bank1_address1,
  input  logic [31:0] bank1_read_data1,

  // Bins to the lane, one cycle after the work-bank read data
  output logic [31:0] lane_bin,
  output logic        lane_bin_read
);

  // ============================================================================
  // Command decode
  // ============================================================================

  // A point of pass q pairs with the point that differs in bit 8 - q, and
  // its word {frame, n[7:1]} lies in bank parity(n).
  logic       pass1;
  logic       pass8;
  logic [2:0] span_shift;
  logic [7:0] low_mask;
  logic [7:0] step_point;
  logic [7:0] butterfly_top;
  logic [7:0] butterfly_bottom;
  logic [6:0] butterfly_twiddle;
  logic [4:0] bin;
  logic [4:0] bin_reversed;
  logic [1:0] region;
  logic [7:0] upper_point;
  logic [7:0] lower_point;

  always_comb begin
    pass1             = command_valid & (command_pass == 3'd0);
    pass8             = command_valid & (command_pass == 3'd7);
    span_shift        = 3'd7 - command_pass;
    low_mask          = (8'd1 << span_shift) - 8'd1;
    step_point        = {1'b0, command_step[6:0]};
    butterfly_top     = (step_point & low_mask) | ((step_point & ~low_mask) << 1);
    butterfly_bottom  = butterfly_top | (8'd1 << span_shift);
    butterfly_twiddle = 7'((step_point & low_mask) << command_pass);
    bin               = command_step[4:0];
    region            = command_step[6:5];
    for (int k = 0; k < 5; k++) begin
      bin_reversed[k] = bin[4-k];
    end
    upper_point       = {bin_reversed, 3'b000};
    lower_point       = {bin_reversed, 3'b110};
  end

  // Pass-8 operations
  // The top output of the butterfly at a lower point is bin 96 + i and the
  // bottom output at an upper point is bin 128 + i. Pipe 1 stores band 1's
  // lower bins in slot 2, where their writes cannot meet the port-0 reads of
  // region 1 that follow.
  logic final_valid;
  logic final_lower;
  logic final_frame;
  logic final_store;
  logic final_stored_read;

  if (PIPES == 2 && PIPE == 0) begin : g_final_pipe0
    always_comb begin
      final_valid       = pass8 & (command_slot == 2'd0);
      final_lower       = region != 2'd1;
      final_frame       = command_frame;
      final_store       = 1'b0;
      final_stored_read = 1'b0;
    end
  end else if (PIPES == 2) begin : g_final_pipe1
    logic lane_slot;
    logic store_slot;

    always_comb begin
      lane_slot         = command_slot == 2'd0;
      store_slot        = ~command_frame & (command_slot == 2'd2);
      final_valid       = pass8 & (lane_slot | store_slot);
      final_lower       = store_slot | (region == 2'd1);
      final_frame       = command_frame & (region != 2'd1);
      final_store       = store_slot;
      final_stored_read = command_frame & (region == 2'd1);
    end
  end else begin : g_final_single
    // Round 1 pairs band 0 (frame X) with band 1 (frame Y) and stores band
    // 1's lower bins. Round 2 takes region 1's lower bin from the
    // accumulator in slot 0, and region 2 pairs frame X with frame Y.
    logic lower_slot;
    logic upper_slot;
    logic store_slot;

    always_comb begin
      lower_slot        = (command_slot == 2'd0) & (~command_round | (region == 2'd2));
      upper_slot        = command_slot == 2'd1;
      store_slot        = ~command_round & (command_slot == 2'd2);
      final_valid       = pass8 & (lower_slot | upper_slot | store_slot);
      final_lower       = lower_slot | store_slot;
      final_frame       = store_slot | (upper_slot & (~command_round | (region == 2'd2)));
      final_store       = store_slot;
      final_stored_read = 1'b0;
    end
  end

  // Operation of this command
  logic       read_valid;
  logic       read_both;
  logic       read_port0;
  logic [7:0] read_top;
  logic [7:0] read_bottom;
  logic       read_frame;
  logic [6:0] read_twiddle;
  logic       read_store;
  logic       read_lane;
  logic       read_lane_top;
  logic       read_write;

  always_comb begin
    if (pass8) begin
      read_valid    = final_valid;
      read_both     = final_valid & ~final_stored_read;
      read_port0    = final_valid & final_stored_read;
      read_top      = final_lower ? lower_point : upper_point;
      read_bottom   = read_top | 8'd1;
      read_frame    = final_frame;
      read_twiddle  = 7'd0;
      read_store    = final_store;
      read_write    = 1'b0;
      read_lane     = final_valid & ~final_store;
      read_lane_top = final_lower;
    end else begin
      read_valid    = command_valid & ~pass1;
      read_both     = command_valid & ~pass1;
      read_port0    = 1'b0;
      read_top      = butterfly_top;
      read_bottom   = butterfly_bottom;
      read_frame    = command_frame;
      read_twiddle  = butterfly_twiddle;
      read_store    = 1'b0;
      read_write    = 1'b1;
      read_lane     = 1'b0;
      read_lane_top = 1'b0;
    end
  end

  // Stored-bin copy of a single pipe, during round 2's pass 1
  // Steps 16 to 47 copy bins 0 to 31, so that each stored bin is read
  // before pass 1 of round 2 writes its point.
  logic       copy_valid;
  logic [7:0] copy_point;

  if (PIPES == 1) begin : g_copy
    assign copy_valid = pass1 & command_copy;
    assign copy_point = {bin_reversed[4:1], ~bin_reversed[0], 3'b110};
  end else begin : g_no_copy
    assign copy_valid = 1'b0;
    assign copy_point = 8'd0;
  end

  // ============================================================================
  // Clock gate
  // ============================================================================

  logic       issue_valid;
  logic       issue_copy;
  logic [2:0] window_valid;
  logic [3:0] token_valid;
  logic       clk_data;

  bmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (command_valid | issue_valid | issue_copy | snap_x_read_en | snap_y_read_en
                | (|window_valid) | (|token_valid)),
    .scan_en   (scan_en),
    .clk_gated (clk_data)
  );

  // ============================================================================
  // Issue stage
  // ============================================================================

  // Addresses and enables are registered next to the macro pins, so that the
  // macros take them one cycle after the command.
  logic       issue_pass1;
  logic       issue_second;
  logic       issue_write;
  logic       issue_frame;
  logic [7:0] issue_top;
  logic [7:0] issue_bottom;
  logic [6:0] issue_twiddle;
  logic       issue_store;
  logic       issue_lane;
  logic       issue_lane_top;
  logic       issue_stored_read;
  logic       issue_swap;
  logic [7:0] read_point;
  logic       read_bank_frame;
  logic       read_swap;
  logic [1:0] read1_request;
  logic [1:0] read0_request;

  // A copy reads frame Y's word of its point in place of a butterfly read
  always_comb begin
    read_point       = read_top & ~{8{copy_valid}} | copy_point & {8{copy_valid}};
    read_bank_frame  = read_frame | copy_valid;
    read_swap        = ^read_point;
    read1_request[0] = read_both | copy_valid & ~read_swap;
    read1_request[1] = read_both | copy_valid & read_swap;
    read0_request[0] = read_port0 & ~read_swap;
    read0_request[1] = read_port0 & read_swap;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid       <= 1'b0;
      issue_copy        <= 1'b0;
      snap_x_read_en    <= 1'b0;
      snap_y_read_en    <= 1'b0;
      bank0_enable1     <= 1'b0;
      bank1_enable1     <= 1'b0;
    end else begin
      issue_valid       <= read_valid;
      issue_copy        <= copy_valid;
      snap_x_read_en    <= pass1;
      snap_y_read_en    <= snap_x_read_en;
      bank0_enable1     <= read1_request[0];
      bank1_enable1     <= read1_request[1];
    end
  end

  always_ff @(posedge clk_data) begin
    issue_pass1       <= pass1;
    issue_second      <= command_step[0];
    issue_write       <= read_write;
    issue_frame       <= read_frame;
    issue_top         <= pass1 ? {1'b0, command_step[7:1]} : read_top;
    issue_bottom      <= pass1 ? {1'b1, command_step[7:1]} : read_bottom;
    issue_twiddle     <= pass1 ? command_step[7:1] : read_twiddle;
    issue_store       <= read_store;
    issue_lane        <= read_lane;
    issue_lane_top    <= read_lane_top;
    issue_stored_read <= read_port0;
    issue_swap        <= read_swap;
    snap_x_address    <= {command_half, command_step[0], command_step[7:1]};
    snap_y_address    <= snap_x_address;
    bank0_address1    <= read_swap ? {read_bank_frame, read_bottom[7:1]} : {read_bank_frame, read_point[7:1]};
    bank1_address1    <= read_swap ? {read_bank_frame, read_point[7:1]} : {read_bank_frame, read_bottom[7:1]};
  end

  // Port 0 of a bank serves the butterfly writes and the stored-bin reads
  logic [1:0]  write_request;
  logic [7:0]  write_address [2];
  logic        write_swap;
  logic [31:0] write_top;
  logic [31:0] write_bottom;
  logic [7:0]  stored_address;

  always_comb begin
    stored_address = {1'b0, read_top[7:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_enable0 <= 1'b0;
      bank0_write0  <= 1'b0;
      bank1_enable0 <= 1'b0;
      bank1_write0  <= 1'b0;
    end else begin
      bank0_enable0 <= write_request[0] | read0_request[0];
      bank0_write0  <= write_request[0];
      bank1_enable0 <= write_request[1] | read0_request[1];
      bank1_write0  <= write_request[1];
    end
  end

  always_ff @(posedge clk_data) begin
    bank0_address0    <= write_request[0] ? write_address[0] : stored_address;
    bank1_address0    <= write_request[1] ? write_address[1] : stored_address;
  end

  // ============================================================================
  // Window, pass 1
  // ============================================================================

  // Frame Y is read one cycle after frame X at the same point. The window
  // weight of a point is looked up while its address goes to the macros.
  logic [14:0] weight_lookup;
  logic [14:0] weight_early;
  logic [14:0] weight_x;
  logic [14:0] weight_y;

  bmc_window_rom u_window (
    .index  (snap_x_address[7:0]),
    .weight (weight_lookup)
  );

  always_ff @(posedge clk_data) begin
    weight_early <= weight_lookup;
    weight_x     <= weight_early;
    weight_y     <= weight_x;
  end

  // I in bits 23:12 and Q in bits 11:0, each times the weight, >>> 11
  logic [26:0] window_sum   [2][2];
  logic [26:0] window_carry [2][2];
  logic [26:0] window_sum_q   [2][2];
  logic [26:0] window_carry_q [2][2];
  logic [31:0] windowed [2];
  logic [31:0] held     [2];
  logic [26:0] window_total [2][2];
  logic [31:0] snap_data [2];
  logic [14:0] weight    [2];

  always_comb begin
    snap_data[0] = snap_x_data;
    snap_data[1] = snap_y_data;
    weight[0]    = weight_x;
    weight[1]    = weight_y;
  end

  for (genvar frame = 0; frame < 2; frame++) begin : g_window
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [11:0] sample;
      logic [5:0]  one;
      logic [5:0]  two;
      logic [5:0]  negative;
      logic [15:0] multiplicand [1];
      logic [5:0]  one_digits      [1];
      logic [5:0]  two_digits      [1];
      logic [5:0]  negative_digits [1];

      always_comb begin
        sample             = snap_data[frame][23-12*part -: 12];
        multiplicand[0]    = {1'b0, weight[frame]};
        one_digits[0]      = one;
        two_digits[0]      = two;
        negative_digits[0] = negative;
      end

      bmc_booth_encoder #(.WIDTH(12)) u_encoder (
        .value    (sample),
        .one      (one),
        .two      (two),
        .negative (negative)
      );

      bmc_product_sum #(
        .TERMS   (1),
        .A_WIDTH (16),
        .DIGITS  (6),
        .WIDTH   (27)
      ) u_product (
        .multiplicand (multiplicand),
        .one          (one_digits),
        .two          (two_digits),
        .negative     (negative_digits),
        .addend       (1'b0),
        .sum          (window_sum[frame][part]),
        .carry        (window_carry[frame][part])
      );

      always_ff @(posedge clk_data) begin
        window_sum_q[frame][part]   <= window_sum[frame][part];
        window_carry_q[frame][part] <= window_carry[frame][part];
      end

      always_comb begin
        window_total[frame][part] = window_sum_q[frame][part] + window_carry_q[frame][part];
      end

      always_ff @(posedge clk_data) begin
        windowed[frame][31-16*part -: 16] <= window_total[frame][part][26:11];
      end
    end

    // The point of the first half waits here for its partner
    always_ff @(posedge clk_data) begin
      held[frame] <= windowed[frame];
    end
  end

  // ============================================================================
  // Butterfly tokens
  // ============================================================================

  // A pass-1 butterfly enters when its second point leaves the window, two
  // cycles after its read for frame X and three for frame Y.
  logic [6:0] window_point [3];
  logic       token_pass1  [4];
  logic       token_frame  [4];
  logic [7:0] token_top    [4];
  logic [7:0] token_bottom [4];
  logic       token_write  [4];
  logic       token_store  [4];
  logic       token_lane_top    [2];
  logic       token_stored_read [2];
  logic [6:0] token_twiddle;
  logic       copy_read [2];
  logic       swap [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 3'd0;
      token_valid  <= 4'd0;
      copy_read[0] <= 1'b0;
      copy_read[1] <= 1'b0;
    end else begin
      window_valid <= {window_valid[1:0], issue_pass1 & snap_x_read_en & issue_second};
      token_valid  <= {token_valid[2:0], window_valid[1] | window_valid[2] | issue_valid};
      copy_read[0] <= issue_copy;
      copy_read[1] <= copy_read[0];
    end
  end

  always_ff @(posedge clk_data) begin
    window_point[0] <= issue_top[6:0];
    window_point[1] <= window_point[0];
    window_point[2] <= window_point[1];
    swap[0]         <= issue_swap;
    swap[1]         <= swap[0];
    if (window_valid[1] | window_valid[2]) begin
      token_pass1[0]  <= 1'b1;
      token_frame[0]  <= window_valid[2];
      token_top[0]    <= {1'b0, window_valid[2] ? window_point[2] : window_point[1]};
      token_bottom[0] <= {1'b1, window_valid[2] ? window_point[2] : window_point[1]};
      token_twiddle   <= window_valid[2] ? window_point[2] : window_point[1];
      token_write[0]  <= 1'b1;
      token_store[0]  <= 1'b0;
    end else begin
      token_pass1[0]  <= 1'b0;
      token_frame[0]  <= issue_frame;
      token_top[0]    <= issue_top;
      token_bottom[0] <= issue_bottom;
      token_twiddle   <= issue_twiddle;
      token_write[0]  <= issue_write;
      token_store[0]  <= issue_store;
    end
    token_lane_top[0]    <= issue_lane_top;
    token_lane_top[1]    <= token_lane_top[0];
    token_stored_read[0] <= issue_stored_read;
    token_stored_read[1] <= token_stored_read[0];
    for (int k = 1; k < 4; k++) begin
      token_pass1[k]  <= token_pass1[k-1];
      token_frame[k]  <= token_frame[k-1];
      token_top[k]    <= token_top[k-1];
      token_bottom[k] <= token_bottom[k-1];
      token_write[k]  <= token_write[k-1];
      token_store[k]  <= token_store[k-1];
    end
  end

  // ============================================================================
  // Twiddle lookup and digits
  // ============================================================================

  logic [15:0] twiddle_lookup [2];
  logic [15:0] twiddle        [2];
  logic [7:0]  twiddle_one      [2];
  logic [7:0]  twiddle_two      [2];
  logic [7:0]  twiddle_negative [2];
  logic [7:0]  digit_one        [2];
  logic [7:0]  digit_two        [2];
  logic [7:0]  digit_negative   [2];

  bmc_twiddle_rom u_twiddle (
    .index          (token_twiddle),
    .real_part      (twiddle_lookup[0]),
    .imaginary_part (twiddle_lookup[1])
  );

  for (genvar part = 0; part < 2; part++) begin : g_twiddle
    bmc_booth_encoder #(.WIDTH(16)) u_encoder (
      .value    (twiddle[part]),
      .one      (twiddle_one[part]),
      .two      (twiddle_two[part]),
      .negative (twiddle_negative[part])
    );
  end

  always_ff @(posedge clk_data) begin
    twiddle[0]        <= twiddle_lookup[0];
    twiddle[1]        <= twiddle_lookup[1];
    digit_one[0]      <= twiddle_one[0];
    digit_one[1]      <= twiddle_one[1];
    digit_two[0]      <= twiddle_two[0];
    digit_two[1]      <= twiddle_two[1];
    digit_negative[0] <= twiddle_negative[0];
    digit_negative[1] <= twiddle_negative[1];
  end

  // ============================================================================
  // Butterfly
  // ============================================================================

  logic [31:0] point_a;
  logic [31:0] point_b;
  logic [31:0] stored_bin;
  logic [16:0] sum_re;
  logic [16:0] sum_im;
  logic [16:0] difference_re;
  logic [16:0] difference_im;
  logic [31:0] top_result [2];
  logic [16:0] difference [2];

  always_comb begin
    if (token_pass1[1]) begin
      point_a = held[token_frame[1]];
      point_b = windowed[token_frame[1]];
    end else if (swap[1]) begin
      point_a = bank1_read_data1;
      point_b = bank0_read_data1;
    end else begin
      point_a = bank0_read_data1;
      point_b = bank1_read_data1;
    end
    stored_bin    = swap[1] ? bank1_read_data0 : bank0_read_data0;
    sum_re        = {point_a[31], point_a[31:16]} + {point_b[31], point_b[31:16]};
    sum_im        = {point_a[15], point_a[15:0]} + {point_b[15], point_b[15:0]};
    difference_re = {point_a[31], point_a[31:16]} - {point_b[31], point_b[31:16]};
    difference_im = {point_a[15], point_a[15:0]} - {point_b[15], point_b[15:0]};
  end

  // Bins for the lane
  // Pass 8 scales by one half and multiplies by a unit twiddle, so both of
  // its outputs are plain halves of the sum and the difference.
  logic [31:0] final_bin;

  always_comb begin
    if (token_stored_read[1]) begin
      final_bin = stored_bin;
    end else if (token_lane_top[1]) begin
      final_bin = {sum_re[16:1], sum_im[16:1]};
    end else begin
      final_bin = {difference_re[16:1], difference_im[16:1]};
    end
  end

  // A copied bin goes to the lane as it was read
  if (PIPES == 1) begin : g_copy_bin
    logic [31:0] bank_point;

    assign bank_point = swap[1] ? bank1_read_data1 : bank0_read_data1;
    assign lane_bin   = copy_read[1] ? bank_point : final_bin;
  end else begin : g_final_bin
    assign lane_bin = final_bin;
  end

  // The upper bin's read is the reference of the lane schedule
  if (PIPES == 2) begin : g_reference_two
    assign lane_bin_read = issue_valid & issue_lane;
  end else begin : g_reference_one
    assign lane_bin_read = issue_valid & issue_lane & ~issue_lane_top;
  end

  always_ff @(posedge clk_data) begin
    top_result[0] <= {sum_re[16:1], sum_im[16:1]};
    difference[0] <= difference_re;
    difference[1] <= difference_im;
    top_result[1] <= top_result[0];
  end

  // ============================================================================
  // Twiddle multiply
  // ============================================================================

  // x'[b].re = d.re W.re - d.im W.im and x'[b].im = d.re W.im + d.im W.re,
  // each >>> 15 and saturated. The first cycle reduces the Booth rows to a
  // sum and a carry, the second adds them.
  logic [31:0] product_sum   [2];
  logic [31:0] product_carry [2];
  logic [31:0] product_sum_q   [2];
  logic [31:0] product_carry_q [2];
  logic [31:0] product [2];
  logic [15:0] bottom_result [2];

  for (genvar part = 0; part < 2; part++) begin : g_multiply
    logic [16:0] multiplicand    [2];
    logic [7:0]  one_digits      [2];
    logic [7:0]  two_digits      [2];
    logic [7:0]  negative_digits [2];

    // Real part: d.re by W.re and d.im by -W.im
    // Imaginary part: d.re by W.im and d.im by W.re
    always_comb begin
      multiplicand[0]    = difference[0];
      multiplicand[1]    = difference[1];
      one_digits[0]      = digit_one[part];
      two_digits[0]      = digit_two[part];
      negative_digits[0] = digit_negative[part];
      one_digits[1]      = digit_one[1-part];
      two_digits[1]      = digit_two[1-part];
      negative_digits[1] = digit_negative[1-part] ^ {8{part == 0}};
    end

    bmc_product_sum #(
      .TERMS   (2),
      .A_WIDTH (17),
      .DIGITS  (8),
      .WIDTH   (32)
    ) u_product (
      .multiplicand (multiplicand),
      .one          (one_digits),
      .two          (two_digits),
      .negative     (negative_digits),
      .addend       (1'b0),
      .sum          (product_sum[part]),
      .carry        (product_carry[part])
    );

    always_ff @(posedge clk_data) begin
      product_sum_q[part]   <= product_sum[part];
      product_carry_q[part] <= product_carry[part];
    end

    // sat16 of bits 31:15
    always_comb begin
      product[part] = product_sum_q[part] + product_carry_q[part];
      if (product[part][31] & ~product[part][30]) begin
        bottom_result[part] = 16'h8000;
      end else if (~product[part][31] & product[part][30]) begin
        bottom_result[part] = 16'h7FFF;
      end else begin
        bottom_result[part] = product[part][30:15];
      end
    end
  end

  // ============================================================================
  // Write back
  // ============================================================================

  // The top result goes to bank parity(a) and the bottom result to the other
  always_comb begin
    write_request[0] = token_valid[3] & (token_write[3] | token_store[3] & ~^token_top[3]);
    write_request[1] = token_valid[3] & (token_write[3] | token_store[3] & ^token_top[3]);
    write_address[0] = {token_frame[3], ^token_top[3] ? token_bottom[3][7:1] : token_top[3][7:1]};
    write_address[1] = {token_frame[3], ^token_top[3] ? token_top[3][7:1] : token_bottom[3][7:1]};
  end

  always_ff @(posedge clk_data) begin
    write_swap   <= ^token_top[3];
    write_top    <= top_result[1];
    write_bottom <= {bottom_result[0], bottom_result[1]};
  end

  // The results are steered to their banks after the register, where the
  // cycle holds nothing else, rather than after the saturation
  always_comb begin
    bank0_write_data0 = write_swap ? write_bottom : write_top;
    bank1_write_data0 = write_swap ? write_top : write_bottom;
  end

  // ============================================================================
  // Bank access checks
  // ============================================================================

  always_ff @(posedge clk) begin
    if (read_both) begin
      assert (^read_top != ^read_bottom);
    end
    assert (!(write_request[0] && read0_request[0]));
    assert (!(write_request[1] && read0_request[1]));
    assert (!(read_both && copy_valid));
  end

endmodule
