// Koror-TSM track stitcher: sixteen track front ends, the fragment buffer and the merge.
`default_nettype none

module koror_tsm #(
  parameter int FRAG_ENTRIES = 2   // 2 to 6; set from the first synthesis count
) (
  // Read channels
  input  wire [127:0] ch_byte,
  input  wire [15:0]  ch_byte_valid,
  input  wire [15:0]  ch_resync,
  input  wire [15:0]  ch_dropout,
  input  wire [511:0] ch_state,
  output wire [511:0] ch_restore_state,
  output wire [15:0]  ch_restore_valid,

  // Merged stream
  output wire [31:0]  m_data,
  output wire [3:0]   m_erasure,
  output wire         m_valid,
  input  wire         m_ready,

  // Formatter sync
  input  wire         ds_sync,

  // AXI4-Lite
  input  wire [7:0]   s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [7:0]   s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire         irq,

  // Clocks, resets and test
  input  wire         clk,
  input  wire         s_axi_aclk,
  input  wire         rst_n,
  input  wire         s_axi_aresetn,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // RESETS

  logic core_reset_n;
  logic core_reset_ahead_n;
  logic axi_reset_n;

  tsm_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_raw_n   (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n),
    .reset_ahead_n (core_reset_ahead_n)
  );

  tsm_reset_sync u_axi_reset_sync (
    .clk           (s_axi_aclk),
    .reset_raw_n   (s_axi_aresetn),
    .test_mode     (test_mode),
    .reset_n       (axi_reset_n),
    .reset_ahead_n ()
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'h0000;

  // TRACK BUSES

  logic [127:0] lane_byte;
  logic [15:0]  lane_valid;
  logic [15:0]  lane_resync;
  logic [15:0]  lane_dropout;
  logic [15:0]  frequency_serial;

  logic [15:0]  gap_request;
  logic [15:0]  gap_grant;

  logic [15:0]  lagged;
  logic [15:0]  led_out;

  logic [15:0]  write_request;
  logic [15:0]  write_half;
  logic [111:0] write_row;
  logic [511:0] write_data;
  logic [63:0]  write_mask;
  logic [15:0]  write_grant;

  logic [15:0]  event_table_full;
  logic [15:0]  event_dropped;
  logic [15:0]  event_lag_out;
  logic [15:0]  event_lead_out;

  // DESKEW AND READ-POSITION BUSES

  logic       window_on;
  logic [9:0] bound_upper;
  logic [9:0] bound_lower;
  logic       stall;
  logic       lead_out_pulse;
  logic [1:0] frozen;
  logic       oldest_half;
  logic       complete_valid;
  logic       complete_half;
  logic       drain_done;
  logic       drain_half;

  logic       read_valid;
  logic [3:0] read_track;
  logic       read_half;
  logic [6:0] read_row;

  logic [5:0] window;
  logic [3:0] rotation;
  logic [7:0] sets_drained;

  // TRACKS

  // Region r holds macros 4r to 4r+3 and their tracks 4r to 4r+3 and 4r+8 to 4r+11. Its
  // chains pass the front ends in the order of their place p = {t[3], t[1:0]} in the region.
  // The request bus has one half for the even tracks and one for the odd tracks, each chained
  // through the front ends of its parity, and estimator 2r + t[0] serves track t.
  function automatic int region_track(int region, int place);
    return 8 * (place / 4) + 4 * region + place % 4;
  endfunction

  logic       est_done       [4];
  logic [1:0] est_done_track [4];
  logic [9:0] est_bytes      [4];

  for (genvar t = 0; t < 16; t++) begin : g_track
    localparam int REGION = (t / 4) % 2;
    localparam int PLACE = 4 * (t / 8) + t % 4;
    localparam int BEFORE = region_track(REGION, PLACE - 1);
    localparam int TWO_BEFORE = region_track(REGION, PLACE - 2);

    logic [31:0] operand_in;
    logic [31:0] operand_out;
    logic        lead_any_in;
    logic        lead_any_out;
    logic        passed_all_in;
    logic        passed_all_out;
    logic [3:0]  erasure_in;
    logic [3:0]  erasure_out;

    if (PLACE < 2) begin : g_first_operand
      assign operand_in = 32'h0000_0000;
    end else begin : g_next_operand
      assign operand_in = g_track[TWO_BEFORE].operand_out;
    end

    if (PLACE == 0) begin : g_first
      assign lead_any_in = 1'b0;
      assign passed_all_in = 1'b1;
      assign erasure_in = 4'b0000;
    end else begin : g_next
      assign lead_any_in = g_track[BEFORE].lead_any_out;
      assign passed_all_in = g_track[BEFORE].passed_all_out;
      assign erasure_in = g_track[BEFORE].erasure_out;
    end

    tsm_state_store u_state_store (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .scan_en          (scan_en),
      .ch_byte          (ch_byte[8*t +: 8]),
      .ch_byte_valid    (ch_byte_valid[t]),
      .ch_resync        (ch_resync[t]),
      .ch_dropout       (ch_dropout[t]),
      .ch_state         (ch_state[32*t +: 32]),
      .ch_restore_state (ch_restore_state[32*t +: 32]),
      .ch_restore_valid (ch_restore_valid[t]),
      .lane_byte        (lane_byte[8*t +: 8]),
      .lane_valid       (lane_valid[t]),
      .lane_resync      (lane_resync[t]),
      .lane_dropout     (lane_dropout[t]),
      .frequency_serial (frequency_serial[t])
    );

    tsm_track_fe #(
      .TRACK        (t),
      .FRAG_ENTRIES (FRAG_ENTRIES)
    ) u_fe (
      .clk              (clk),
      .reset_n          (core_reset_n),
      .scan_en          (scan_en),
      .lane_byte        (lane_byte[8*t +: 8]),
      .lane_valid       (lane_valid[t]),
      .lane_resync      (lane_resync[t]),
      .lane_dropout     (lane_dropout[t]),
      .frequency_serial (frequency_serial[t]),
      .gap_request      (gap_request[t]),
      .gap_grant        (gap_grant[t]),
      .operand_in       (operand_in),
      .operand_out      (operand_out),
      .result_valid     (est_done[2*REGION + t % 2]),
      .result_track     (est_done_track[2*REGION + t % 2]),
      .result_bytes     (est_bytes[2*REGION + t % 2]),
      .window_on        (window_on),
      .bound_upper      (bound_upper),
      .bound_lower      (bound_lower),
      .lead_out_pulse   (lead_out_pulse),
      .frozen           (frozen),
      .oldest_half      (oldest_half),
      .lead_any_in      (lead_any_in),
      .lead_any_out     (lead_any_out),
      .passed_all_in    (passed_all_in),
      .passed_all_out   (passed_all_out),
      .lagged           (lagged[t]),
      .led_out          (led_out[t]),
      .write_request    (write_request[t]),
      .write_half       (write_half[t]),
      .write_row        (write_row[7*t +: 7]),
      .write_data       (write_data[32*t +: 32]),
      .write_mask       (write_mask[4*t +: 4]),
      .write_grant      (write_grant[t]),
      .read_valid       (read_valid),
      .read_track       (read_track),
      .read_half        (read_half),
      .read_row         (read_row),
      .erasure_in       (erasure_in),
      .erasure_out      (erasure_out),
      .event_table_full (event_table_full[t]),
      .event_dropped    (event_dropped[t]),
      .event_lag_out    (event_lag_out[t]),
      .event_lead_out   (event_lead_out[t])
    );
  end

  // REGIONS

  logic [1:0] lead_any;
  logic [1:0] passed_all;
  logic [3:0] erasure_region [2];

  for (genvar r = 0; r < 2; r++) begin : g_region
    localparam int LAST = region_track(r, 7);

    logic [1:0] est_start;
    logic [3:0] est_track;

    assign lead_any[r] = g_track[LAST].lead_any_out;
    assign passed_all[r] = g_track[LAST].passed_all_out;
    assign erasure_region[r] = g_track[LAST].erasure_out;

    tsm_gap_arb u_gap_arb (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .request   ({gap_request[4*r + 11 -: 4], gap_request[4*r + 3 -: 4]}),
      .grant     ({gap_grant[4*r + 11 -: 4], gap_grant[4*r + 3 -: 4]}),
      .est_start (est_start),
      .est_track (est_track)
    );

    for (genvar e = 0; e < 2; e++) begin : g_estimator
      localparam int END = region_track(r, 6 + e);

      tsm_gap_est u_gap_est (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .start       (est_start[e]),
        .start_track (est_track[2*e +: 2]),
        .elapsed     (g_track[END].operand_out[31:16]),
        .frequency   (g_track[END].operand_out[15:0]),
        .done        (est_done[2*r + e]),
        .done_track  (est_done_track[2*r + e]),
        .bytes       (est_bytes[2*r + e])
      );
    end
  end

  // DESKEW

  tsm_deskew u_deskew (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .ds_sync        (ds_sync),
    .window         (window),
    .lead_any       (lead_any),
    .passed_all     (passed_all),
    .drain_done     (drain_done),
    .drain_half     (drain_half),
    .window_on      (window_on),
    .bound_upper    (bound_upper),
    .bound_lower    (bound_lower),
    .stall          (stall),
    .lead_out_pulse (lead_out_pulse),
    .frozen         (frozen),
    .oldest_half    (oldest_half),
    .complete_valid (complete_valid),
    .complete_half  (complete_half)
  );

  // FRAGMENT BUFFER

  // Slice m holds tracks m and m + 8. Each read chain crosses C2 once, from west to east,
  // ending at the merge at C2's east end: the south chain runs from slice 1 to slice 0 in C0,
  // up the west column to slice 2, then to slice 3; the north chain from slice 7 to slice 6
  // in C4, down the west column to slice 4, then to slice 5. The chains OR the words, so
  // their order is not seen in the stream (run record 13).
  for (genvar m = 0; m < 8; m++) begin : g_slice
    localparam int PREVIOUS = (m == 0) ? 1 : (m == 2) ? 0 : (m == 3) ? 2 :
                              (m == 4) ? 6 : (m == 5) ? 4 : (m == 6) ? 7 : -1;
    logic [31:0] read_word_in;
    logic        read_valid_in;
    logic [31:0] read_word_out;
    logic        read_valid_out;

    if (PREVIOUS < 0) begin : g_first
      assign read_word_in = 32'h0000_0000;
      assign read_valid_in = 1'b0;
    end else begin : g_link
      assign read_word_in = g_slice[PREVIOUS].read_word_out;
      assign read_valid_in = g_slice[PREVIOUS].read_valid_out;
    end

    tsm_buf_slice #(
      .MACRO (m)
    ) u_slice (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .stall          (stall),
      .write_request  ({write_request[m + 8], write_request[m]}),
      .write_half     ({write_half[m + 8], write_half[m]}),
      .write_row      ({write_row[7*(m + 8) +: 7], write_row[7*m +: 7]}),
      .write_data     ({write_data[32*(m + 8) +: 32], write_data[32*m +: 32]}),
      .write_mask     ({write_mask[4*(m + 8) +: 4], write_mask[4*m +: 4]}),
      .write_grant    ({write_grant[m + 8], write_grant[m]}),
      .read_valid     (read_valid),
      .read_track     (read_track),
      .read_half      (read_half),
      .read_row       (read_row),
      .read_word_in   (read_word_in),
      .read_valid_in  (read_valid_in),
      .read_word_out  (read_word_out),
      .read_valid_out (read_valid_out)
    );
  end

  // MERGE

  tsm_merge u_merge (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .rotation         (rotation),
    .complete_valid   (complete_valid),
    .complete_half    (complete_half),
    .drain_done       (drain_done),
    .drain_half       (drain_half),
    .read_valid       (read_valid),
    .read_track       (read_track),
    .read_half        (read_half),
    .read_row         (read_row),
    .read_word_south  (g_slice[3].read_word_out),
    .read_valid_south (g_slice[3].read_valid_out),
    .read_word_north  (g_slice[5].read_word_out),
    .read_valid_north (g_slice[5].read_valid_out),
    .erasure_region0  (erasure_region[0]),
    .erasure_region1  (erasure_region[1]),
    .m_data           (m_data),
    .m_erasure        (m_erasure),
    .m_valid          (m_valid),
    .m_ready          (m_ready),
    .sets_drained     (sets_drained)
  );

  // REGISTERS

  tsm_axil_regs u_axil_regs (
    .s_axi_aclk       (s_axi_aclk),
    .axi_reset_n      (axi_reset_n),
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .core_reset_ahead_n (core_reset_ahead_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .window           (window),
    .rotation         (rotation),
    .dropout_event    (lane_dropout),
    .event_table_full (event_table_full != 16'h0000),
    .event_dropped    (event_dropped != 16'h0000),
    .event_lag_out    (event_lag_out != 16'h0000),
    .event_lead_out   (event_lead_out != 16'h0000),
    .event_drain_done (drain_done),
    .frozen           (frozen),
    .window_on        (window_on),
    .sets_drained     (sets_drained),
    .lagged           (lagged),
    .led_out          (led_out),
    .scan_en          (scan_en)
  );

endmodule

`default_nettype wire
