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
  logic [255:0] gap_elapsed;
  logic [255:0] gap_frequency;
  logic [15:0]  gap_grant;
  logic [15:0]  gap_valid;
  logic [255:0] gap_bytes;

  logic [15:0]  lead;
  logic [15:0]  lagged;
  logic [15:0]  led_out;
  logic [31:0]  past;

  logic [15:0]  write_request;
  logic [15:0]  write_half;
  logic [111:0] write_row;
  logic [511:0] write_data;
  logic [63:0]  write_mask;
  logic [15:0]  write_grant;

  logic [63:0]  erasure;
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

  for (genvar t = 0; t < 16; t++) begin : g_track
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
      .gap_elapsed      (gap_elapsed[16*t +: 16]),
      .gap_frequency    (gap_frequency[16*t +: 16]),
      .gap_grant        (gap_grant[t]),
      .gap_valid        (gap_valid[t]),
      .gap_bytes        (gap_bytes[16*t +: 16]),
      .window_on        (window_on),
      .bound_upper      (bound_upper),
      .bound_lower      (bound_lower),
      .stall            (stall),
      .lead_out_pulse   (lead_out_pulse),
      .frozen           (frozen),
      .lead             (lead[t]),
      .lagged           (lagged[t]),
      .led_out          (led_out[t]),
      .past             (past[2*t +: 2]),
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
      .erasure          (erasure[4*t +: 4]),
      .event_table_full (event_table_full[t]),
      .event_dropped    (event_dropped[t]),
      .event_lag_out    (event_lag_out[t]),
      .event_lead_out   (event_lead_out[t])
    );
  end

  // GAP ESTIMATORS

  logic [3:0]  est_start;
  logic [11:0] est_track;
  logic [63:0] est_elapsed;
  logic [63:0] est_frequency;
  logic [3:0]  est_done;
  logic [11:0] est_done_track;
  logic [63:0] est_bytes;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    tsm_gap_arb u_gap_arb (
      .clk            (clk),
      .reset_n        (core_reset_n),
      .request        (gap_request[8*c +: 8]),
      .elapsed        (gap_elapsed[128*c +: 128]),
      .frequency      (gap_frequency[128*c +: 128]),
      .grant          (gap_grant[8*c +: 8]),
      .est_start      (est_start[2*c +: 2]),
      .est_track      (est_track[6*c +: 6]),
      .est_elapsed    (est_elapsed[32*c +: 32]),
      .est_frequency  (est_frequency[32*c +: 32]),
      .est_done       (est_done[2*c +: 2]),
      .est_done_track (est_done_track[6*c +: 6]),
      .est_bytes      (est_bytes[32*c +: 32]),
      .gap_valid      (gap_valid[8*c +: 8]),
      .gap_bytes      (gap_bytes[128*c +: 128])
    );
  end

  for (genvar e = 0; e < 4; e++) begin : g_estimator
    tsm_gap_est u_gap_est (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .start       (est_start[e]),
      .start_track (est_track[3*e +: 3]),
      .elapsed     (est_elapsed[16*e +: 16]),
      .frequency   (est_frequency[16*e +: 16]),
      .done        (est_done[e]),
      .done_track  (est_done_track[3*e +: 3]),
      .bytes       (est_bytes[16*e +: 16])
    );
  end

  // DESKEW

  tsm_deskew u_deskew (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .ds_sync        (ds_sync),
    .window         (window),
    .lead           (lead),
    .lagged         (lagged),
    .past           (past),
    .drain_done     (drain_done),
    .drain_half     (drain_half),
    .window_on      (window_on),
    .bound_upper    (bound_upper),
    .bound_lower    (bound_lower),
    .stall          (stall),
    .lead_out_pulse (lead_out_pulse),
    .frozen         (frozen),
    .complete_valid (complete_valid),
    .complete_half  (complete_half)
  );

  // FRAGMENT BUFFER

  logic [255:0] capture_data;

  for (genvar m = 0; m < 8; m++) begin : g_slice
    tsm_buf_slice #(
      .MACRO (m)
    ) u_slice (
      .clk           (clk),
      .reset_n       (core_reset_n),
      .stall         (stall),
      .write_request (write_request[2*m +: 2]),
      .write_half    (write_half[2*m +: 2]),
      .write_row     (write_row[14*m +: 14]),
      .write_data    (write_data[64*m +: 64]),
      .write_mask    (write_mask[8*m +: 8]),
      .write_grant   (write_grant[2*m +: 2]),
      .read_valid    (read_valid),
      .read_track    (read_track),
      .read_half     (read_half),
      .read_row      (read_row),
      .read_data     (capture_data[32*m +: 32])
    );
  end

  // MERGE

  logic [3:0] erasure_channel0;
  logic [3:0] erasure_channel1;

  always_comb begin
    erasure_channel0 = 4'b0000;
    erasure_channel1 = 4'b0000;
    for (int t = 0; t < 8; t++) begin
      erasure_channel0 = erasure_channel0 | erasure[4*t +: 4];
      erasure_channel1 = erasure_channel1 | erasure[4*(t + 8) +: 4];
    end
  end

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
    .read_data        (capture_data),
    .erasure_channel0 (erasure_channel0),
    .erasure_channel1 (erasure_channel1),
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
