// Merge sequencer that drains complete data sets to the decoder in codeword order.
`default_nettype none

module tsm_merge (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [3:0]   rotation,
  input  wire         complete_valid,
  input  wire         complete_half,
  output wire         drain_done,
  output wire         drain_half,
  output wire         read_valid,
  output wire [3:0]   read_track,
  output wire         read_half,
  output wire [6:0]   read_row,
  input  wire [31:0]  read_word_south,    // read chain of slices 1, 0, 2 and 3
  input  wire         read_valid_south,
  input  wire [31:0]  read_word_north,    // read chain of slices 7, 6, 4 and 5
  input  wire         read_valid_north,
  input  wire [3:0]   erasure_region0,
  input  wire [3:0]   erasure_region1,
  output wire [31:0]  m_data,
  output wire [3:0]   m_erasure,
  output wire         m_valid,
  input  wire         m_ready,
  output wire [7:0]   sets_drained
);

  // A credit comes back nine cycles after its read is issued, so nine credits keep one read
  // per cycle. The output register holds one word, so eight buffer entries take the rest.
  localparam int CREDITS = 9;
  localparam int BUFFER_DEPTH = 8;

  // DRAIN QUEUE

  logic pending;
  logic pending_half;
  logic active;
  logic active_half;
  logic start;
  logic last_done;

  assign start = pending && !active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      pending_half <= 1'b0;
    end else if (complete_valid) begin
      pending <= 1'b1;
      pending_half <= complete_half;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      active_half <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      active_half <= pending_half;
    end else if (last_done) begin
      active <= 1'b0;
    end
  end

  // SEQUENCER

  logic [3:0]  rotation_copy;
  logic [10:0] position;   // row and codeword pair
  logic        issued_all;
  logic [3:0]  credit;
  logic        transferred;
  logic        issue;

  assign issue = active && !issued_all && (credit != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation_copy <= '0;
      position <= '0;
      issued_all <= 1'b0;
    end else if (start) begin
      rotation_copy <= rotation;
      position <= '0;
      issued_all <= 1'b0;
    end else if (issue) begin
      position <= position + 11'd1;
      issued_all <= position == 11'h7ff;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 4'(CREDITS);
    end else begin
      credit <= credit - {3'b000, issue} + {3'b000, transferred};
    end
  end

  // READ-POSITION BUS

  logic       bus_valid;
  logic [3:0] bus_track;
  logic       bus_half;
  logic [6:0] bus_row;
  logic       bus_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_track <= '0;
      bus_half <= 1'b0;
      bus_row <= '0;
      bus_last <= 1'b0;
    end else if (issue) begin
      bus_track <= position[3:0] + rotation_copy;
      bus_half <= active_half;
      bus_row <= position[10:4];
      bus_last <= position == 11'h7ff;
    end
  end

  assign read_valid = bus_valid;
  assign read_track = bus_track;
  assign read_half = bus_half;
  assign read_row = bus_row;

  // READ ALIGNMENT

  logic stage_1_last;
  logic stage_2_last;
  logic stage_3_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_1_last <= 1'b0;
      stage_2_last <= 1'b0;
      stage_3_last <= 1'b0;
    end else begin
      stage_1_last <= bus_valid && bus_last;
      stage_2_last <= stage_1_last;
      stage_3_last <= stage_2_last;
    end
  end

  // The last erasure lookup of the set is registered at this edge.
  assign last_done = stage_3_last;

  // DRAIN END

  logic       drain_done_pulse;
  logic [7:0] drained_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_done_pulse <= 1'b0;
    end else begin
      drain_done_pulse <= last_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained_count <= '0;
    end else if (last_done) begin
      drained_count <= drained_count + 8'd1;
    end
  end

  assign drain_done = drain_done_pulse;
  assign drain_half = active_half;
  assign sets_drained = drained_count;

  // READ WORD

  // Only one slice captures in a cycle, so the two chains are ORed.
  logic [31:0] final_word;
  logic        word_valid;
  logic [3:0]  word_erasure;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_word <= '0;
      word_valid <= 1'b0;
      word_erasure <= '0;
    end else begin
      final_word <= read_word_south | read_word_north;
      word_valid <= read_valid_south || read_valid_north;
      word_erasure <= erasure_region0 | erasure_region1;
    end
  end

  // SKID BUFFER

  logic [36*BUFFER_DEPTH-1:0] buffer_words;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill;
  logic        output_load;
  logic        pop;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic [35:0] entry;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else if (word_valid && (write_pointer == 3'(i))) begin
        entry <= {word_erasure, final_word};
      end
    end

    assign buffer_words[36*i +: 36] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + {2'b00, word_valid};
      read_pointer <= read_pointer + {2'b00, pop};
      fill <= fill + {3'b000, word_valid} - {3'b000, pop};
    end
  end

  // OUTPUT REGISTER

  // The live ready selects the load, so a refused word stays in place.
  logic [31:0] output_data;
  logic [3:0]  output_erasure;
  logic        output_valid;

  assign output_load = !output_valid || m_ready;
  assign pop = output_load && (fill != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= fill != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_data <= '0;
      output_erasure <= '0;
    end else if (pop) begin
      output_data <= buffer_words[36*read_pointer +: 32];
      output_erasure <= buffer_words[36*read_pointer+32 +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transferred <= 1'b0;
    end else begin
      transferred <= output_valid && m_ready;
    end
  end

  assign m_data = output_data;
  assign m_erasure = output_erasure;
  assign m_valid = output_valid;

endmodule

`default_nettype wire
