`timescale 1ns / 1ps
`default_nettype none

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic [127:0] ch_byte;
  logic [15:0]  ch_byte_valid;
  logic [15:0]  ch_resync;
  logic [15:0]  ch_dropout;
  logic [511:0] ch_state;
  wire  [511:0] ch_restore_state;
  wire  [15:0]  ch_restore_valid;
  wire  [31:0]  m_data;
  wire  [3:0]   m_erasure;
  wire          m_valid;
  logic         m_ready;
  logic         ds_sync;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire          irq;
  logic         clk;
  logic         s_axi_aclk;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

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

  // SHIFT MODE
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_in = '0;
    ch_byte = '0;
    ch_byte_valid = '0;
    ch_resync = '0;
    ch_dropout = '0;
    ch_state = '0;
    m_ready = 1'b0;
    ds_sync = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  // CLOCKS
  // Both ports run at 20 MHz in shift, with rising edges in the same step.
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #25;
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #25;
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  // SHIFT
  // Each pattern word is applied before a rising edge, and scan_out is printed at the
  // falling edge that follows.
  logic [15:0] pattern [0:MAX_CYCLES-1];
  string pattern_file;
  int cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR +patterns and +cycles are required");
      $finish(0);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles, the harness takes 1 to %0d", cycles, MAX_CYCLES);
      $finish(0);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      @(posedge clk);
      @(negedge clk);
      $display("SCAN %0d %b", k, scan_out);
    end
    $display("SCAN END %0d", cycles);
    $finish(0);
  end

endmodule

`default_nettype wire
