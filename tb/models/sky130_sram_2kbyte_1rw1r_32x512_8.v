// Behavioural model of the kit's 512x32 1RW+1R SRAM macro.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  localparam real HOLD_NS = 1.0;
  localparam real DELAY_NS = 3.0;

  reg [31:0] memory [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  // PORT 0
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(HOLD_NS) 32'bx;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        memory[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        memory[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        memory[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        memory[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY_NS) memory[addr0_reg];
  end

  // PORT 1
  // Read data is unknown from just after the rising edge until after the falling edge, so a
  // capture register clocked on the rising edge sees only what the falling edge delivered.
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(HOLD_NS) 32'bx;
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #(DELAY_NS) memory[addr1_reg];
  end

  // COLLISION
  // A port 1 read of the word that port 0 writes in the same cycle has no defined result on
  // the macro, so the model fails the run where the kit's model only warns. The pins carry no
  // defined values before a reset, so the check starts after 16 idle cycles of port 1, which
  // follow every reset.
  integer read_idle;
  reg     checking;

  initial begin
    read_idle = 0;
    checking = 1'b0;
  end

  always @(posedge clk1) begin
    read_idle <= csb1 ? read_idle + 1 : 0;
    if (read_idle >= 16)
      checking <= 1'b1;
  end

  always @(negedge clk1) begin
    if (checking && !csb0_reg && !web0_reg && !csb1_reg && addr0_reg == addr1_reg)
      $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr0_reg);
  end

endmodule
