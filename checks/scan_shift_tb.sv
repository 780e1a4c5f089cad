// ==============================================================================
// scan_shift_tb.sv    Shift of a random pattern through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LONGEST = 8000;

  logic             clk_core = 1'b0;
  logic             clk_band = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [31:0]      ring_out_data;
  wire              ring_out_valid;
  wire              ring_in_ready;
  wire  [47:0]      coef_data;
  wire              coef_valid;
  wire              coef_epoch;

  // Shift mode, with the resets released and every functional input low
  bmc dut (
    .clk_band       (clk_band),
    .rst_band_n     (1'b1),
    .band_mark      (1'b0),
    .band0_sample   (24'd0),
    .band1_sample   (24'd0),
    .band2_sample   (24'd0),
    .band3_sample   (24'd0),
    .band0_valid    (1'b0),
    .band1_valid    (1'b0),
    .band2_valid    (1'b0),
    .band3_valid    (1'b0),
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .ring_in_data   (32'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b0),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_epoch     (coef_epoch),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int unsigned seed = 1;
  int unsigned cycles = 0;
  int unsigned value;
  int unsigned mismatches;
  int unsigned unknown;
  int unsigned failed = 0;
  logic        output_bit;
  bit          stimulus [CHAINS][LONGEST + 128];
  logic        observed [CHAINS][LONGEST + 128];

  initial begin
    // Chain lengths and polarity from the netlist trace
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("chain %0d: no length given", c);
        $fatal(1);
      end
      length[c] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", c), value));
      invert[c] = value != 0;
      if (length[c] < 1 || length[c] > LONGEST) begin
        $display("chain %0d: length %0d is out of range", c, length[c]);
        $fatal(1);
      end
      if (length[c] > cycles) cycles = length[c];
    end
    void'($value$plusargs("seed=%d", seed));
    cycles += 128;
    void'($urandom(seed));

    // Both clocks at the shift rate, in phase. The pattern bit is set up
    // before each rising edge and the output is read after it.
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        stimulus[c][k] = 1'($urandom);
        scan_in[c] = stimulus[c][k];
      end
      #10;
      clk_core = 1'b1;
      clk_band = 1'b1;
      #20;
      clk_core = 1'b0;
      clk_band = 1'b0;
      #10;
      for (int c = 0; c < CHAINS; c++) observed[c][k] = scan_out[c];
    end

    // Output after edge n carries the bit set up before edge n - length + 1
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      unknown = 0;
      for (int n = length[c]; n <= cycles; n++) begin
        output_bit = observed[c][n - 1];
        if ($isunknown(output_bit)) unknown++;
        else if (output_bit !== (stimulus[c][n - length[c]] ^ invert[c])) mismatches++;
      end
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown", c, length[c],
               cycles - length[c] + 1, mismatches, unknown);
      if (mismatches || unknown) failed++;
    end

    if (failed) $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
