// ==============================================================================
// bmc_updater.sv    NLMS coefficient step, delay fit and stream
// ==============================================================================

module bmc_updater #(
  // 75 builds the released structure; 90, the speed grade's, takes two
  // cycles for each CORDIC iteration of the delay fit
  parameter int GRADE = 75
) (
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

  // ============================================================================
  // Schedule
  // ============================================================================

  // Cycle n of an update (n = 0 in the cycle after coef_epoch) is counted as
  // n = 3*pair + phase. Pair p has its three accumulator words read in cycles
  // 3p to 3p+2 and its stream word registered at the end of cycle 3p+10.
  logic       busy;
  logic [6:0] pair;
  logic [1:0] phase;
  logic [8:0] read_address;
  logic       reading;
  logic       last_cycle;

  assign reading    = busy & (pair < 7'd96);
  assign last_cycle = (pair == 7'd113) & (phase == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_epoch   <= 1'b0;
      busy         <= 1'b0;
      pair         <= 7'd0;
      phase        <= 2'd0;
      read_address <= 9'd0;
    end else begin
      // Sets are far longer than an update, so an epoch never ends during one
      assert (!(epoch_end && update_busy));
      coef_epoch <= epoch_end;
      if (coef_epoch) begin
        busy         <= 1'b1;
        pair         <= 7'd0;
        phase        <= 2'd0;
        read_address <= 9'd0;
      end else if (busy) begin
        busy  <= ~last_cycle;
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) begin
          pair <= pair + 7'd1;
        end
        if (reading) begin
          read_address <= read_address + 9'd1;
        end
      end
    end
  end

  assign update_busy = coef_epoch | busy;

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic clk_update;
  logic clk_config;

  bmc_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (epoch_end | update_busy),
    .scan_en   (scan_en),
    .clk_gated (clk_update)
  );

  bmc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (epoch_closing),
    .scan_en   (scan_en),
    .clk_gated (clk_config)
  );

  // ============================================================================
  // Configuration of the closing epoch
  // ============================================================================

  logic        freeze;
  logic [3:0]  step;
  logic [31:0] power_floor;
  logic [95:0] mask;
  logic [6:0]  epoch_number;

  always_ff @(posedge clk_config) begin
    freeze      <= active_freeze;
    step        <= active_step;
    power_floor <= active_power_floor;
    mask        <= active_mask;
  end

  always_ff @(posedge clk_update) begin
    if (epoch_end) begin
      epoch_number <= epoch_count[6:0];
    end
  end

  // ============================================================================
  // Memory accesses
  // ============================================================================

  // Residual copies and the power copy are written straight from the read
  // bus in the cycle in which their word arrives.
  logic [6:0] coef_read_pair;
  logic [6:0] coef_write_pair;
  logic       copy_write;
  logic       power_write;
  logic       coef_write;

  assign coef_read_pair  = pair - 7'd2;
  assign coef_write_pair = pair - 7'd4;
  assign copy_write      = busy & ~phase[1] & (pair >= 7'd1) & (pair <= 7'd96);
  assign power_write     = reading & (phase == 2'd2);
  assign coef_write      = busy & (phase == 2'd0) & (pair >= 7'd4) & (pair <= 7'd99);

  assign update_acc_read_en       = reading;
  assign update_acc_read_address  = read_address;
  assign update_acc_write_en      = copy_write;
  assign update_acc_write_address = 9'd286 + {1'b0, pair, phase[0]};
  assign update_acc_write_data    = acc_read_data;

  assign update_coef_read_en       = busy & (phase == 2'd2) & (pair >= 7'd2) & (pair <= 7'd97);
  assign update_coef_read_address  = {1'b0, coef_read_pair};
  assign update_coef_write_en      = power_write | coef_write;
  assign update_coef_write_address = power_write ? {1'b1, pair} : {1'b0, coef_write_pair};
  assign update_coef_write_data    = power_write ? acc_read_data : coef_data[31:0];

  // ============================================================================
  // Power normalization
  // ============================================================================

  // Cycle 3p+2: leading one, held conditions
  logic [4:0]  leading_one;
  logic        held;
  logic [31:0] power;
  logic [4:0]  power_log;
  logic        held_normalize;
  logic        held_step;
  logic        held_stream;

  always_comb begin
    leading_one = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (acc_read_data[i]) begin
        leading_one = 5'(i);
      end
    end
  end

  assign held = freeze | mask[pair] | (acc_read_data == 32'd0) | (acc_read_data < power_floor);

  logic [5:0] shift_amount;

  always_ff @(posedge clk_update) begin
    if (phase == 2'd2) begin
      power          <= acc_read_data;
      power_log      <= leading_one;
      held_normalize <= held;
      held_step      <= held_normalize;
      held_stream    <= held_step;
      shift_amount   <= {1'b0, power_log} + {2'b00, step} + 6'd2;
    end
  end

  // Cycle 3p+3: mantissa below the leading one
  logic [7:0] mantissa;

  always_ff @(posedge clk_update) begin
    if (phase == 2'd0) begin
      mantissa <= 8'((power << ~power_log) >> 23);
    end
  end

  // Cycle 3p+4: reciprocal
  logic [16:0] table_reciprocal;
  logic [16:0] reciprocal;

  bmc_reciprocal_rom u_reciprocal_rom (
    .index      (mantissa),
    .reciprocal (table_reciprocal)
  );

  always_ff @(posedge clk_update) begin
    if (phase == 2'd1) begin
      reciprocal <= table_reciprocal;
    end
  end

  // ============================================================================
  // Coefficient step
  // ============================================================================

  // R arrives in cycle 3p+3 and I in 3p+4. Two stages of the read bus give R
  // to the multiplier in cycle 3p+5 and I in 3p+6.
  logic signed [31:0] operand_next;
  logic signed [31:0] operand;
  logic signed [49:0] step_product;

  always_ff @(posedge clk_update) begin
    operand_next <= acc_read_data;
    operand      <= operand_next;
  end

  bmc_multiplier #(
    .A_WIDTH (32),
    .B_WIDTH (18)
  ) u_step_multiplier (
    .clk     (clk_update),
    .a       (operand),
    .b       ({1'b0, reciprocal}),
    .product (step_product)
  );

  // Cycles 3p+7 and 3p+8: normalizing shift, clamped to 18 bits. A clamped
  // term still saturates the sum, because the coefficient has 16 bits.
  logic signed [49:0] step_shifted;
  logic               step_overflow;
  logic signed [17:0] step_term;
  logic signed [17:0] term_real;
  logic signed [17:0] term_imaginary;

  assign step_shifted  = step_product >>> shift_amount;
  assign step_overflow = (step_shifted[49:17] != {33{step_shifted[49]}});

  always_comb begin
    if (held_step) begin
      step_term = 18'sd0;
    end else if (step_overflow) begin
      step_term = {step_shifted[49], {17{~step_shifted[49]}}};
    end else begin
      step_term = step_shifted[17:0];
    end
  end

  always_ff @(posedge clk_update) begin
    if (phase == 2'd1) begin
      term_real <= step_term;
    end
    if (phase == 2'd2) begin
      term_imaginary <= step_term;
    end
  end

  // Cycle 3p+10: new coefficient, read in cycle 3p+8
  logic signed [15:0] coef_real;
  logic signed [15:0] coef_imaginary;
  logic signed [18:0] sum_real;
  logic signed [18:0] sum_imaginary;
  logic signed [15:0] new_real;
  logic signed [15:0] new_imaginary;

  assign coef_real      = coef_read_data[31:16];
  assign coef_imaginary = coef_read_data[15:0];
  assign sum_real       = 19'(coef_real) + 19'(term_real);
  assign sum_imaginary  = 19'(coef_imaginary) + 19'(term_imaginary);

  always_comb begin
    if (sum_real > 19'sd32767) begin
      new_real = 16'sd32767;
    end else if (sum_real < -19'sd32768) begin
      new_real = -16'sd32768;
    end else begin
      new_real = sum_real[15:0];
    end
    if (sum_imaginary > 19'sd32767) begin
      new_imaginary = 16'sd32767;
    end else if (sum_imaginary < -19'sd32768) begin
      new_imaginary = -16'sd32768;
    end else begin
      new_imaginary = sum_imaginary[15:0];
    end
  end

  // ============================================================================
  // Delay fit
  // ============================================================================

  // The coefficient word c'(p) stands in coef_data in cycles 3p+11 to 3p+13
  // and c'(p-1) in previous. The phase step c'(p)*conj(c'(p-1)) takes three
  // products: k1 = b.re*(a.re+a.im), k2 = a.re*(b.re+b.im) and
  // k3 = a.im*(b.re-b.im), with re = k1-k3 and im = k1-k2.
  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [15:0] previous_real;
  logic signed [15:0] previous_imaginary;
  logic signed [16:0] fit_sum;
  logic signed [15:0] fit_factor;
  logic signed [32:0] fit_product;
  logic signed [32:0] fit_first;
  logic signed [33:0] fit_difference;
  logic signed [17:0] fit_term;
  logic signed [20:0] delay_real;
  logic signed [20:0] delay_imaginary;

  assign a_real      = coef_data[31:16];
  assign a_imaginary = coef_data[15:0];

  always_ff @(posedge clk_update) begin
    if (phase == 2'd1) begin
      previous_real      <= a_real;
      previous_imaginary <= a_imaginary;
    end
  end

  // Cycles 3p+11 to 3p+13: multiplier operands
  always_ff @(posedge clk_update) begin
    case (phase)
      2'd2: begin
        fit_sum    <= 17'(a_real) + 17'(a_imaginary);
        fit_factor <= previous_real;
      end
      2'd0: begin
        fit_sum    <= 17'(previous_real) + 17'(previous_imaginary);
        fit_factor <= a_real;
      end
      default: begin
        fit_sum    <= 17'(previous_real) - 17'(previous_imaginary);
        fit_factor <= a_imaginary;
      end
    endcase
  end

  bmc_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_fit_multiplier (
    .clk     (clk_update),
    .a       (fit_sum),
    .b       (fit_factor),
    .product (fit_product)
  );

  // Cycles 3p+14 to 3p+17: k1 kept, im then re term, summed over the region
  logic [4:0] fit_index;
  logic       fit_term_valid;
  logic       fit_region_first;
  logic       fit_region_last;

  assign fit_index        = pair[4:0] - 5'd5;
  assign fit_term_valid   = (pair >= 7'd5) & (pair <= 7'd100) & (fit_index != 5'd0);
  assign fit_region_first = (fit_index == 5'd1);
  assign fit_difference   = 34'(fit_first) - 34'(fit_product);

  always_ff @(posedge clk_update) begin
    if (phase == 2'd2) begin
      fit_first <= fit_product;
    end
    fit_term <= 18'(fit_difference >>> 16);
    if (fit_term_valid && phase == 2'd1) begin
      delay_imaginary <= fit_region_first ? 21'(fit_term) : delay_imaginary + 21'(fit_term);
    end
    if (fit_term_valid && phase == 2'd2) begin
      delay_real <= fit_region_first ? 21'(fit_term) : delay_real + 21'(fit_term);
    end
  end

  // Cycle 96r+111: region sums complete, angle ready 15 cycles later, or 30
  // with two cycles an iteration; regions 0 and 1 take it CORDIC_PAIRS pairs
  // after their start, and region 2 sends it directly in pair 113
  localparam int CORDIC_PAIRS = (GRADE == 90) ? 10 : 5;

  logic        cordic_start;
  logic [15:0] cordic_delay;
  logic [15:0] region0_delay;
  logic [15:0] region1_delay;

  assign fit_region_last = (pair == 7'd37) | (pair == 7'd69) | (pair == 7'd101);
  assign cordic_start    = busy & (phase == 2'd0) & fit_region_last;

  bmc_cordic #(.STEP_CYCLES((GRADE == 90) ? 2 : 1)) u_cordic (
    .clk   (clk_update),
    .start (cordic_start),
    .x_in  (24'(delay_real)),
    .y_in  (24'(delay_imaginary)),
    .delay (cordic_delay)
  );

  always_ff @(posedge clk_update) begin
    if (phase == 2'd0 && pair == 7'(37 + CORDIC_PAIRS)) begin
      region0_delay <= cordic_delay;
    end
    if (phase == 2'd0 && pair == 7'(69 + CORDIC_PAIRS)) begin
      region1_delay <= cordic_delay;
    end
  end

  // ============================================================================
  // Stream
  // ============================================================================

  logic       stream_coef;
  logic       stream_delay;
  logic [6:0] stream_pair;
  logic [1:0] stream_region;
  logic [15:0] region_delay;

  assign stream_coef   = busy & (phase == 2'd1) & (pair >= 7'd3) & (pair <= 7'd98);
  assign stream_delay  = busy & (phase == 2'd1) & (pair >= 7'd111);
  assign stream_pair   = pair - 7'd3;
  assign stream_region = pair[1:0] - 2'd3;

  always_comb begin
    if (stream_region == 2'd0) begin
      region_delay = region0_delay;
    end else if (stream_region == 2'd1) begin
      region_delay = region1_delay;
    end else begin
      region_delay = cordic_delay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= stream_coef | stream_delay;
    end
  end

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      coef_data <= 48'd0;
    end else if (stream_coef) begin
      coef_data <= {1'b0, stream_pair, held_stream, epoch_number, new_real, new_imaginary};
    end else if (stream_delay) begin
      coef_data <= {1'b1, 5'd0, stream_region, 1'b0, epoch_number, region_delay, 16'd0};
    end
  end

endmodule
