// Three-flop reset synchronizer with a look-ahead output and a bypass for scan test.
`default_nettype none

module tsm_reset_sync (
  input  wire clk,
  input  wire reset_raw_n,
  input  wire test_mode,
  output wire reset_n,
  output wire reset_ahead_n   // high when the next two edges leave the domain out of reset
);

  logic stage_1;
  logic stage_2;
  logic stage_3;
  logic ahead;

  always_ff @(posedge clk) begin
    stage_1 <= reset_raw_n;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  assign ahead = stage_1 && stage_2;

  // Kit cells so that synthesis keeps each bypass as one mux
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage_3),
    .A1 (reset_raw_n),
    .S  (test_mode),
    .X  (reset_n)
  );

  sky130_fd_sc_hd__mux2_1 u_bypass_ahead (
    .A0 (ahead),
    .A1 (reset_raw_n),
    .S  (test_mode),
    .X  (reset_ahead_n)
  );

endmodule

`default_nettype wire
