// ==============================================================================
// bmc_multiplier.sv    Two-stage signed Booth multiplier
// ==============================================================================

module bmc_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 18,
  localparam int P_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [P_WIDTH-1:0] product
);

  // ============================================================================
  // Row count of the reduction tree
  // ============================================================================

  localparam int DIGITS   = (B_WIDTH + 1) / 2;
  localparam int PP_WIDTH = A_WIDTH + 1;
  localparam int ROWS     = DIGITS + 1;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Each partial product is taken as unsigned with its sign bit inverted,
  // which leaves one constant to subtract: 2^(PP_WIDTH-1) for every digit.
  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (P_WIDTH'(1) << (PP_WIDTH - 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [P_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // ============================================================================
  // Radix-4 Booth partial products
  // ============================================================================

  logic [2*DIGITS:0]  b_extended;
  logic [P_WIDTH-1:0] rows [ROWS];

  assign b_extended = {{(2*DIGITS-B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};

  always_comb begin
    logic [P_WIDTH-1:0]  negate_bits;
    logic [2:0]          digit;
    logic                one;
    logic                two;
    logic [PP_WIDTH-1:0] magnitude;
    logic [PP_WIDTH-1:0] partial;

    negate_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      digit     = b_extended[2*i +: 3];
      one       = digit[1] ^ digit[0];
      two       = (digit == 3'b100) | (digit == 3'b011);
      magnitude = one ? PP_WIDTH'(a) : (two ? {a, 1'b0} : '0);
      partial   = digit[2] ? ~magnitude : magnitude;
      rows[i]            = P_WIDTH'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]}) << (2 * i);
      negate_bits[2 * i] = digit[2];
    end
    rows[DIGITS] = negate_bits | SIGN_CONSTANT;
  end

  // ============================================================================
  // Carry-save reduction
  // ============================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN     = rows_after(ROWS, level > 0 ? level - 1 : 0);
    localparam int GROUPS = IN / 3;

    logic [P_WIDTH-1:0] row_out [ROWS];

    if (level == 0) begin : g_first
      assign row_out = rows;
    end else begin : g_reduce
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [P_WIDTH-1:0] x;
        logic [P_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;

        assign x = g_level[level-1].row_out[3*group];
        assign y = g_level[level-1].row_out[3*group+1];
        assign z = g_level[level-1].row_out[3*group+2];
        assign row_out[2*group]   = x ^ y ^ z;
        assign row_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar row = 0; row < IN % 3; row++) begin : g_pass
        assign row_out[2*GROUPS+row] = g_level[level-1].row_out[3*GROUPS+row];
      end

      for (genvar row = 2 * GROUPS + IN % 3; row < ROWS; row++) begin : g_unused
        assign row_out[row] = '0;
      end
    end
  end

  // ============================================================================
  // Stage registers and final add
  // ============================================================================

  logic [P_WIDTH-1:0] sum;
  logic [P_WIDTH-1:0] carry;

  always_ff @(posedge clk) begin
    sum     <= g_level[LEVELS].row_out[0];
    carry   <= g_level[LEVELS].row_out[1];
    product <= sum + carry;
  end

endmodule
