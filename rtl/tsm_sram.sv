// Wrapper of one 512 x 32 SRAM macro, port 0 writing and port 1 reading.
`default_nettype none

module tsm_sram (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [3:0]  write_mask,
  input  wire [8:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [8:0]  read_address,
  output wire [31:0] read_data
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule

`default_nettype wire
