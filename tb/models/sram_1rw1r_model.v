// ==============================================================================
// sram_1rw1r_model.v    Quiet behavioural model of the kit's 1rw1r SRAMs
// ==============================================================================

// Same timing as the kit's model: inputs taken at the rising edge, writes and
// reads at the falling edge, read data 3 ns later and unknown from 1 ns after
// the next rising edge. The kit's model prints every access, which floods the
// bench's log, so this one prints nothing.
module sram_1rw1r_model #(
  parameter ADDRESS_BITS = 9
) (
  input                         clk0,
  input                         csb0,
  input                         web0,
  input      [3:0]              wmask0,
  input      [ADDRESS_BITS-1:0] addr0,
  input      [31:0]             din0,
  output reg [31:0]             dout0,
  input                         clk1,
  input                         csb1,
  input      [ADDRESS_BITS-1:0] addr1,
  output reg [31:0]             dout1
);

  reg [31:0] mem [0:(1<<ADDRESS_BITS)-1];

  // Port 0 input registers
  reg                    csb0_reg;
  reg                    web0_reg;
  reg [3:0]              wmask0_reg;
  reg [ADDRESS_BITS-1:0] addr0_reg;
  reg [31:0]             din0_reg;

  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #1 dout0   = 32'bx;
  end

  // Port 1 input registers
  reg                    csb1_reg;
  reg [ADDRESS_BITS-1:0] addr1_reg;

  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #1 dout1  = 32'bx;
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0]   = din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8]  = din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] = din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] = din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #3 mem[addr0_reg];
    end
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #3 mem[addr1_reg];
    end
  end

endmodule
