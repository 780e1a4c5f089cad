// ==============================================================================
// bmc_fourstate_tb.sv    Four-state check of the control outputs after reset
// ==============================================================================

`timescale 1ns/1ps

module bmc_fourstate_tb;

  logic        clk_core = 1'b0;
  logic        clk_band = 1'b0;
  logic        rst_core_n;
  logic        rst_band_n;
  logic        band_mark = 1'b0;
  logic [23:0] band_sample = 24'd0;
  logic        band_valid = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [31:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [47:0] coef_data;
  logic        coef_valid;
  logic        coef_epoch;
  logic [7:0]  scan_out;

  always #6.6665 clk_core = ~clk_core;
  always #5.0    clk_band = ~clk_band;

  bmc dut (
    .clk_band       (clk_band),
    .rst_band_n     (rst_band_n),
    .band_mark      (band_mark),
    .band0_sample   (band_sample),
    .band1_sample   (band_sample),
    .band2_sample   (band_sample),
    .band3_sample   (band_sample),
    .band0_valid    (band_valid),
    .band1_valid    (band_valid),
    .band2_valid    (band_valid),
    .band3_valid    (band_valid),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_epoch     (coef_epoch),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Control outputs must be known from the first edge after reset. Once the
  // chains are stitched, scan_out shows the last flop of its chain, which need
  // not be reset, so it is left out.
  logic checking = 1'b0;
  int   errors   = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      if (^{ring_in_ready, ring_out_valid, coef_valid, coef_epoch} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("unknown control output at %0.3f ns: ring_in_ready=%b ring_out_valid=%b coef_valid=%b coef_epoch=%b",
                   $realtime, ring_in_ready, ring_out_valid, coef_valid, coef_epoch);
        end
      end
    end
  end

  // Band traffic with a mark every eighth sample
  int sample_index = 0;

  always @(posedge clk_band) begin
    band_valid   <= rst_band_n;
    band_mark    <= rst_band_n && (sample_index % 8 == 0);
    band_sample  <= 24'(sample_index * 24'h010203);
    sample_index <= rst_band_n ? sample_index + 1 : 0;
  end

  initial begin
    // A bad start for the check itself: no reset at all
    if (!$test$plusargs("skip_reset")) begin
      #1;
      rst_band_n = 1'b0;
      rst_core_n = 1'b0;
    end else begin
      rst_band_n = 1'bx;
      rst_core_n = 1'bx;
    end
    @(posedge clk_core);
    checking = 1'b1;
    #60;
    rst_band_n = 1'b1;
    rst_core_n = 1'b1;

    // Initialization, then a read of the ID register
    repeat (700) @(posedge clk_core);
    ring_in_data  <= {1'b1, 4'd5, 4'd1, 3'd0, 2'd0, 6'd9, 12'h000};
    ring_in_valid <= 1'b1;
    do @(posedge clk_core); while (!ring_in_ready);
    ring_in_valid <= 1'b0;

    repeat (6000) @(posedge clk_core);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
