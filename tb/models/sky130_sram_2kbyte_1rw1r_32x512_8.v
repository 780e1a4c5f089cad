// ==============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v    Bench model of the 512x32 kit SRAM
// ==============================================================================

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(.ADDRESS_BITS(9)) u_model (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // ============================================================================
  // Snapshot half interlock
  // ============================================================================

  // Only the snapshot buffers run their two ports on different clocks. A
  // capture writes a half (address bit 8) on port 0 from word 0 to word 255,
  // and port 1 must not read that half from the first of those writes until
  // the last, also when a band reset cuts the capture short. Accesses are
  // placed at the falling edge, where the model reaches the array.
  realtime   rise0;
  realtime   rise1;
  realtime   period0;
  realtime   period1;
  reg        two_clocks;
  reg        write_taken;
  reg  [8:0] write_address;
  reg        read_taken;
  reg  [8:0] read_address;
  reg  [1:0] writing;
  reg  [1:0] read_since_write;
  realtime   last_read [0:1];
  realtime   margin;
  realtime   closest;
  reg        show_margins;

  initial begin
    rise0            = 0;
    rise1            = 0;
    period0          = 0;
    period1          = 0;
    two_clocks       = 1'b0;
    write_taken      = 1'b0;
    read_taken       = 1'b0;
    writing          = 2'b00;
    read_since_write = 2'b00;
    closest          = 1.0e9;
    show_margins     = $test$plusargs("snapshot_margins");
  end

  always @(posedge clk0) begin
    period0       = $realtime - rise0;
    rise0         = $realtime;
    write_taken   = !csb0 && !web0;
    write_address = addr0;
  end

  always @(posedge clk1) begin
    period1      = $realtime - rise1;
    rise1        = $realtime;
    read_taken   = !csb1;
    read_address = addr1;
  end

  // The last read of a half before a capture starts in it, and how close
  // it came, printed with +snapshot_margins at every new closest approach
  always @(negedge clk0) begin
    if (two_clocks && write_taken) begin
      if (write_address[7:0] == 8'd0) begin
        if (read_since_write[write_address[8]]) begin
          margin = $realtime - last_read[write_address[8]];
          if (margin < closest) begin
            closest = margin;
            if (show_margins)
              $display("snapshot margin %m half %0d: capture starts %0.3f ns %s, at %0.3f ns", write_address[8],
                       margin, $sformatf("(%0.2f port-0 cycles, %0.2f port-1 cycles) after the last read",
                                         margin / period0, margin / period1), $realtime);
          end
        end
        read_since_write[write_address[8]] = 1'b0;
        writing[write_address[8]]          = 1'b1;
      end
      if (write_address[7:0] == 8'd255)
        writing[write_address[8]] = 1'b0;
    end
  end

  always @(negedge clk1) begin
    if (rise0 != rise1)
      two_clocks = 1'b1;
    if (two_clocks && read_taken) begin
      if (writing[read_address[8]])
        $error("snapshot half %0d read on port 1 at %0.3f ns while port 0 captures into it", read_address[8],
               $realtime);
      last_read[read_address[8]]        = $realtime;
      read_since_write[read_address[8]] = 1'b1;
    end
  end

endmodule
