// Reset synchronizer with a look-ahead output and a bypass for scan test.
`default_nettype none

module tsm_reset_sync (
  input  wire clk,
  input  wire reset_raw_n,
  input  wire test_mode,
  output wire reset_n,
  output wire reset_ahead_n   // high when the next two edges leave the domain out of reset
);

  // SYNCHRONIZER
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= reset_raw_n;
    stage_2 <= stage_1;
  end

  // DELAY FOR THE LOOK-AHEAD
  // The reset reaches the domain two edges after the synchronizer, so stage_2 and stage_3
  // tell two edges ahead whether a reset begins. The first stage feeds only the second.
  logic stage_3;
  logic stage_4;
  logic ahead;

  always_ff @(posedge clk) begin
    stage_3 <= stage_2;
    stage_4 <= stage_3;
  end

  assign ahead = stage_2 && stage_3;

  // Kit cells so that synthesis keeps each bypass as one mux
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage_4),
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
