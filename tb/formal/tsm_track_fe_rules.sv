// One front end under the channel rules, with two properties that mutants of it rest on.
`default_nettype none

module tsm_track_fe_rules (
  input wire        clk,
  input wire        reset_n,
  input wire [7:0]  lane_byte,
  input wire        lane_valid,
  input wire        lane_resync,
  input wire        lane_dropout,
  input wire        frequency_serial,
  input wire        gap_grant,
  input wire [31:0] operand_in,
  input wire        result_valid,
  input wire [1:0]  result_track,
  input wire [9:0]  result_bytes,
  input wire        window_on,
  input wire [9:0]  bound_upper,
  input wire [9:0]  bound_lower,
  input wire        lead_out_pulse,
  input wire [1:0]  frozen,
  input wire        oldest_half,
  input wire        lead_any_in,
  input wire        passed_all_in,
  input wire        write_grant,
  input wire        read_valid,
  input wire [3:0]  read_track,
  input wire        read_half,
  input wire [6:0]  read_row,
  input wire [3:0]  erasure_in
);

  localparam logic [3:0] TRACK = 4'd4;
  localparam int ESTIMATE_CYCLES = 11;   // from the resync at the front end

  logic write_request;

  tsm_track_fe #(.TRACK(TRACK), .FRAG_ENTRIES(2)) u_fe (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (1'b0),
    .lane_byte        (lane_byte),
    .lane_valid       (lane_valid),
    .lane_resync      (lane_resync),
    .lane_dropout     (lane_dropout),
    .frequency_serial (frequency_serial),
    .gap_request      (),
    .gap_grant        (gap_grant),
    .operand_in       (operand_in),
    .operand_out      (),
    .result_valid     (result_valid),
    .result_track     (result_track),
    .result_bytes     (result_bytes),
    .window_on        (window_on),
    .bound_upper      (bound_upper),
    .bound_lower      (bound_lower),
    .lead_out_pulse   (lead_out_pulse),
    .frozen           (frozen),
    .oldest_half      (oldest_half),
    .lead_any_in      (lead_any_in),
    .lead_any_out     (),
    .passed_all_in    (passed_all_in),
    .passed_all_out   (),
    .lagged           (),
    .led_out          (),
    .write_request    (write_request),
    .write_half       (),
    .write_row        (),
    .write_data       (),
    .write_mask       (),
    .write_grant      (write_grant),
    .read_valid       (read_valid),
    .read_track       (read_track),
    .read_half        (read_half),
    .read_row         (read_row),
    .erasure_in       (erasure_in),
    .erasure_out      (),
    .event_table_full (),
    .event_dropped    (),
    .event_lag_out    (),
    .event_lead_out   ()
  );

  // CYCLE COUNTS
  logic [7:0] since_dropout = 8'd255;
  logic [7:0] since_resync = 8'd255;
  logic [7:0] since_byte = 8'd255;
  logic [7:0] estimate_wait = 8'd0;   // cycles since a resync whose estimate has not come, 0 when none
  logic       reset_seen = 1'b0;

  always @(posedge clk) begin
    since_dropout <= lane_dropout ? 8'd1 : since_dropout + 8'(since_dropout != 8'd255);
    since_resync <= lane_resync ? 8'd1 : since_resync + 8'(since_resync != 8'd255);
    since_byte <= lane_valid ? 8'd1 : since_byte + 8'(since_byte != 8'd255);
    if (lane_resync)
      estimate_wait <= 8'd1;
    else if (result_valid && result_track == {TRACK[3], TRACK[1]})
      estimate_wait <= 8'd0;
    else if (estimate_wait != 8'd0)
      estimate_wait <= estimate_wait + 8'd1;
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // CHANNEL RULES AND NEIGHBOURS
  // The estimator answers within ESTIMATE_CYCLES, and the slice grants only a requesting track.
  always @* begin
    assume (!(lane_dropout && lane_resync));
    if (lane_resync)
      assume (since_dropout >= 8'd24);
    if (lane_dropout)
      assume (since_resync >= 8'd24);
    if (lane_valid)
      assume (since_byte >= 8'd6);
    assume (estimate_wait <= 8'(ESTIMATE_CYCLES));
    if (write_grant)
      assume (write_request);
    if (!reset_seen)
      assume (!reset_n);
  end

  // PROPERTIES
  always @* begin
    if (reset_seen && reset_n) begin
      // Each property is proved in a task of its own (track_fe.sby).
`ifdef CHECK_QUEUE
      // No byte waits in the early queue at a dropout once the estimate is applied, so the
      // dropout term of the queue's pop never decides.
      assert (!(u_fe.queue_valid[0] && !u_fe.waiting && !u_fe.settling && lane_dropout));
`endif
`ifdef CHECK_RECORD
      // A granted write that continues an unrecorded fragment finds its bank full, so its
      // record index selects no entry.
      if (write_grant && u_fe.stay_unrecorded)
        assert (u_fe.bank_full);
`endif
    end
  end

endmodule

`default_nettype wire
