// ==============================================================================
// bmc_sram.sv    Dual-port SRAM macro with registered read data
// ==============================================================================

module bmc_sram #(
  parameter int WORDS      = 512,
  parameter bit READ_PORT0 = 1'b0,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    scan_en,

  // Port 0, read and write
  input  logic                    clk0,
  input  logic                    rst0_n,
  input  logic                    enable0,
  input  logic                    write0,
  input  logic [ADDRESS_BITS-1:0] address0,
  input  logic [31:0]             write_data0,
  output logic [31:0]             read_data0,

  // Port 1, read only
  input  logic                    clk1,
  input  logic                    rst1_n,
  input  logic                    enable1,
  input  logic [ADDRESS_BITS-1:0] address1,
  output logic [31:0]             read_data1
);

  logic [31:0] macro_data0;
  logic [31:0] macro_data1;

  // Kit macro
  if (WORDS == 512) begin : g_2kbyte
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk0),
      .csb0   (~enable0),
      .web0   (~write0),
      .wmask0 (4'b1111),
      .addr0  (address0),
      .din0   (write_data0),
      .dout0  (macro_data0),
      .clk1   (clk1),
      .csb1   (~enable1),
      .addr1  (address1),
      .dout1  (macro_data1)
    );
  end else begin : g_1kbyte
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk0),
      .csb0   (~enable0),
      .web0   (~write0),
      .wmask0 (4'b1111),
      .addr0  (address0),
      .din0   (write_data0),
      .dout0  (macro_data0),
      .clk1   (clk1),
      .csb1   (~enable1),
      .addr1  (address1),
      .dout1  (macro_data1)
    );
  end

  // Port 1 read register
  // The macro drives read data half a cycle after the edge, so it is taken
  // at the next edge, and only after a read so that idle cycles hold it.
  logic read1_issued;
  logic clk1_read;

  always_ff @(posedge clk1 or negedge rst1_n) begin
    if (!rst1_n) begin
      read1_issued <= 1'b0;
    end else begin
      read1_issued <= enable1;
    end
  end

  bmc_clock_gate u_gate1 (
    .clk       (clk1),
    .enable    (read1_issued),
    .scan_en   (scan_en),
    .clk_gated (clk1_read)
  );

  always_ff @(posedge clk1_read) begin
    read_data1 <= macro_data1;
  end

  // Port 0 read register
  if (READ_PORT0) begin : g_read0
    logic read0_issued;
    logic clk0_read;

    always_ff @(posedge clk0 or negedge rst0_n) begin
      if (!rst0_n) begin
        read0_issued <= 1'b0;
      end else begin
        read0_issued <= enable0 & ~write0;
      end
    end

    bmc_clock_gate u_gate0 (
      .clk       (clk0),
      .enable    (read0_issued),
      .scan_en   (scan_en),
      .clk_gated (clk0_read)
    );

    always_ff @(posedge clk0_read) begin
      read_data0 <= macro_data0;
    end
  end else begin : g_no_read0
    assign read_data0 = 32'd0;
  end

endmodule
