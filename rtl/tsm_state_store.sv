// Input registers of one read channel, its saved state and the restore output register.
`default_nettype none

module tsm_state_store (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // Read channel
  input  wire [7:0]  ch_byte,
  input  wire        ch_byte_valid,
  input  wire        ch_resync,
  input  wire        ch_dropout,
  input  wire [31:0] ch_state,
  output logic [31:0] ch_restore_state,
  output logic        ch_restore_valid,

  // Lane to the front end
  output logic [7:0] lane_byte,
  output logic       lane_valid,
  output logic       lane_resync,
  output logic       lane_dropout,
  output logic       frequency_serial
);

  // INPUT REGISTERS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_byte <= '0;
      lane_valid <= 1'b0;
      lane_resync <= 1'b0;
      lane_dropout <= 1'b0;
    end else begin
      lane_byte <= ch_byte;
      lane_valid <= ch_byte_valid;
      lane_resync <= ch_resync;
      lane_dropout <= ch_dropout;
    end
  end

  // SAVED STATE

  // The input register of ch_state loads only on ch_dropout, so it is the saved state itself
  logic [31:0] saved_state;
  logic        saved_clock;

  tsm_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (ch_dropout || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (saved_clock)
  );

  always_ff @(posedge saved_clock) begin
    if (!reset_n) begin
      saved_state <= '0;
    end else begin
      saved_state <= ch_state;
    end
  end

  // RESTORE

  // Input register at E1, read stage at E2, output register at E3
  logic read_stage;
  logic restore_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_stage <= 1'b0;
      ch_restore_valid <= 1'b0;
    end else begin
      read_stage <= lane_resync;
      ch_restore_valid <= read_stage;
    end
  end

  tsm_clock_gate u_restore_gate (
    .clk         (clk),
    .enable      (read_stage || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (restore_clock)
  );

  always_ff @(posedge restore_clock) begin
    if (!reset_n) begin
      ch_restore_state <= '0;
    end else begin
      ch_restore_state <= saved_state;
    end
  end

  // SERIAL FREQUENCY

  // Bit i of the frequency leaves in the (i + 1)th cycle after the lane_dropout cycle,
  // then the index rests at 0.
  logic [3:0]  bit_index;
  logic [15:0] saved_frequency;

  assign saved_frequency = saved_state[15:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bit_index <= '0;
    end else if (lane_dropout) begin
      bit_index <= 4'd1;
    end else if (bit_index != '0) begin
      bit_index <= bit_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frequency_serial <= 1'b0;
    end else if (lane_dropout) begin
      frequency_serial <= saved_frequency[0];
    end else begin
      frequency_serial <= saved_frequency[bit_index];
    end
  end

endmodule

`default_nettype wire
