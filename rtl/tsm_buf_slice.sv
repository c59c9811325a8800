// Buffer slice of tracks m and m + 8: write arbiter, SRAM macro, read capture and read chain.
`default_nettype none

module tsm_buf_slice #(
  parameter int MACRO = 0
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        stall,
  input  wire [1:0]  write_request,
  input  wire [1:0]  write_half,
  input  wire [13:0] write_row,
  input  wire [63:0] write_data,
  input  wire [7:0]  write_mask,
  output wire [1:0]  write_grant,
  input  wire        read_valid,
  input  wire [3:0]  read_track,
  input  wire        read_half,
  input  wire [6:0]  read_row,
  input  wire [31:0] read_word_in,
  input  wire        read_valid_in,
  output wire [31:0] read_word_out,
  output wire        read_valid_out
);

  // WRITE ARBITER

  // Index 0 is track m and index 1 is track m + 8
  logic second_first;   // track m + 8 wins when both request
  logic second_chosen;

  assign second_chosen = write_request[1] && (!write_request[0] || second_first);

  assign write_grant[0] = write_request[0] && !second_chosen && !stall;
  assign write_grant[1] = second_chosen && !stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_first <= 1'b0;
    end else if (write_grant != 2'b00) begin
      second_first <= write_grant[0];
    end
  end

  // PORT 0 INPUT REGISTERS

  // The word registers follow the requests alone, so the late stall only reaches the enable flop.
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_word;
  logic [3:0]  write_word_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_grant != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address <= '0;
      write_word <= '0;
      write_word_mask <= '0;
    end else if (write_request != 2'b00) begin
      if (second_chosen) begin
        write_address <= {1'b1, write_half[1], write_row[13:7]};
        write_word <= write_data[63:32];
        write_word_mask <= write_mask[7:4];
      end else begin
        write_address <= {1'b0, write_half[0], write_row[6:0]};
        write_word <= write_data[31:0];
        write_word_mask <= write_mask[3:0];
      end
    end
  end

  // READ ADDRESS REGISTER

  logic       read_hit;
  logic       read_enable;
  logic [8:0] read_address;
  logic       capture_enable;

  assign read_hit = read_valid && (read_track[2:0] == 3'(MACRO));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      read_enable <= read_hit;
      capture_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_address <= '0;
    end else if (read_hit) begin
      read_address <= {read_track[3], read_half, read_row};
    end
  end

  // MACRO

  logic [31:0] macro_data;

  tsm_sram u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_mask    (write_word_mask),
    .write_address (write_address),
    .write_data    (write_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data)
  );

  // CAPTURE REGISTER

  // dout1 settles after the falling edge, so this register sits beside the macro pins.
  logic [31:0] capture;
  logic        capture_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture <= '0;
    end else if (capture_enable) begin
      capture <= macro_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_enable;
    end
  end

  // READ CHAIN

  // One slice captures in a cycle, so the chain ORs the word in without a mux
  assign read_word_out = read_word_in | (capture_valid ? capture : 32'h0000_0000);
  assign read_valid_out = read_valid_in || capture_valid;

endmodule

`default_nettype wire
