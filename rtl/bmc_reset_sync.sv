// ==============================================================================
// bmc_reset_sync.sv    Reset synchronizer with test-mode bypass
// ==============================================================================

module bmc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage_rst_n;

  // In test mode every flop of the clock's domain, these two included, takes
  // its reset from that domain's own reset pin, so that no reset path crosses
  // between the test clocks.
  assign stage_rst_n = test_mode ? rst_test_n : rst_in_n;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan needs the reset pin to reach the flops directly
  assign rst_out_n = test_mode ? rst_test_n : stage2;

endmodule
