module koror_tsm_tb;

  localparam int TRACKS = 16;
  localparam int SET_WORDS = 2048;
  localparam int MAX_CYCLES = 131072;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_RESTORES = 2048;
  localparam int MAX_OPS = 512;
  localparam int MAX_RECORDS = 64;
  localparam int ERRORS_FATAL = 400;
  localparam int LATE_OPERATION = 64;
  localparam int TIMED_SETS = 12;
  localparam int SET_EARLY = 30;
  localparam int SET_LATE = 100;

  // STIMULUS EVENT KINDS
  localparam int KIND_DROPOUT = 1;
  localparam int KIND_RESYNC = 2;
  localparam int KIND_SYNC = 3;
  localparam int KIND_READY = 4;
  localparam int KIND_CORE_RESET = 5;
  localparam int KIND_AXI_RESET = 6;

  // AXI OPERATIONS
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_READ_RECORD = 2;
  localparam int OP_CHECK_ORDER = 3;
  localparam int OP_WAIT_IRQ = 4;
  localparam int FLAG_TIMED = 1;
  localparam int FLAG_CORE_RESET = 2;
  localparam int FLAG_AXI_RESET = 4;
  localparam int FLAG_SLOW_RESPONSE = 8;
  localparam int RESPONSE_HOLD = 3;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // PORTS
  logic [127:0] ch_byte;
  logic [15:0]  ch_byte_valid;
  logic [15:0]  ch_resync;
  logic [15:0]  ch_dropout;
  logic [511:0] ch_state;
  logic [511:0] ch_restore_state;
  logic [15:0]  ch_restore_valid;
  logic [31:0]  m_data;
  logic [3:0]   m_erasure;
  logic         m_valid;
  logic         m_ready;
  logic         ds_sync;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         clk;
  logic         s_axi_aclk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  koror_tsm dut (
    .ch_byte          (ch_byte),
    .ch_byte_valid    (ch_byte_valid),
    .ch_resync        (ch_resync),
    .ch_dropout       (ch_dropout),
    .ch_state         (ch_state),
    .ch_restore_state (ch_restore_state),
    .ch_restore_valid (ch_restore_valid),
    .m_data           (m_data),
    .m_erasure        (m_erasure),
    .m_valid          (m_valid),
    .m_ready          (m_ready),
    .ds_sync          (ds_sync),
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
    .clk              (clk),
    .s_axi_aclk       (s_axi_aclk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CASE DATA
  logic [15:0]  byte_masks [0:MAX_CYCLES-1];
  logic [63:0]  events [0:MAX_EVENTS-1];
  logic [39:0]  words [0:MAX_WORDS-1];
  logic [63:0]  restores [0:MAX_RESTORES-1];
  logic [191:0] operations [0:MAX_OPS-1];
  logic [31:0]  params [0:31];

  string test_name;
  string test_list;
  real   period_ns;
  int    end_cycle;
  int    event_count;
  int    word_count;
  int    restore_count;
  int    operation_count;
  int    epoch_count;
  int    required_words;
  bit    workload;

  // RUN STATE
  int errors;
  int errors_shown;
  int event_index;
  int byte_count [TRACKS];
  int resync_cycle [TRACKS];
  int ready_mode;
  logic [31:0] noise;

  int core_low;
  int core_high;
  int core_effect;
  int core_leave;
  int axi_low;
  int axi_high;
  int axi_effect;
  int axi_leave;
  int epoch;
  bit epoch_switch_pending;

  int   word_index;
  int   epoch_base;
  logic held_valid;
  logic [31:0] held_data;
  logic [3:0]  held_erasure;
  logic sampled_valid;
  int   uncertain_erased;
  int   uncertain_good;
  int   set_first_edge;
  real  words_per_cycle;
  bit   words_per_cycle_seen;
  real  deadline;
  int   total_cycles;
  int   case_count;
  bit   figure_seen;
  real  figure_words;
  int   figure_latency;

  int   restore_index;
  int   restore_latency;
  logic [31:0] restored [TRACKS];
  bit   restored_known [TRACKS];

  int   op_index;
  bit   op_active;
  int   op_timer;
  int   op_kind;
  int   op_flags;
  int   op_start;
  int   op_timeout;
  logic [7:0]  op_address;
  logic [31:0] op_data;
  logic [3:0]  op_strobe;
  logic [31:0] op_mask;
  logic [31:0] op_expect;
  logic [31:0] op_alternative;
  bit   aw_done;
  bit   w_done;
  bit   ar_done;
  bit   response_seen;
  int   response_held;
  logic [1:0]  response_code;
  logic [31:0] response_data;
  int   accept_edge;
  int   record_count;
  bit   records [MAX_RECORDS];

  // HELPERS
  function automatic logic [7:0] byte_value(input int unsigned track, input int unsigned count);
    logic [31:0] x;
    x = count * 32'h9E3779B1 + track * 32'h85EBCA6B + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  // Edge at which a reset driven after edge cycle acts or ends: the fourth edge of its clock
  // after the one that samples it. s_axi_aclk rises on odd clk edges only.
  function automatic int reset_edge(input int cycle, input bit axi);
    if (!axi)
      return cycle + 5;
    return (cycle % 2 == 1 ? cycle + 2 : cycle + 1) + 8;
  endfunction

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= errors_shown)
      $display("ERROR %s", message);
    if (errors == ERRORS_FATAL) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // CLOCKS
  // Both clocks are set in one process, so s_axi_aclk rises in the same step as every other
  // clk edge and the two domains see each other's flops as ordinary synchronous paths.
  task automatic run_clocks();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // Each case sets its own deadline, its length and 200 cycles from its start
  task automatic run_watchdog();
    forever begin
      #(64 * period_ns);
      if ($realtime > deadline) begin
        $display("BENCH FAIL %s: watchdog at %0t", test_name, $time);
        $finish;
      end
    end
  endtask

  // LOADING
  task automatic load_case(output bit loaded);
    string folder;
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    folder = {cases, "/", test_name, "/"};
    foreach (params[index])
      params[index] = '0;
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "bytes.hex"}, byte_masks);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "words.hex"}, words);
    $readmemh({folder, "restores.hex"}, restores);
    $readmemh({folder, "axi.hex"}, operations);
    end_cycle = params[0];
    event_count = params[1];
    word_count = params[2];
    restore_count = params[3];
    operation_count = params[4];
    workload = params[5][0];
    epoch_count = params[6];
    required_words = params[16];
    loaded = end_cycle > 0 && word_count > 0 && required_words > 0 && end_cycle < MAX_CYCLES;
    if (!loaded)
      $display("BENCH FAIL %s: case files missing or unreadable in %s", test_name, folder);
  endtask

  // DRIVE
  task automatic apply_event(input logic [63:0] item, input int cycle);
    int kind;
    int track;
    logic [31:0] data;
    kind = item[39:36];
    track = item[35:32];
    data = item[31:0];
    case (kind)
      KIND_DROPOUT: begin
        ch_dropout[track] = 1'b1;
        ch_state[32*track +: 32] = data;
      end
      KIND_RESYNC: begin
        ch_resync[track] = 1'b1;
        resync_cycle[track] = cycle;
      end
      KIND_SYNC:
        ds_sync = 1'b1;
      KIND_READY: begin
        ready_mode = data;
        if (data != 2)
          m_ready = data[0];
      end
      KIND_CORE_RESET: begin
        rst_n = data[0];
        if (data[0]) begin
          core_high = cycle;
          core_leave = reset_edge(cycle, 1'b0);
        end else begin
          core_low = cycle;
          core_effect = reset_edge(cycle, 1'b0);
          epoch_switch_pending = cycle > 0;
        end
      end
      KIND_AXI_RESET: begin
        s_axi_aresetn = data[0];
        if (data[0]) begin
          axi_high = cycle;
          axi_leave = reset_edge(cycle, 1'b1);
        end else begin
          axi_low = cycle;
          axi_effect = reset_edge(cycle, 1'b1);
        end
      end
      default:
        fail($sformatf("unknown stimulus kind %0d at cycle %0d", kind, cycle));
    endcase
  endtask

  task automatic drive(input int cycle);
    logic [15:0] mask;
    ch_byte_valid = '0;
    ch_resync = '0;
    ch_dropout = '0;
    ds_sync = 1'b0;
    for (int track = 0; track < TRACKS; track++) begin
      noise = next_noise(noise);
      ch_state[32*track +: 32] = noise;
      ch_byte[8*track +: 8] = noise[15:8];
    end

    mask = byte_masks[cycle];
    for (int track = 0; track < TRACKS; track++) begin
      if (mask[track]) begin
        ch_byte_valid[track] = 1'b1;
        ch_byte[8*track +: 8] = byte_value(track, byte_count[track]);
        byte_count[track]++;
      end
    end

    while (event_index < event_count && int'(events[event_index][63:40]) == cycle) begin
      apply_event(events[event_index], cycle);
      event_index++;
    end
    if (event_index < event_count && int'(events[event_index][63:40]) < cycle)
      fail($sformatf("stimulus out of order at event %0d", event_index));

    if (ready_mode == 2)
      m_ready = sampled_valid;

    if (cycle % 2 == 1)
      axi_drive(cycle);
  endtask

  // STREAM
  task automatic check_word(input int sample_edge);
    logic [31:0] data;
    logic [3:0]  erase;
    logic [3:0]  uncertain;
    int set_word;
    if (word_index >= word_count) begin
      fail($sformatf("edge %0d: word beyond the %0d expected words", sample_edge, word_count));
      return;
    end
    data = words[word_index][31:0];
    erase = words[word_index][35:32];
    uncertain = words[word_index][39:36];
    for (int lane = 0; lane < 4; lane++) begin
      if (uncertain[lane]) begin
        if (m_erasure[lane])
          uncertain_erased++;
        else
          uncertain_good++;
        if (!m_erasure[lane] && m_data[8*lane +: 8] != data[8*lane +: 8])
          fail($sformatf("edge %0d: word %0d lane %0d sent good as %02x, byte is %02x", sample_edge, word_index, lane,
                         m_data[8*lane +: 8], data[8*lane +: 8]));
      end else if (erase[lane]) begin
        if (!m_erasure[lane])
          fail($sformatf("edge %0d: word %0d lane %0d sent good as %02x, expected erased (byte %02x)", sample_edge,
                         word_index, lane, m_data[8*lane +: 8], data[8*lane +: 8]));
      end else if (m_erasure[lane]) begin
        fail($sformatf("edge %0d: word %0d lane %0d flagged erased, expected %02x", sample_edge, word_index, lane,
                       data[8*lane +: 8]));
      end else if (m_data[8*lane +: 8] != data[8*lane +: 8]) begin
        fail($sformatf("edge %0d: word %0d lane %0d is %02x, expected %02x", sample_edge, word_index, lane,
                       m_data[8*lane +: 8], data[8*lane +: 8]));
      end
    end

    set_word = (word_index - epoch_base) % SET_WORDS;
    if (set_word == 0) begin
      int drain;
      int due;
      set_first_edge = sample_edge;
      drain = word_index / SET_WORDS;
      due = drain < TIMED_SETS ? int'(params[17 + drain]) : 0;
      $display("NOTE data set %0d: first word at edge %0d, model at cycle %0d", drain, sample_edge, due);
      if (due > 0 && sample_edge > due + SET_LATE)
        fail($sformatf("edge %0d: data set %0d starts more than %0d cycles after the model's completion", sample_edge,
                       drain, SET_LATE));
      if (due > 0 && sample_edge < due - SET_EARLY)
        fail($sformatf("edge %0d: data set %0d starts more than %0d cycles before the model's completion", sample_edge,
                       drain, SET_EARLY));
    end
    if (set_word == SET_WORDS - 1 && workload) begin
      real ratio;
      ratio = real'(SET_WORDS) / real'(sample_edge - set_first_edge + 1);
      if (!words_per_cycle_seen || ratio < words_per_cycle)
        words_per_cycle = ratio;
      words_per_cycle_seen = 1'b1;
    end
    word_index++;
  endtask

  task automatic sample_stream(input int sample_edge);
    if (core_low > 0 && sample_edge > core_low && (core_high < core_low || sample_edge <= core_leave))
      held_valid = 1'b0;
    if (held_valid) begin
      if (!m_valid)
        fail($sformatf("edge %0d: m_valid fell before the word was taken", sample_edge));
      else if (m_data != held_data || m_erasure != held_erasure)
        fail($sformatf("edge %0d: offered word changed while m_ready was low", sample_edge));
    end
    if (m_valid && m_ready)
      check_word(sample_edge);
    held_valid = m_valid && !m_ready;
    held_data = m_data;
    held_erasure = m_erasure;
    sampled_valid = m_valid;
  endtask

  // RESTORE
  task automatic sample_restore(input int sample_edge);
    logic [15:0] expected;
    logic [31:0] state [TRACKS];
    expected = '0;
    while (restore_index < restore_count && int'(restores[restore_index][63:40]) <= sample_edge) begin
      if (int'(restores[restore_index][63:40]) == sample_edge) begin
        expected[restores[restore_index][35:32]] = 1'b1;
        state[restores[restore_index][35:32]] = restores[restore_index][31:0];
      end
      restore_index++;
    end
    if (core_low >= 0 && sample_edge > core_effect && (core_high < core_low || sample_edge <= core_leave))
      for (int track = 0; track < TRACKS; track++)
        restored_known[track] = 1'b0;
    for (int track = 0; track < TRACKS; track++) begin
      if (ch_restore_valid[track]) begin
        if (sample_edge - resync_cycle[track] > restore_latency)
          restore_latency = sample_edge - resync_cycle[track];
        restored[track] = ch_restore_state[32*track +: 32];
        restored_known[track] = 1'b1;
      end
      if (expected[track] && !ch_restore_valid[track])
        fail($sformatf("edge %0d: track %0d has no restore 4 cycles after its resync", sample_edge, track));
      else if (!expected[track] && ch_restore_valid[track])
        fail($sformatf("edge %0d: track %0d restore pulse not 4 cycles after a resync (last resync driven at %0d)",
                       sample_edge, track, resync_cycle[track]));
      else if (expected[track] && ch_restore_state[32*track +: 32] != state[track])
        fail($sformatf("edge %0d: track %0d restored %08x, saved %08x", sample_edge, track,
                       ch_restore_state[32*track +: 32], state[track]));
      if (restored_known[track] && ch_restore_state[32*track +: 32] != restored[track])
        fail($sformatf("edge %0d: track %0d restore state changed without a restore", sample_edge, track));
    end
  endtask

  // RESETS
  task automatic sample_resets(input int sample_edge);
    bit core_quiet;
    bit axi_quiet;
    core_quiet = core_low >= 0 && sample_edge > core_effect && (core_high < core_low || sample_edge <= core_leave);
    if (core_quiet) begin
      if (m_valid)
        fail($sformatf("edge %0d: m_valid high during core reset", sample_edge));
      if (ch_restore_valid != '0)
        fail($sformatf("edge %0d: ch_restore_valid high during core reset", sample_edge));
    end
    if (sample_edge % 2 == 1) begin
      core_quiet = core_low >= 0 && sample_edge >= core_effect && (core_high < core_low || sample_edge < core_leave);
      axi_quiet = axi_low >= 0 && sample_edge >= axi_effect && (axi_high < axi_low || sample_edge < axi_leave);
      if (core_quiet && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("edge %0d: AXI ready high during core reset", sample_edge));
      if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("edge %0d: AXI ready high during AXI reset", sample_edge));
      axi_quiet = axi_low >= 0 && sample_edge > axi_effect && (axi_high < axi_low || sample_edge <= axi_leave);
      if (axi_quiet && (s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("edge %0d: AXI response during AXI reset", sample_edge));
    end
    if (epoch_switch_pending && sample_edge == core_effect + 2) begin
      epoch_switch_pending = 1'b0;
      if (word_index - epoch_base < int'(params[8 + 2*epoch]))
        fail($sformatf("edge %0d: %0d words sent before the core reset, at least %0d expected", sample_edge,
                       word_index - epoch_base, params[8 + 2*epoch]));
      $display("NOTE core reset at cycle %0d cut the stream after %0d words", core_low, word_index - epoch_base);
      epoch++;
      if (epoch >= epoch_count)
        fail("core reset beyond the epochs of the case");
      word_index = params[7 + 2*epoch];
      epoch_base = word_index;
      held_valid = 1'b0;
    end
    if (scan_out != '0)
      fail($sformatf("edge %0d: scan_out not 0 in function mode", sample_edge));
  endtask

  // AXI MASTER
  task automatic finish_operation();
    op_active = 1'b0;
    op_index++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    response_seen = 1'b0;
    response_held = 0;
  endtask

  // A response offered while the master holds bready or rready low must stay unchanged.
  task automatic hold_response(input int sample_edge, input logic valid, input logic [1:0] code,
                               input logic [31:0] data, output bit held);
    held = 1'b0;
    if (response_seen && !valid) begin
      fail($sformatf("edge %0d: AXI response withdrawn before it was taken", sample_edge));
      return;
    end
    if (!valid)
      return;
    if (response_seen && (code != response_code || data != response_data))
      fail($sformatf("edge %0d: AXI response changed while it waited", sample_edge));
    if ((op_kind == OP_WRITE && !s_axi_bready) || (op_kind != OP_WRITE && !s_axi_rready)) begin
      response_seen = 1'b1;
      response_code = code;
      response_data = data;
      response_held++;
      held = 1'b1;
    end
  endtask

  task automatic check_order();
    int ones;
    bit ordered;
    string pattern;
    ones = 0;
    ordered = 1'b1;
    pattern = "";
    for (int index = 0; index < record_count; index++) begin
      pattern = {pattern, records[index] ? "1" : "0"};
      if (index > 0 && records[index - 1] && !records[index])
        ordered = 1'b0;
    end
    $display("NOTE DROPOUTS write against increment, by offset: %s", pattern);
    if (!ordered)
      fail($sformatf("write and increment outcomes out of order: %s", pattern));
    record_count = 0;
  endtask

  // A read flagged for the AXI reset is issued during the reset and held until it is accepted,
  // so that the ready outputs are seen with a request pending.
  task automatic axi_drive(input int cycle);
    logic [191:0] operation;
    bit held_read;
    if (op_active)
      held_read = (op_flags & FLAG_AXI_RESET) != 0 && op_kind != OP_WRITE;
    else
      held_read = op_index < operation_count && (operations[op_index][163:160] & FLAG_AXI_RESET) != 0
                  && operations[op_index][167:164] != OP_WRITE;
    if (!s_axi_aresetn && !held_read) begin
      if (op_active && (op_flags & FLAG_AXI_RESET) != 0) begin
        if (!aw_done || cycle >= axi_effect) begin
          $display("NOTE AXI write in flight dropped by the AXI reset at cycle %0d (accepted %0d)", cycle, aw_done);
          finish_operation();
        end
      end else if (op_active) begin
        fail($sformatf("cycle %0d: AXI operation %0d cut by the AXI reset", cycle, op_index));
        finish_operation();
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      return;
    end

    if (!op_active && op_index < operation_count) begin
      operation = operations[op_index];
      op_start = operation[191:168];
      if (cycle >= op_start) begin
        op_kind = operation[167:164];
        op_flags = operation[163:160];
        op_address = operation[159:152];
        op_strobe = operation[151:148];
        op_timeout = operation[147:128];
        op_data = operation[127:96];
        op_mask = operation[95:64];
        op_expect = operation[63:32];
        op_alternative = operation[31:0];
        if (((op_flags & FLAG_TIMED) != 0 && cycle != op_start) || cycle - op_start > LATE_OPERATION)
          fail($sformatf("cycle %0d: AXI operation %0d starts late (due at %0d)", cycle, op_index, op_start));
        op_active = 1'b1;
        op_timer = 0;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        if ((op_flags & FLAG_SLOW_RESPONSE) != 0) begin
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
        end
        case (op_kind)
          OP_WRITE: begin
            s_axi_awaddr = op_address;
            s_axi_awvalid = 1'b1;
            s_axi_wdata = op_data;
            s_axi_wstrb = op_strobe;
            s_axi_wvalid = 1'b1;
          end
          OP_READ, OP_READ_RECORD: begin
            s_axi_araddr = op_address;
            s_axi_arvalid = 1'b1;
          end
          OP_CHECK_ORDER: begin
            check_order();
            finish_operation();
          end
          OP_WAIT_IRQ: ;
          default: begin
            fail($sformatf("unknown AXI operation %0d", op_kind));
            finish_operation();
          end
        endcase
        return;
      end
    end

    if (op_active) begin
      if (response_held >= RESPONSE_HOLD) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_done)
        s_axi_wvalid = 1'b0;
      if (ar_done)
        s_axi_arvalid = 1'b0;
    end
  endtask

  task automatic axi_sample(input int sample_edge);
    bit held;
    if (!op_active) begin
      if ((s_axi_bvalid || s_axi_rvalid) && s_axi_aresetn && !(axi_low >= 0 && sample_edge <= axi_effect + 4))
        fail($sformatf("edge %0d: AXI response with no transaction outstanding", sample_edge));
      return;
    end
    op_timer++;

    if (op_kind == OP_WRITE) begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        accept_edge = sample_edge;
      end
      if (s_axi_wvalid && s_axi_wready)
        w_done = 1'b1;
      hold_response(sample_edge, s_axi_bvalid, s_axi_bresp, '0, held);
      if (held)
        return;
      if (s_axi_bvalid) begin
        if (!(aw_done && w_done)) begin
          fail($sformatf("edge %0d: write response before the write was accepted", sample_edge));
        end else if ((op_flags & FLAG_AXI_RESET) != 0) begin
          $display("NOTE write in flight: accepted at edge %0d, response %0d at edge %0d, AXI reset driven at %0d",
                   accept_edge, s_axi_bresp, sample_edge, axi_low);
          if (s_axi_bresp != OKAY)
            fail($sformatf("edge %0d: write to %02x answered %0d", sample_edge, op_address, s_axi_bresp));
        end else if ((op_flags & FLAG_CORE_RESET) != 0) begin
          $display("NOTE write in flight: accepted at edge %0d, response %0d at edge %0d, core reset driven at %0d",
                   accept_edge, s_axi_bresp, sample_edge, core_low);
          // The write reaches the registers at the clk edge after its acceptance, and is lost
          // if the core reset acts at that edge or before.
          if (core_effect <= accept_edge + 1 && (core_high < core_low || accept_edge < core_leave)) begin
            if (s_axi_bresp != SLVERR)
              fail($sformatf("edge %0d: write lost to the core reset answered %0d, not SLVERR", sample_edge, s_axi_bresp));
          end else if (s_axi_bresp != OKAY) begin
            fail($sformatf("edge %0d: write done before the core reset answered %0d, not OKAY", sample_edge, s_axi_bresp));
          end
        end else if (s_axi_bresp != OKAY) begin
          fail($sformatf("edge %0d: write to %02x answered %0d", sample_edge, op_address, s_axi_bresp));
        end
        finish_operation();
        return;
      end
    end

    if (op_kind == OP_READ || op_kind == OP_READ_RECORD) begin
      if (s_axi_rvalid && !response_seen && ar_done && sample_edge != accept_edge + 2)
        fail($sformatf("edge %0d: read data %0d AXI cycles after acceptance", sample_edge, (sample_edge - accept_edge) / 2));
      hold_response(sample_edge, s_axi_rvalid, s_axi_rresp, s_axi_rdata, held);
      if (held)
        return;
      if (s_axi_rvalid) begin
        if (!ar_done) begin
          fail($sformatf("edge %0d: read data before the read was accepted", sample_edge));
        end else begin
          if (s_axi_rresp != OKAY)
            fail($sformatf("edge %0d: read of %02x answered %0d", sample_edge, op_address, s_axi_rresp));
          if ((s_axi_rdata & op_mask) != op_expect && (s_axi_rdata & op_mask) != op_alternative)
            fail($sformatf("edge %0d: read of %02x gave %08x under mask %08x, expected %08x", sample_edge, op_address,
                           s_axi_rdata, op_mask, op_expect));
          if (op_kind == OP_READ_RECORD && record_count < MAX_RECORDS) begin
            records[record_count] = (s_axi_rdata & op_mask) == op_alternative && op_alternative != op_expect;
            record_count++;
          end
        end
        finish_operation();
        return;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        accept_edge = sample_edge;
      end
    end

    if (op_kind == OP_WAIT_IRQ) begin
      if (irq == op_data[0]) begin
        finish_operation();
        return;
      end
      if (op_timer >= op_timeout) begin
        fail($sformatf("edge %0d: irq not %0d within %0d AXI cycles (operation %0d)", sample_edge, op_data[0], op_timeout,
                       op_index));
        finish_operation();
        return;
      end
    end

    if (op_kind != OP_WAIT_IRQ && op_timer > 64) begin
      fail($sformatf("edge %0d: AXI operation %0d to %02x did not complete", sample_edge, op_index, op_address));
      finish_operation();
    end
  endtask

  // SAMPLE
  task automatic sample(input int sample_edge);
    if (sample_edge < 6)
      return;
    sample_resets(sample_edge);
    sample_stream(sample_edge);
    sample_restore(sample_edge);
    if (sample_edge % 2 == 1)
      axi_sample(sample_edge);
  endtask

  // RESULT
  task automatic report_case();
    if (word_index < required_words)
      fail($sformatf("only %0d of %0d words sent by cycle %0d", word_index, required_words, end_cycle));
    if (op_index < operation_count)
      fail($sformatf("only %0d of %0d AXI operations done", op_index, operation_count));
    $display("NOTE %s: %0d words checked, uncertain bytes sent erased %0d and good %0d", test_name, word_index,
             uncertain_erased, uncertain_good);
    if (workload && words_per_cycle_seen && (!figure_seen || words_per_cycle < figure_words)) begin
      figure_words = words_per_cycle;
      figure_seen = 1'b1;
    end
    if (restore_latency > figure_latency)
      figure_latency = restore_latency;
    total_cycles += end_cycle;
  endtask

  task automatic report();
    $display("FIGURE cycles %0d", total_cycles);
    if (figure_seen)
      $display("FIGURE merge_words_per_cycle %0.4f", figure_words);
    if (figure_latency > 0)
      $display("FIGURE restore_latency_cycles %0d", figure_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_list, errors);
    $finish;
  endtask

  // +test= names one case or several, separated by commas, run one after another
  initial begin
    bit loaded;
    int from;
    loaded = 1'b0;
    errors = 0;
    total_cycles = 0;
    case_count = 0;
    figure_seen = 1'b0;
    figure_latency = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    if (!$value$plusargs("errors_shown=%d", errors_shown))
      errors_shown = 25;
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end

    clk = 1'b0;
    s_axi_aclk = 1'b0;
    deadline = 1.0e9;
    fork
      run_clocks();
      run_watchdog();
    join_none

    from = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        test_name = test_list.substr(from, index - 1);
        from = index + 1;
        load_case(loaded);
        if (!loaded)
          $finish;
        run_case();
        report_case();
        case_count++;
      end
    end
    report();
  end

  task automatic run_case();

    // A later case starts after an even clk edge, so that s_axi_aclk rises at its edge 1
    if (case_count > 0) begin
      do
        @(posedge clk);
      while (s_axi_aclk);
      #1.0;
    end
    deadline = $realtime + (end_cycle + 200) * period_ns;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_ready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    noise = 32'h1F2E3D4C;
    ready_mode = 1;
    event_index = 0;
    core_low = -1;
    core_high = -1;
    core_effect = 0;
    core_leave = 0;
    axi_low = -1;
    axi_high = -1;
    axi_effect = 0;
    axi_leave = 0;
    epoch = 0;
    epoch_switch_pending = 1'b0;
    word_index = 0;
    epoch_base = 0;
    held_valid = 1'b0;
    held_data = '0;
    held_erasure = '0;
    sampled_valid = 1'b0;
    uncertain_erased = 0;
    uncertain_good = 0;
    set_first_edge = 0;
    words_per_cycle = 0.0;
    words_per_cycle_seen = 1'b0;
    restore_index = 0;
    restore_latency = 0;
    op_index = 0;
    op_active = 1'b0;
    op_timer = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    response_seen = 1'b0;
    response_held = 0;
    response_code = '0;
    response_data = '0;
    accept_edge = 0;
    record_count = 0;
    for (int track = 0; track < TRACKS; track++) begin
      byte_count[track] = 0;
      resync_cycle[track] = -100;
      restored[track] = '0;
      restored_known[track] = 1'b0;
    end

    drive(0);
    if (case_count == 0)
      #(period_ns / 2.0 - 1.0);
    else
      #(period_ns - 2.0);
    sample(1);
    for (int cycle = 1; cycle <= end_cycle; cycle++) begin
      @(posedge clk);
      #1.0;
      drive(cycle);
      #(period_ns - 2.0);
      sample(cycle + 1);
    end
  endtask

endmodule
