// ==============================================================================
// bmc_booth_encoder.sv    Radix-4 Booth digits of a signed multiplier
// ==============================================================================

module bmc_booth_encoder #(
  parameter  int WIDTH  = 16,
  localparam int DIGITS = WIDTH / 2
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  logic [WIDTH:0] extended;

  // Digit j is -2 b[2j+1] + b[2j] + b[2j-1], with b[-1] = 0
  always_comb begin
    extended = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      one[j]      = extended[2*j+1] ^ extended[2*j];
      two[j]      = (extended[2*j+2] & ~extended[2*j+1] & ~extended[2*j])
                  | (~extended[2*j+2] & extended[2*j+1] & extended[2*j]);
      negative[j] = extended[2*j+2];
    end
  end

endmodule
