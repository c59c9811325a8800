`timescale 1ns / 1ps
`default_nettype none

module four_state_tb;

  localparam int HOLD_CYCLES = 5;     // shortest reset in the integration notes
  localparam int LATENCY_EDGES = 4;   // reset release latency in the specification
  localparam int IDLE_CYCLES = 400;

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

  // CONTROL OUTPUTS
  wire [16:0] core_outputs = {m_valid, ch_restore_valid};
  wire [5:0]  axi_outputs = {irq, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready};

  string core_names [0:16];
  string axi_names [0:5];

  initial begin
    core_names[16] = "m_valid";
    for (int t = 0; t < 16; t++) begin
      core_names[t] = $sformatf("ch_restore_valid[%0d]", t);
    end
    axi_names = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq"};
  end

  // IDLE INPUTS
  // Nothing inside the design is set here: every flop and the SRAM contents start unknown.
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ch_byte = '0;
    ch_byte_valid = '0;
    ch_resync = '0;
    ch_dropout = '0;
    ch_state = '0;
    m_ready = 1'b1;
    ds_sync = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    if ($test$plusargs("m_ready_low")) begin
      m_ready = 1'b0;
    end
  end

  // CLOCKS
  // s_axi_aclk toggles in the same step as every clk rising edge, as the divider upstream does.
  int clk_edges = 0;

  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #6;
      clk_edges++;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #6;
      clk = 1'b0;
    end
  end

  // RESETS
  // Each raw reset is released between edges, and its domain is checked from the fourth
  // rising edge after the edge that samples it high.
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  int core_from = 0;
  int axi_from = 0;

  initial begin
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    repeat (LATENCY_EDGES) @(posedge clk);
    core_from = clk_edges;
    core_armed = 1'b1;
  end

  initial begin
    repeat (HOLD_CYCLES) @(posedge s_axi_aclk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    @(posedge s_axi_aclk);
    repeat (LATENCY_EDGES) @(posedge s_axi_aclk);
    axi_from = clk_edges;
    axi_armed = 1'b1;
  end

  // CHECKS
  // Outputs are sampled in the middle of every clk cycle.
  int samples = 0;
  int failures = 0;
  bit [16:0] core_reported = '0;
  bit [5:0]  axi_reported = '0;
  bit [15:0] scan_reported = '0;

  always @(negedge clk) begin
    if (core_armed) begin
      for (int i = 0; i < 17; i++) begin
        if ($isunknown(core_outputs[i])) begin
          failures++;
          if (!core_reported[i]) begin
            $display("FOUR_STATE UNKNOWN %s = %b at clk edge %0d (%0t)", core_names[i], core_outputs[i],
                     clk_edges, $time);
            core_reported[i] = 1'b1;
          end
        end
      end
      for (int i = 0; i < 16; i++) begin
        if ($isunknown(scan_out[i])) begin
          failures++;
          if (!scan_reported[i]) begin
            $display("FOUR_STATE UNKNOWN scan_out[%0d] = %b at clk edge %0d (%0t)", i, scan_out[i], clk_edges,
                     $time);
            scan_reported[i] = 1'b1;
          end
        end
      end
    end
    if (axi_armed) begin
      for (int i = 0; i < 6; i++) begin
        if ($isunknown(axi_outputs[i])) begin
          failures++;
          if (!axi_reported[i]) begin
            $display("FOUR_STATE UNKNOWN %s = %b at clk edge %0d (%0t)", axi_names[i], axi_outputs[i], clk_edges,
                     $time);
            axi_reported[i] = 1'b1;
          end
        end
      end
    end
    if (core_armed && axi_armed) begin
      samples++;
    end
  end

  // START
  // Before the first edge the control outputs must show the unknown start.
  initial begin
    #1;
    $display("FOUR_STATE START m_valid=%b ch_restore_valid=%b awready=%b bvalid=%b rvalid=%b irq=%b", m_valid,
             ch_restore_valid, s_axi_awready, s_axi_bvalid, s_axi_rvalid, irq);
  end

  // END
  initial begin
    wait (core_armed && axi_armed);
    @(negedge clk);
    $display("FOUR_STATE FIRST m_valid=%b ch_restore_valid=%b scan_out=%b", m_valid, ch_restore_valid, scan_out);
    $display("FOUR_STATE FIRST awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b", s_axi_awready,
             s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq);
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("FOUR_STATE RESULT core_from_edge=%0d axi_from_edge=%0d samples=%0d idle_cycles=%0d unknown=%0d",
             core_from, axi_from, samples, IDLE_CYCLES, failures);
    $finish(0);
  end

endmodule

`default_nettype wire
