// Gap request arbiter of one write channel: eight tracks share two estimators.
`default_nettype none

module tsm_gap_arb (
  input  wire         clk,
  input  wire         reset_n,

  // Tracks
  input  wire [7:0]   request,
  input  wire [127:0] elapsed,
  input  wire [127:0] frequency,
  output logic [7:0]  grant,

  // Estimators
  output logic [1:0]  est_start,
  output logic [5:0]  est_track,
  output logic [31:0] est_elapsed,
  output logic [31:0] est_frequency,
  input  wire  [1:0]  est_done,
  input  wire  [5:0]  est_done_track,
  input  wire  [31:0] est_bytes,

  // Results
  output logic [7:0]   gap_valid,
  output logic [127:0] gap_bytes
);

  // The arbiter holds no state; the estimators register their inputs
  logic clock_unused;
  assign clock_unused = clk && reset_n;

  // SELECTION

  // Estimator 0 serves the even tracks and estimator 1 the odd ones, lowest track first.
  // Requests come at most once per resync, so all eight are served within 4 cycles.
  logic [3:0] even_request;
  logic [3:0] odd_request;
  logic [3:0] even_grant;
  logic [3:0] odd_grant;

  for (genvar i = 0; i < 4; i++) begin : g_split
    assign even_request[i] = request[2*i];
    assign odd_request[i] = request[2*i + 1];
    assign grant[2*i] = even_grant[i];
    assign grant[2*i + 1] = odd_grant[i];
  end

  assign even_grant = even_request & (~even_request + 4'd1);
  assign odd_grant = odd_request & (~odd_request + 4'd1);

  assign est_start[0] = even_request != '0;
  assign est_start[1] = odd_request != '0;

  // OPERAND MUX

  always_comb begin
    est_track = '0;
    est_elapsed = '0;
    est_frequency = '0;
    for (int i = 0; i < 4; i++) begin
      if (even_grant[i]) begin
        est_track[2:0] = est_track[2:0] | 3'(2*i);
        est_elapsed[15:0] = est_elapsed[15:0] | elapsed[32*i +: 16];
        est_frequency[15:0] = est_frequency[15:0] | frequency[32*i +: 16];
      end
      if (odd_grant[i]) begin
        est_track[5:3] = est_track[5:3] | 3'(2*i + 1);
        est_elapsed[31:16] = est_elapsed[31:16] | elapsed[32*i + 16 +: 16];
        est_frequency[31:16] = est_frequency[31:16] | frequency[32*i + 16 +: 16];
      end
    end
  end

  // RESULT ROUTING

  for (genvar t = 0; t < 8; t++) begin : g_result
    logic from_first;
    logic from_second;

    assign from_first = est_done[0] && est_done_track[2:0] == 3'(t);
    assign from_second = est_done[1] && est_done_track[5:3] == 3'(t);
    assign gap_valid[t] = from_first || from_second;
    assign gap_bytes[16*t +: 16] = from_first ? est_bytes[15:0] : est_bytes[31:16];
  end

endmodule

`default_nettype wire
