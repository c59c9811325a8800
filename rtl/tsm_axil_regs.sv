// AXI4-Lite interface on s_axi_aclk and the control registers in the core domain.
`default_nettype none

module tsm_axil_regs (
  input  wire        s_axi_aclk,
  input  wire        axi_reset_n,
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        core_reset_ahead_n,
  input  wire [7:0]  s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire        irq,
  output wire [5:0]  window,
  output wire [3:0]  rotation,
  input  wire [15:0] dropout_event,
  input  wire        event_table_full,
  input  wire        event_dropped,
  input  wire        event_lag_out,
  input  wire        event_lead_out,
  input  wire        event_drain_done,
  input  wire [1:0]  frozen,
  input  wire        window_on,
  input  wire [7:0]  sets_drained,
  input  wire [15:0] lagged,
  input  wire [15:0] led_out,
  input  wire        scan_en
);

  localparam logic [31:0] IDENTITY = 32'h4B540001;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_WINDOW = 6'h01;
  localparam logic [5:0] ADDRESS_ROTATION = 6'h02;
  localparam logic [5:0] ADDRESS_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'h04;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'h05;
  localparam logic [5:0] ADDRESS_LAGGED = 6'h06;
  localparam logic [5:0] ADDRESS_LED_OUT = 6'h07;

  // The readies are registers. A core reset can begin at the clk edge inside an s_axi_aclk
  // cycle, so they are set only when the core synchronizer shows no reset over the whole next
  // cycle, and the AXI reset masks them directly.
  // Core side of the write handshake
  logic acknowledge;
  logic request_blocked;

  // WRITE CHANNEL (s_axi_aclk)

  logic        write_ready;
  logic        write_request;
  logic        write_idle;
  logic        write_accepted;
  logic        write_response_valid;
  logic        write_response_error;
  logic [5:0]  write_address;
  logic [15:0] write_data;     // no register is wider than 16 bits
  logic [1:0]  write_strobe;
  logic [15:0] write_counter;   // one-hot DROPOUTS select
  logic        write_bank_clk;

  assign write_idle = !write_ready && !write_request && !write_response_valid && !acknowledge;
  assign write_accepted = write_ready && axi_reset_n && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_idle && s_axi_awvalid && s_axi_wvalid && core_reset_ahead_n;
    end
  end

  tsm_clock_gate u_write_gate (
    .clk         (s_axi_aclk),
    .enable      (write_ready || !axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_bank_clk)
  );

  always_ff @(posedge write_bank_clk) begin
    if (!axi_reset_n) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
      write_counter <= '0;
    end else begin
      write_address <= s_axi_awaddr[7:2];
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
      write_counter <= (s_axi_awaddr[7:6] == 2'b01) ? 16'(1 << s_axi_awaddr[5:2]) : 16'h0000;
    end
  end

  // The core may be reset while a write waits, and then it is answered SLVERR.
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      write_request <= 1'b0;
      write_response_valid <= 1'b0;
      write_response_error <= 1'b0;
    end else if (write_accepted) begin
      write_request <= 1'b1;
    end else if (write_request && (acknowledge || request_blocked || !core_reset_n)) begin
      write_request <= 1'b0;
      write_response_valid <= 1'b1;
      write_response_error <= !acknowledge;
    end else if (write_response_valid && s_axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  assign s_axi_awready = write_ready && axi_reset_n;
  assign s_axi_wready = write_ready && axi_reset_n;
  assign s_axi_bvalid = write_response_valid;
  assign s_axi_bresp = {write_response_error, 1'b0};

  // READ CHANNEL (s_axi_aclk)

  logic        read_ready;
  logic        read_idle;
  logic        read_accepted;
  logic        read_response_valid;
  logic [5:0]  read_address;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_bank_clk;

  assign read_idle = !read_ready && !read_response_valid;
  assign read_accepted = read_ready && axi_reset_n && s_axi_arvalid;

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      read_ready <= 1'b0;
      read_address <= '0;
    end else if (read_idle && s_axi_arvalid) begin
      read_ready <= core_reset_ahead_n;
      read_address <= s_axi_araddr[7:2];
    end else begin
      read_ready <= 1'b0;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      read_response_valid <= 1'b0;
    end else if (read_accepted) begin
      read_response_valid <= 1'b1;
    end else if (s_axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  tsm_clock_gate u_read_gate (
    .clk         (s_axi_aclk),
    .enable      (read_ready || !axi_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_bank_clk)
  );

  // Core registers are sampled directly, the two clocks being synchronous.
  always_ff @(posedge read_bank_clk) begin
    if (!axi_reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  assign s_axi_arready = read_ready && axi_reset_n;
  assign s_axi_rvalid = read_response_valid;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = 2'b00;

  // INTERRUPT (s_axi_aclk)

  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic       irq_level;

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (irq_status & irq_enable) != 5'b00000;
    end
  end

  assign irq = irq_level;

  // WRITE HANDOFF (clk)

  // A core reset sets the block, and it clears once the request falls, so a write raised
  // before the reset is never taken after it.
  logic write_take;

  assign write_take = write_request && !acknowledge && !request_blocked;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
      request_blocked <= 1'b1;
    end else begin
      acknowledge <= write_request && !request_blocked;
      request_blocked <= request_blocked && write_request;
    end
  end

  // CONTROL REGISTERS (clk)

  logic [5:0] window_value;
  logic [3:0] rotation_value;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;
  logic       write_low_byte;

  assign write_low_byte = write_take && write_strobe[0];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      window_value <= 6'd32;
    end else if (write_low_byte && (write_address == ADDRESS_WINDOW)) begin
      window_value <= write_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rotation_value <= '0;
    end else if (write_low_byte && (write_address == ADDRESS_ROTATION)) begin
      rotation_value <= write_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      irq_enable <= '0;
    end else if (write_low_byte && (write_address == ADDRESS_IRQ_ENABLE)) begin
      irq_enable <= write_data[4:0];
    end
  end

  // A new event wins over a clear in the same cycle
  assign irq_events = {event_dropped, event_lead_out, event_lag_out, event_table_full, event_drain_done};
  assign irq_clear = (write_low_byte && (write_address == ADDRESS_IRQ_STATUS)) ? write_data[4:0] : 5'b00000;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  assign window = window_value;
  assign rotation = rotation_value;

  // DROPOUT COUNTERS (clk)

  // Each counter merges a write with its own count, so that a count leaves its counter only
  // for the read mux; a mux of all 16 counts into one shared sum packed the block's select
  // trees too tightly to route (run record 13).
  logic [255:0] dropout_counts;

  for (genvar t = 0; t < 16; t++) begin : g_counter
    logic        counter_clk;
    logic        counter_write;
    logic        step;
    logic [15:0] count;
    logic [15:0] base;
    logic [15:0] count_next;

    assign counter_write = write_take && write_counter[t];
    assign base[7:0] = (counter_write && write_strobe[0]) ? write_data[7:0] : count[7:0];
    assign base[15:8] = (counter_write && write_strobe[1]) ? write_data[15:8] : count[15:8];
    // A write takes the written value, plus one when a dropout comes with it, so no dropout
    // is lost; without a write the counter counts. Both saturate.
    assign step = !counter_write || dropout_event[t];
    assign count_next = (step && (base != 16'hffff)) ? base + 16'd1 : base;

    tsm_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_write || dropout_event[t] || !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // Loads only when the gate opens
    always_ff @(posedge counter_clk) begin
      if (!core_reset_n) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    assign dropout_counts[16*t +: 16] = count;
  end

  // READ MUX

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_WINDOW: read_value[5:0] = window_value;
      ADDRESS_ROTATION: read_value[3:0] = rotation_value;
      ADDRESS_STATUS: read_value = {16'd0, sets_drained, 5'd0, window_on, frozen};
      ADDRESS_IRQ_STATUS: read_value[4:0] = irq_status;
      ADDRESS_IRQ_ENABLE: read_value[4:0] = irq_enable;
      ADDRESS_LAGGED: read_value[15:0] = lagged;
      ADDRESS_LED_OUT: read_value[15:0] = led_out;
      default: begin
        if (read_address[5:4] == 2'b01) begin
          read_value[15:0] = dropout_counts[16*read_address[3:0] +: 16];
        end
      end
    endcase
  end

endmodule

`default_nettype wire
