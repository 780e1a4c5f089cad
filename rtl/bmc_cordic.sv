// ==============================================================================
// bmc_cordic.sv    Vectoring CORDIC for the region delay
// ==============================================================================

module bmc_cordic #(
  // Cycles an iteration: 1 in the released structure, or 2, in which the
  // first cycle registers the shifted operands, the angle and the direction
  // and the second adds them. The delay is then ready 28 cycles after start.
  parameter int STEP_CYCLES = 1
) (
  input  logic               clk,
  input  logic               start,
  input  logic signed [23:0] x_in,
  input  logic signed [23:0] y_in,
  output logic [15:0]        delay
);

  // floor(atan(2^-j) * 65536 / (2*pi) + 0.5), j = 13 down to 0
  localparam logic [195:0] ANGLE = {
    14'd1,    14'd3,    14'd5,    14'd10,   14'd20,   14'd41,   14'd81,
    14'd163,  14'd326,  14'd651,  14'd1297, 14'd2555, 14'd4836, 14'd8192
  };

  logic signed [23:0] x;
  logic signed [23:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic [15:0]        angle;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign angle     = {2'b00, ANGLE[14*iteration +: 14]};

  // Angles are kept modulo 2^16, which is all that the delay needs. With two
  // cycles an iteration the scope below drives these registers instead.
  always_ff @(posedge clk) begin
    if (STEP_CYCLES == 1) begin
    if (start) begin
      x         <= x_in[23] ? -x_in : x_in;
      y         <= x_in[23] ? -y_in : y_in;
      z         <= x_in[23] ? 16'h8000 : 16'h0000;
      iteration <= 4'd0;
    end else if (iteration != 4'd14) begin
      iteration <= iteration + 4'd1;
      if (!y[23]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end
    end
    end
  end

  // Two cycles an iteration: the first registers the shifted operands, the
  // angle and the direction, the second adds them. The new registers are
  // declared in this scope, so that the released structure elaborates as
  // before.
  if (STEP_CYCLES == 2) begin : g_two_step
    logic               add_cycle;
    logic signed [23:0] x_shifted_q;
    logic signed [23:0] y_shifted_q;
    logic [15:0]        angle_q;
    logic               rotate_down;

    always_ff @(posedge clk) begin
      if (start) begin
        x         <= x_in[23] ? -x_in : x_in;
        y         <= x_in[23] ? -y_in : y_in;
        z         <= x_in[23] ? 16'h8000 : 16'h0000;
        iteration <= 4'd0;
        add_cycle <= 1'b0;
      end else if (iteration != 4'd14) begin
        add_cycle <= ~add_cycle;
        if (!add_cycle) begin
          x_shifted_q <= x_shifted;
          y_shifted_q <= y_shifted;
          angle_q     <= angle;
          rotate_down <= ~y[23];
        end else begin
          iteration <= iteration + 4'd1;
          if (rotate_down) begin
            x <= x + y_shifted_q;
            y <= y - x_shifted_q;
            z <= z + angle_q;
          end else begin
            x <= x - y_shifted_q;
            y <= y + x_shifted_q;
            z <= z - angle_q;
          end
        end
      end
    end
  end

  assign delay = -z;

endmodule
