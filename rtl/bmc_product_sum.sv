// ==============================================================================
// bmc_product_sum.sv    Booth products and an addend in carry-save form
// ==============================================================================

module bmc_product_sum #(
  parameter  int TERMS        = 2,
  parameter  int A_WIDTH      = 16,
  parameter  int DIGITS       = 8,
  parameter  int WIDTH        = 33,
  parameter  int ADDEND_WIDTH = 0,
  parameter  int ADDEND_SHIFT = 0,
  localparam bit ADDEND_ROWS  = ADDEND_WIDTH > 0,
  localparam int ROWS         = TERMS * DIGITS + int'(ADDEND_ROWS) + 1
) (
  input  logic [A_WIDTH-1:0]              multiplicand [TERMS],
  input  logic [DIGITS-1:0]               one          [TERMS],
  input  logic [DIGITS-1:0]               two          [TERMS],
  input  logic [DIGITS-1:0]               negative     [TERMS],
  input  logic [(ADDEND_ROWS ? ADDEND_WIDTH : 1)-1:0] addend,
  output logic [WIDTH-1:0]                sum,
  output logic [WIDTH-1:0]                carry
);

  // Every signed row is taken as its unsigned pattern with the sign bit
  // inverted, less the weight of that bit. The weights of all rows add up to
  // one constant row, whose low bits are free for the last digits' negation
  // bits, so no row has to be sign extended.
  localparam int                PART_WIDTH = A_WIDTH + 1;
  localparam logic [WIDTH-1:0]  DIGIT_SUM  = WIDTH'((4 ** DIGITS - 1) / 3);
  localparam logic [WIDTH-1:0]  TERM_BIAS  = DIGIT_SUM << A_WIDTH;
  localparam logic [WIDTH-1:0]  ADDEND_BIAS = ADDEND_ROWS ? (WIDTH'(1) << (ADDEND_WIDTH - 1 + ADDEND_SHIFT)) : '0;
  localparam logic [WIDTH-1:0]  CONSTANT   = '0 - WIDTH'(TERMS) * TERM_BIAS - ADDEND_BIAS;
  localparam int                LAST       = 2 * DIGITS - 2;

  logic [WIDTH-1:0]      rows [ROWS];
  logic [PART_WIDTH-1:0] part;
  logic [WIDTH-1:0]      last_negative;

  // Partial product rows
  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        part = ({PART_WIDTH{one[t][j]}} & {multiplicand[t][A_WIDTH-1], multiplicand[t]})
             | ({PART_WIDTH{two[t][j]}} & {multiplicand[t], 1'b0});
        part = part ^ {PART_WIDTH{negative[t][j]}};
        part[PART_WIDTH-1] = ~part[PART_WIDTH-1];
        rows[t*DIGITS+j] = WIDTH'(part) << (2 * j);
        if (j > 0) begin
          rows[t*DIGITS+j][2*j-2] = negative[t][j-1];
        end
      end
    end
  end

  // Addend row
  if (ADDEND_ROWS) begin : g_addend
    always_comb begin
      rows[TERMS*DIGITS] = WIDTH'({~addend[ADDEND_WIDTH-1], addend[ADDEND_WIDTH-2:0]}) << ADDEND_SHIFT;
    end
  end

  // Constant row with the last negation bits
  always_comb begin
    last_negative = '0;
    for (int t = 0; t < TERMS; t++) begin
      last_negative = last_negative + (WIDTH'(negative[t][DIGITS-1]) << LAST);
    end
    rows[ROWS-1] = CONSTANT | last_negative;
  end

  bmc_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
