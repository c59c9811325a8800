// Front end of one track: byte placement, packing, window check, fragment table and erasure lookup.
`default_nettype none

module tsm_track_fe #(
  parameter int TRACK = 0,
  parameter int FRAG_ENTRIES = 4
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // Lane from the state store
  input  wire [7:0]  lane_byte,
  input  wire        lane_valid,
  input  wire        lane_resync,
  input  wire        lane_dropout,
  input  wire        frequency_serial,

  // Gap estimate
  output logic        gap_request,
  input  wire         gap_grant,
  input  wire  [31:0] operand_in,       // request bus of the region, elapsed over frequency
  output logic [31:0] operand_out,
  input  wire         result_valid,     // result broadcast of this track's estimator
  input  wire  [1:0]  result_track,
  input  wire  [9:0]  result_bytes,

  // Deskew
  input  wire        window_on,
  input  wire [9:0]  bound_upper,
  input  wire [9:0]  bound_lower,
  input  wire        lead_out_pulse,
  input  wire [1:0]  frozen,
  input  wire        oldest_half,
  input  wire        lead_any_in,
  output logic       lead_any_out,
  input  wire        passed_all_in,
  output logic       passed_all_out,
  output logic       lagged,
  output logic       led_out,

  // Write port
  output logic        write_request,
  output logic        write_half,
  output logic [6:0]  write_row,
  output logic [31:0] write_data,
  output logic [3:0]  write_mask,
  input  wire         write_grant,

  // Read-position bus and erasure return
  input  wire        read_valid,
  input  wire [3:0]  read_track,
  input  wire        read_half,
  input  wire [6:0]  read_row,
  input  wire [3:0]  erasure_in,
  output logic [3:0] erasure_out,

  // Events
  output logic event_table_full,
  output logic event_dropped,
  output logic event_lag_out,
  output logic event_lead_out
);

  localparam int ENTRIES = FRAG_ENTRIES + 1;   // one spare entry per bank
  localparam int COUNT_WIDTH = 3;

  // Estimator results carry the track's place among the region's tracks of its parity
  localparam logic [3:0] TRACK_BITS = 4'(TRACK);
  localparam logic [1:0] GROUP_INDEX = {TRACK_BITS[3], TRACK_BITS[1]};

  // GAP REQUEST BUS

  logic [15:0] gap_elapsed;
  logic [15:0] gap_frequency;
  logic        gap_valid;
  logic [9:0]  gap_bytes;

  assign operand_out = operand_in | (gap_grant ? {gap_elapsed, gap_frequency} : 32'h0000_0000);
  assign gap_valid = result_valid && result_track == GROUP_INDEX;
  assign gap_bytes = result_bytes;

  // DROPOUT TIMER

  logic in_dropout;
  logic waiting;                 // estimate not yet returned
  logic settling;                // estimate applied in the previous cycle
  logic resync_after_dropout;
  logic estimate_arrived;
  logic timer_enable;
  logic timer_clock;

  assign resync_after_dropout = lane_resync && in_dropout;
  assign estimate_arrived = waiting && gap_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_dropout <= 1'b0;
    end else if (lane_dropout) begin
      in_dropout <= 1'b1;
    end else if (lane_resync) begin
      in_dropout <= 1'b0;
    end
  end

  // The timer holds the elapsed count from the resync cycle until the next dropout, and it
  // saturates, also at a dropout inside a dropout
  assign timer_enable = (lane_dropout && !in_dropout)
                        || (in_dropout && (lane_dropout || !lane_resync) && gap_elapsed != 16'hFFFF);

  tsm_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (timer_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (timer_clock)
  );

  // A second dropout before the resync keeps the count of the first
  always_ff @(posedge timer_clock) begin
    if (!reset_n) begin
      gap_elapsed <= '0;
    end else if (lane_dropout && !in_dropout) begin
      gap_elapsed <= 16'd1;
    end else begin
      gap_elapsed <= gap_elapsed + 16'd1;
    end
  end

  // SERIAL FREQUENCY

  // Every dropout sends the saved frequency again, bit 0 in the cycle after the dropout
  logic [4:0] serial_left;       // bits still to come
  logic       shift_enable;
  logic       frequency_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serial_left <= '0;
    end else if (lane_dropout) begin
      serial_left <= 5'd16;
    end else if (serial_left != '0) begin
      serial_left <= serial_left - 5'd1;
    end
  end

  assign shift_enable = in_dropout && serial_left != '0;

  tsm_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (shift_enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (frequency_clock)
  );

  always_ff @(posedge frequency_clock) begin
    if (!reset_n) begin
      gap_frequency <= '0;
    end else begin
      gap_frequency <= {frequency_serial, gap_frequency[15:1]};
    end
  end

  // GAP REQUEST

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_request <= 1'b0;
    end else if (resync_after_dropout) begin
      gap_request <= 1'b1;
    end else if (gap_grant || lane_dropout) begin
      gap_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
    end else if (resync_after_dropout) begin
      waiting <= 1'b1;
    end else if (gap_valid || lane_dropout) begin
      waiting <= 1'b0;
    end
  end

  // The queue waits one more cycle, so the lag flag has seen the new position
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settling <= 1'b0;
    end else begin
      settling <= estimate_arrived;
    end
  end

  // EARLY QUEUE

  // Slot 0 is the head. A byte that finds both slots full is dropped and counted, and the
  // mark on the tail slot adds the count to the position when that slot leaves. A resync
  // while bytes wait is a break after them, so it travels with the next byte to arrive.
  logic [1:0]  queue_valid;
  logic [1:0]  queue_mark;
  logic [1:0]  queue_break;
  logic        resync_pending;   // resync since the last accepted byte
  logic        resync_mark;
  logic [7:0]  queue_head;
  logic [7:0]  queue_tail;
  logic [3:0]  skipped;
  logic        byte_accepted;
  logic        queue_mode;
  logic        direct;
  logic        enqueue;
  logic        pop;
  logic        pop_marked;
  logic        enqueue_head;
  logic        enqueue_tail;
  logic        overflow;
  logic        queue_lost;
  logic [1:0]  queue_clock;

  assign byte_accepted = lane_valid && !lane_dropout && (!in_dropout || lane_resync);
  assign queue_mode = waiting || settling || resync_after_dropout || queue_valid[0];
  assign direct = byte_accepted && !queue_mode;
  assign enqueue = byte_accepted && queue_mode;
  assign pop = queue_valid[0] && !waiting && !settling && !lane_dropout;
  assign pop_marked = pop && queue_mark[0];
  assign enqueue_head = enqueue && (pop ? !queue_valid[1] : !queue_valid[0]);
  assign enqueue_tail = enqueue && (pop ? queue_valid[1] : queue_valid[0] && !queue_valid[1]);
  assign overflow = enqueue && !pop && queue_valid[1];
  assign queue_lost = lane_dropout && queue_valid[0];
  assign resync_mark = lane_resync || resync_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resync_pending <= 1'b0;
    end else if (byte_accepted || lane_dropout) begin
      resync_pending <= 1'b0;
    end else if (lane_resync) begin
      resync_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
      queue_mark <= '0;
    end else if (lane_dropout) begin
      queue_valid <= '0;
      queue_mark <= '0;
    end else if (pop) begin
      queue_valid[0] <= queue_valid[1] || enqueue;
      queue_valid[1] <= queue_valid[1] && enqueue;
      queue_mark[0] <= queue_mark[1];
      queue_mark[1] <= 1'b0;
    end else begin
      queue_valid[0] <= queue_valid[0] || enqueue;
      queue_valid[1] <= queue_valid[1] || enqueue_tail;
      queue_mark[1] <= queue_mark[1] || overflow;
    end
  end

  tsm_clock_gate u_queue_head_gate (
    .clk         (clk),
    .enable      (pop || enqueue_head || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clock[0])
  );

  tsm_clock_gate u_queue_tail_gate (
    .clk         (clk),
    .enable      (enqueue_tail || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clock[1])
  );

  always_ff @(posedge queue_clock[0]) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_break[0] <= 1'b0;
    end else if (enqueue_head) begin
      queue_head <= lane_byte;
      queue_break[0] <= resync_mark;
    end else begin
      queue_head <= queue_tail;
      queue_break[0] <= queue_break[1];
    end
  end

  always_ff @(posedge queue_clock[1]) begin
    if (!reset_n) begin
      queue_tail <= '0;
      queue_break[1] <= 1'b0;
    end else begin
      queue_tail <= lane_byte;
      queue_break[1] <= resync_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skipped <= '0;
    end else if (lane_dropout || pop_marked) begin
      skipped <= '0;
    end else if (overflow && skipped != 4'hF) begin
      skipped <= skipped + 4'd1;
    end
  end

  // POSITION

  logic [9:0] position;
  logic       byte_taken;
  logic [7:0] byte_in;
  logic [4:0] advance;

  assign byte_taken = direct || pop;
  assign byte_in = pop ? queue_head : lane_byte;
  assign advance = pop_marked ? {1'b0, skipped} + 5'd1 : 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
    end else if (estimate_arrived) begin
      position <= position + gap_bytes;
    end else if (byte_taken) begin
      position <= position + 10'(advance);
    end
  end

  // WINDOW CHECK

  logic       packer_valid;
  logic       packer_half;
  logic [6:0] packer_row;
  logic       packer_continues;
  logic       holding_valid;
  logic       holding_half;
  logic [6:0] holding_row;
  logic [1:0] holding_first;
  logic       holding_continues;

  logic [9:0] lead_distance;
  logic [9:0] upper_distance;
  logic       lower_sign;
  logic [8:0] lower_magnitude_unused;
  logic       lag_now;
  logic       in_window;
  logic       sticky;
  logic       lagged_next;
  logic       lag_set;
  logic       lead_set;
  logic       led_out_next;
  logic       out_next;
  logic       lead_found;
  logic       lead;
  logic       holding_checked;
  logic [1:0] late;              // words of this half belong to a completed data set
  logic       holding_late;

  // The bounds cross the die from the deskew unit, so each front end takes its own copy and
  // the compares start at a local register.
  logic       window_on_copy;
  logic [9:0] upper_copy;
  logic [9:0] lower_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_on_copy <= 1'b0;
      upper_copy <= '0;
      lower_copy <= '0;
    end else begin
      window_on_copy <= window_on;
      upper_copy <= bound_upper;
      lower_copy <= bound_lower;
    end
  end

  assign lead_distance = {holding_half, holding_row, holding_first} - upper_copy;
  assign upper_distance = position - upper_copy;
  assign {lower_sign, lower_magnitude_unused} = position - lower_copy;

  assign lead_found = window_on_copy && !lead_distance[9] && lead_distance != '0;
  assign lag_now = window_on_copy && lower_sign;
  assign in_window = !lower_sign && (upper_distance[9] || upper_distance == '0);

  // A lag seen during a dropout is held until the estimate returns
  assign sticky = in_dropout || waiting;
  assign lagged_next = lag_now || (sticky && lagged);
  assign lag_set = lag_now && !lagged;
  assign lead_set = lead_out_pulse && lead;
  assign led_out_next = led_out ? !in_window : lead_set;
  assign out_next = lagged_next || led_out_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lagged <= 1'b0;
      led_out <= 1'b0;
    end else begin
      lagged <= lagged_next;
      led_out <= led_out_next;
    end
  end

  // The lead comparison is registered to keep it off the stall path, so a word is written
  // only from the cycle after it was checked against the upper bound.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead <= 1'b0;
      holding_checked <= 1'b0;
    end else begin
      lead <= holding_valid && !holding_late && !write_grant && !out_next && lead_found;
      holding_checked <= holding_valid && !write_grant && !out_next;
    end
  end

  // PACKER

  logic [31:0] packer_data;
  logic [3:0]  packer_mask;
  logic [1:0]  packer_first;
  logic [1:0]  packer_last;
  logic        packer_full;
  logic        break_pending;
  logic        break_now;
  logic        byte_pack;
  logic        same_word;
  logic        must_hand;
  logic        holding_free;
  logic        hand_ready;
  logic        holding_load;
  logic        drop_word;
  logic        start_word;
  logic [3:0]  lane_clock;
  logic        packer_clock;

  assign packer_valid = packer_mask != '0;
  assign packer_full = packer_mask[3];
  assign break_now = break_pending || (pop ? queue_break[0] : resync_mark);
  assign byte_pack = byte_taken && !lagged && !led_out;
  assign same_word = packer_valid && !packer_full && !break_now
                     && position[9:2] == {packer_half, packer_row};
  assign start_word = byte_pack && !same_word;

  // The packer must hand on its word for a byte of another word and at a dropout. A resync's
  // break travels with the next byte, which then hands the word on.
  assign must_hand = packer_valid && ((byte_pack && !same_word) || lane_dropout);
  assign hand_ready = must_hand || packer_full;

  // The holding register counts as free in the cycle in which its word is written or discarded
  assign holding_free = !holding_valid || write_grant || holding_late;
  assign holding_load = hand_ready && holding_free;
  assign drop_word = must_hand && !holding_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packer_mask <= '0;
      packer_last <= '0;
    end else if (out_next) begin
      packer_mask <= '0;
    end else if (start_word) begin
      packer_mask <= 4'b0001 << position[1:0];
      packer_last <= position[1:0];
    end else if (byte_pack) begin
      packer_mask[position[1:0]] <= 1'b1;
      packer_last <= position[1:0];
    end else if (must_hand || (packer_full && holding_free)) begin
      packer_mask <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packer_continues <= 1'b0;
    end else if (start_word) begin
      packer_continues <= !break_now && !drop_word;
    end
  end

  tsm_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (start_word || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (packer_clock)
  );

  always_ff @(posedge packer_clock) begin
    if (!reset_n) begin
      packer_half <= 1'b0;
      packer_row <= '0;
      packer_first <= '0;
    end else begin
      packer_half <= position[9];
      packer_row <= position[8:2];
      packer_first <= position[1:0];
    end
  end

  // One gated byte lane per packer lane, so a byte needs no data mux
  for (genvar l = 0; l < 4; l++) begin : g_lane
    tsm_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((byte_pack && position[1:0] == 2'(l)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[l])
    );

    logic [7:0] lane_data;

    always_ff @(posedge lane_clock[l]) begin
      if (!reset_n) begin
        lane_data <= '0;
      end else begin
        lane_data <= byte_in;
      end
    end

    assign packer_data[8*l +: 8] = lane_data;
  end

  // BREAKS

  // A break makes the next packed byte start a new fragment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      break_pending <= 1'b1;
    end else if (out_next || lane_dropout || pop_marked) begin
      break_pending <= 1'b1;
    end else if (byte_pack) begin
      break_pending <= 1'b0;
    end else if (drop_word) begin
      break_pending <= 1'b1;
    end
  end

  // HOLDING REGISTER

  logic [1:0] holding_last;
  logic       holding_clock;
  logic [1:0] frozen_previous;
  logic       half_blocked;

  tsm_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    if (!reset_n) begin
      write_data <= '0;
      write_mask <= '0;
      holding_half <= 1'b0;
      holding_row <= '0;
      holding_first <= '0;
      holding_last <= '0;
      holding_continues <= 1'b0;
    end else begin
      write_data <= packer_data;
      write_mask <= packer_mask;
      holding_half <= packer_half;
      holding_row <= packer_row;
      holding_first <= packer_first;
      holding_last <= packer_last;
      holding_continues <= packer_continues;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holding_valid <= 1'b0;
    end else if (out_next) begin
      holding_valid <= 1'b0;
    end else if (holding_load) begin
      holding_valid <= 1'b1;
    end else if (write_grant || holding_late) begin
      holding_valid <= 1'b0;
    end
  end

  // A half stays blocked for one cycle after its frozen flag falls, while its bank is cleared
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frozen_previous <= '0;
    end else begin
      frozen_previous <= frozen;
    end
  end

  assign half_blocked = frozen[holding_half] || frozen_previous[holding_half];
  assign write_request = holding_valid && holding_checked && !half_blocked && !late[holding_half] && !lag_now;
  assign write_half = holding_half;
  assign write_row = holding_row;

  // FRAGMENT STATE

  // State of the fragment of the last written word: it owns the last entry of its bank
  // (live), or it found the bank full (unrecorded).
  logic                   fragment_half;
  logic                   fragment_live;
  logic                   fragment_unrecorded;
  logic [COUNT_WIDTH-1:0] entry_count [2];
  logic [COUNT_WIDTH-1:0] bank_count;
  logic [1:0]             bank_clear;
  logic                   same_fragment;
  logic                   extend;
  logic                   stay_unrecorded;
  logic                   try_new;
  logic                   bank_full;
  logic                   open_entry;
  logic                   no_entry;

  assign bank_clear = frozen_previous & ~frozen;
  assign bank_count = entry_count[holding_half];
  assign bank_full = bank_count == COUNT_WIDTH'(ENTRIES);
  assign same_fragment = holding_continues && holding_half == fragment_half;
  assign extend = same_fragment && fragment_live;
  assign stay_unrecorded = same_fragment && fragment_unrecorded;
  assign try_new = !extend && !stay_unrecorded;
  assign open_entry = try_new && !bank_full;
  assign no_entry = try_new && bank_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fragment_half <= 1'b0;
      fragment_live <= 1'b0;
      fragment_unrecorded <= 1'b0;
    end else if (write_grant) begin
      fragment_half <= holding_half;
      fragment_live <= extend || open_entry;
      fragment_unrecorded <= stay_unrecorded || no_entry;
    end else if (bank_clear[fragment_half]) begin
      fragment_live <= 1'b0;
      fragment_unrecorded <= 1'b0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_count[b] <= '0;
      end else if (bank_clear[b]) begin
        entry_count[b] <= '0;
      end else if (write_grant && open_entry && holding_half == 1'(b)) begin
        entry_count[b] <= entry_count[b] + 1'b1;
      end
    end
  end

  // RECORD STAGE

  // The written word is recorded in the cycle after its grant, so the grant only sets a flag.
  logic                   record_valid;
  logic                   record_new;
  logic                   record_bank;
  logic [COUNT_WIDTH-1:0] record_index;
  logic [6:0]             record_row;
  logic [1:0]             record_first;
  logic [1:0]             record_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_new <= 1'b0;
      record_bank <= 1'b0;
      record_index <= '0;
      record_row <= '0;
      record_first <= '0;
      record_last <= '0;
    end else begin
      record_valid <= write_grant && !no_entry && !stay_unrecorded;
      record_new <= open_entry;
      record_bank <= holding_half;
      record_index <= extend ? bank_count - 1'b1 : bank_count;
      record_row <= holding_row;
      record_first <= holding_first;
      record_last <= holding_last;
    end
  end

  // ERASE MARK

  // The open fragment is the live entry when no break has followed its last written word.
  // Writes are blocked in the cycle of a lag-out or lead-out, so the fragment state is
  // settled here. A frozen bank is final, so a fragment there is never marked.
  logic                   fragment_open;
  logic                   mark_valid;
  logic                   mark_bank;
  logic [COUNT_WIDTH-1:0] mark_index;

  assign fragment_open = fragment_live && !break_pending && !resync_pending
                         && !(queue_valid[0] && queue_break[0])
                         && !(queue_valid[1] && queue_break[1])
                         && !(packer_valid && !packer_continues)
                         && !(holding_valid && !holding_continues);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mark_valid <= 1'b0;
      mark_bank <= 1'b0;
      mark_index <= '0;
    end else begin
      mark_valid <= (lag_set || lead_set) && fragment_open;
      mark_bank <= fragment_half;
      mark_index <= entry_count[fragment_half] - 1'b1;
    end
  end

  // FRAGMENT TABLE

  logic [8:0] entry_start  [2][ENTRIES];
  logic [8:0] entry_end    [2][ENTRIES];
  logic       entry_erased [2][ENTRIES];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic       selected;
      logic       marked;
      logic       start_clock;
      logic       end_clock;
      logic [8:0] start;
      logic [8:0] finish;

      assign selected = record_valid && record_bank == 1'(b) && record_index == COUNT_WIDTH'(e);
      assign marked = mark_valid && mark_bank == 1'(b) && mark_index == COUNT_WIDTH'(e);

      tsm_clock_gate u_start_gate (
        .clk         (clk),
        .enable      ((selected && record_new) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (start_clock)
      );

      tsm_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (selected || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (end_clock)
      );

      always_ff @(posedge start_clock) begin
        if (!reset_n) begin
          start <= '0;
        end else begin
          start <= {record_row, record_first};
        end
      end

      always_ff @(posedge end_clock) begin
        if (!reset_n) begin
          finish <= '0;
        end else begin
          finish <= {record_row, record_last};
        end
      end

      assign entry_start[b][e] = start;
      assign entry_end[b][e] = finish;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          entry_erased[b][e] <= 1'b0;
        end else if (selected && record_new) begin
          entry_erased[b][e] <= 1'b0;
        end else if (marked && !frozen[b]) begin
          entry_erased[b][e] <= 1'b1;
        end
      end
    end
  end

  // LEAD AND COMPLETION CHAINS

  // Both chains stay combinational, because the stall must block the very next write.
  logic [1:0] past;
  logic       passed;

  for (genvar h = 0; h < 2; h++) begin : g_past
    assign past[h] = position[9] != 1'(h)
                     && !(packer_valid && packer_half == 1'(h))
                     && !(holding_valid && holding_half == 1'(h))
                     && !(record_valid && record_bank == 1'(h));
  end

  assign passed = lagged || past[oldest_half];

  // LATE HALF

  // A track that completes a half only by being lagged out has lost the rest of that data
  // set. Its words of the half are discarded, not held for the drain, also after the half is
  // cleared, until its position and words have left the half or the upper bound enters the
  // half again: a word inside the window there then belongs to a later data set.
  for (genvar h = 0; h < 2; h++) begin : g_late
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        late[h] <= 1'b0;
      end else if (frozen[h] && !frozen_previous[h] && !past[h]) begin
        late[h] <= 1'b1;
      end else if (past[h] || (window_on_copy && upper_copy[9] == 1'(h))) begin
        late[h] <= 1'b0;
      end
    end
  end

  assign holding_late = holding_valid && late[holding_half];
  assign passed_all_out = passed_all_in && passed;
  assign lead_any_out = lead_any_in || lead;

  // EVENTS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_table_full <= 1'b0;
      event_dropped <= 1'b0;
      event_lag_out <= 1'b0;
      event_lead_out <= 1'b0;
    end else begin
      event_table_full <= write_grant && no_entry;
      event_dropped <= drop_word || overflow || queue_lost;
      event_lag_out <= lag_set;
      event_lead_out <= lead_set;
    end
  end

  // ERASURE LOOKUP

  // Bus registered at c+1, bank looked up into a register at c+2, erasure launched at c+3
  logic                   lookup_hit;
  logic                   lookup_half;
  logic [6:0]             lookup_row;
  logic [COUNT_WIDTH-1:0] lookup_count;
  logic [3:0]             covered [ENTRIES];
  logic [3:0]             good;
  logic [3:0]             erasure_stage;
  logic [3:0]             erasure;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_hit <= 1'b0;
      lookup_half <= 1'b0;
      lookup_row <= '0;
    end else begin
      lookup_hit <= read_valid && read_track == 4'(TRACK);
      lookup_half <= read_half;
      lookup_row <= read_row;
    end
  end

  assign lookup_count = entry_count[lookup_half];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup
    logic [8:0] start;
    logic [8:0] finish;
    logic       usable;
    logic [3:0] from_start;
    logic [3:0] to_finish;

    assign start = entry_start[lookup_half][e];
    assign finish = entry_end[lookup_half][e];
    assign usable = lookup_count > COUNT_WIDTH'(e) && !entry_erased[lookup_half][e];

    // Lanes of the row at or after the start, and at or before the end
    always_comb begin
      if (start[8:2] < lookup_row) begin
        from_start = 4'b1111;
      end else if (start[8:2] == lookup_row) begin
        from_start = 4'b1111 << start[1:0];
      end else begin
        from_start = 4'b0000;
      end
    end

    always_comb begin
      if (finish[8:2] > lookup_row) begin
        to_finish = 4'b1111;
      end else if (finish[8:2] == lookup_row) begin
        to_finish = 4'b1111 >> (2'd3 - finish[1:0]);
      end else begin
        to_finish = 4'b0000;
      end
    end

    assign covered[e] = usable ? from_start & to_finish : 4'b0000;
  end

  always_comb begin
    good = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      good = good | covered[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      erasure_stage <= '0;
      erasure <= '0;
    end else begin
      erasure_stage <= lookup_hit ? ~good : 4'b0000;
      erasure <= erasure_stage;
    end
  end

  // Flags of every track meet the chain at the same cycle, so the chain has no register
  assign erasure_out = erasure_in | erasure;

endmodule

`default_nettype wire
