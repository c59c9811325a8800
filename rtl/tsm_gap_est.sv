// Gap estimator: bytes lost across a dropout from elapsed cycles and saved frequency.
`default_nettype none

module tsm_gap_est (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        start,
  input  wire [1:0]  start_track,
  input  wire [15:0] elapsed,
  input  wire [15:0] frequency,
  output logic        done,
  output logic [1:0]  done_track,
  output logic [9:0]  bytes         // lost bytes modulo 1,024, as the positions are kept
);

  // INPUT STAGE

  logic        input_valid;
  logic [1:0]  input_track;
  logic [15:0] input_elapsed;
  logic [15:0] input_frequency;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_track <= '0;
      input_elapsed <= '0;
      input_frequency <= '0;
    end else begin
      input_valid <= start;
      input_track <= start_track;
      input_elapsed <= elapsed;
      input_frequency <= frequency;
    end
  end

  // PARTIAL PRODUCTS

  // The 16 x 16 product is split by the frequency's nibbles, so that no stage holds more
  // than a 16 x 4 multiply or one sum of four terms.
  logic        product_valid;
  logic [1:0]  product_track;
  logic [19:0] product_0;
  logic [19:0] product_1;
  logic [19:0] product_2;
  logic [19:0] product_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_track <= '0;
      product_0 <= '0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
    end else begin
      product_valid <= input_valid;
      product_track <= input_track;
      product_0 <= input_elapsed * input_frequency[3:0];
      product_1 <= input_elapsed * input_frequency[7:4];
      product_2 <= input_elapsed * input_frequency[11:8];
      product_3 <= input_elapsed * input_frequency[15:12];
    end
  end

  // SUM AND ROUNDING

  logic [31:0] rounded;
  logic [15:0] fraction_unused;
  logic [5:0]  high_unused;

  assign rounded = {12'h000, product_0} + {8'h00, product_1, 4'h0} + {4'h0, product_2, 8'h00}
                   + {product_3, 12'h000} + 32'h0000_8000;
  assign fraction_unused = rounded[15:0];
  assign high_unused = rounded[31:26];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
      done_track <= '0;
      bytes <= '0;
    end else begin
      done <= product_valid;
      done_track <= product_track;
      bytes <= rounded[25:16];
    end
  end

endmodule

`default_nettype wire
