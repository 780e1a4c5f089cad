// ==============================================================================
// bmc_multiplier.sv    Two-stage signed Booth multiplier
// ==============================================================================

module bmc_multiplier #(
  parameter  int A_WIDTH = 32,
  parameter  int B_WIDTH = 18,
  localparam int P_WIDTH = A_WIDTH + B_WIDTH,
  localparam int DIGITS  = B_WIDTH / 2
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [P_WIDTH-1:0] product
);

  // Stage 1: Booth rows reduced to carry-save form
  logic [DIGITS-1:0]  one;
  logic [DIGITS-1:0]  two;
  logic [DIGITS-1:0]  negative;
  logic [A_WIDTH-1:0] multiplicand [1];
  logic [DIGITS-1:0]  digit_one [1];
  logic [DIGITS-1:0]  digit_two [1];
  logic [DIGITS-1:0]  digit_negative [1];
  logic [P_WIDTH-1:0] tree_sum;
  logic [P_WIDTH-1:0] tree_carry;

  bmc_booth_encoder #(
    .WIDTH (B_WIDTH)
  ) u_encoder (
    .value    (b),
    .one      (one),
    .two      (two),
    .negative (negative)
  );

  assign multiplicand[0]   = a;
  assign digit_one[0]      = one;
  assign digit_two[0]      = two;
  assign digit_negative[0] = negative;

  bmc_product_sum #(
    .TERMS   (1),
    .A_WIDTH (A_WIDTH),
    .DIGITS  (DIGITS),
    .WIDTH   (P_WIDTH)
  ) u_rows (
    .multiplicand (multiplicand),
    .one          (digit_one),
    .two          (digit_two),
    .negative     (digit_negative),
    .addend       (1'b0),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // Stage 2: final add
  logic [P_WIDTH-1:0] sum;
  logic [P_WIDTH-1:0] carry;

  always_ff @(posedge clk) begin
    sum     <= tree_sum;
    carry   <= tree_carry;
    product <= sum + carry;
  end

endmodule
