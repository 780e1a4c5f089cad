// ==============================================================================
// bmc_carry_save_tree.sv    Wallace reduction of rows to sum and carry
// ==============================================================================

module bmc_carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int ADDERS = ROWS / 3;
  localparam int KEPT   = ROWS - 3 * ADDERS;
  localparam int NEXT   = 2 * ADDERS + KEPT;

  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [WIDTH-1:0] reduced [NEXT];

    // Full adders on each group of three rows, the rest passed down
    always_comb begin
      for (int k = 0; k < ADDERS; k++) begin
        reduced[2*k]   = rows[3*k] ^ rows[3*k+1] ^ rows[3*k+2];
        reduced[2*k+1] = ((rows[3*k] & rows[3*k+1]) | (rows[3*k] & rows[3*k+2])
                       | (rows[3*k+1] & rows[3*k+2])) << 1;
      end
      for (int k = 0; k < KEPT; k++) begin
        reduced[2*ADDERS+k] = rows[3*ADDERS+k];
      end
    end

    bmc_carry_save_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
