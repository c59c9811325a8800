// Gap request arbiter of one region: eight tracks share two estimators.
`default_nettype none

module tsm_gap_arb (
  input  wire        clk,
  input  wire        reset_n,

  // Tracks, by place in the region: tracks 4r to 4r+3, then 4r+8 to 4r+11
  input  wire [7:0]  request,
  output logic [7:0] grant,

  // Estimators
  output logic [1:0] est_start,
  output logic [3:0] est_track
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

  // GRANTED TRACK

  // The granted track drives its operands onto the region's request bus itself
  always_comb begin
    est_track = '0;
    for (int i = 0; i < 4; i++) begin
      if (even_grant[i]) begin
        est_track[1:0] = est_track[1:0] | 2'(i);
      end
      if (odd_grant[i]) begin
        est_track[3:2] = est_track[3:2] | 2'(i);
      end
    end
  end

endmodule

`default_nettype wire
