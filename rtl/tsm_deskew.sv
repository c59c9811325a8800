// Deskew unit: sync reference, window bounds, stall and lead-out, data-set completion.
`default_nettype none

module tsm_deskew (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        ds_sync,
  input  wire [5:0]  window,
  input  wire [1:0]  lead_any,       // lead chain of each region
  input  wire [1:0]  passed_all,     // completion chain of each region
  input  wire        drain_done,
  input  wire        drain_half,
  output logic       window_on,
  output logic [9:0] bound_upper,
  output logic [9:0] bound_lower,
  output logic       stall,
  output logic       lead_out_pulse,
  output logic [1:0] frozen,
  output logic       oldest_half,    // oldest half that is not complete
  output logic       complete_valid,
  output logic       complete_half
);

  localparam logic [15:0] NOMINAL_INTERVAL = 16'd3072;   // 512 bytes at one byte every 6 cycles

  // SYNC INPUT

  logic sync_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_seen <= 1'b0;
    end else begin
      sync_seen <= ds_sync;
    end
  end

  // MEASURED INTERVAL

  // threshold is the interval length less 512, kept beside it for the reference step
  logic [15:0] interval;
  logic [15:0] threshold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      interval <= '0;
    end else if (sync_seen) begin
      interval <= 16'd1;
    end else if (interval != 16'hFFFF) begin
      interval <= interval + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= NOMINAL_INTERVAL - 16'd512;
    end else if (sync_seen) begin
      if (window_on && interval > NOMINAL_INTERVAL) begin
        threshold <= interval - 16'd512;
      end else begin
        threshold <= NOMINAL_INTERVAL - 16'd512;
      end
    end
  end

  // REFERENCE

  // Distributed-difference counter: 512 is added each cycle and the reference advances one
  // byte each time the sum reaches the interval length, so 512 bytes take one interval. The
  // step is registered before the reference moves, which delays the reference by one cycle.
  logic [15:0] accumulator;
  logic        step;
  logic        step_pending;
  logic [9:0]  reference_count;   // bytes since the last sync, saturating
  logic        reference_half;
  logic [9:0]  reference;
  logic [5:0]  window_copy;

  assign step = window_on && accumulator >= threshold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator <= '0;
      step_pending <= 1'b0;
    end else if (sync_seen) begin
      accumulator <= '0;
      step_pending <= 1'b0;
    end else begin
      step_pending <= step;
      if (step) begin
        accumulator <= accumulator - threshold;
      end else if (window_on) begin
        accumulator <= accumulator + 16'd512;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference_count <= '0;
      reference_half <= 1'b0;
      window_copy <= '0;
      window_on <= 1'b0;
    end else if (sync_seen) begin
      reference_count <= '0;
      reference_half <= window_on && !reference_half;
      window_copy <= window;
      window_on <= 1'b1;
    end else if (step_pending && reference_count != 10'h3FF) begin
      reference_count <= reference_count + 10'd1;
    end
  end

  assign reference = {reference_half ^ reference_count[9], reference_count[8:0]};

  // BOUNDS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_upper <= '0;
      bound_lower <= '0;
    end else begin
      bound_upper <= reference + 10'(window_copy);
      bound_lower <= reference - 10'(window_copy);
    end
  end

  // STALL AND LEAD-OUT

  // The stall is the plain OR of the lead chains, so the next SRAM write is blocked in this
  // cycle. The count restarts only after two free cycles in a row, which both tracks of a
  // macro need to empty their holding registers, so a stall that follows another one cycle
  // later is led out at once.
  logic [3:0] stall_count;   // stall cycles since the last two free cycles, saturating
  logic       free_before;   // no stall in the cycle before

  assign stall = lead_any != 2'b00;
  assign lead_out_pulse = stall && stall_count == 4'd15;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_before <= 1'b1;
    end else begin
      free_before <= !stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_count <= '0;
    end else if (stall && stall_count != 4'd15) begin
      stall_count <= stall_count + 4'd1;
    end else if (!stall && free_before) begin
      stall_count <= '0;
    end
  end

  // COMPLETION

  logic complete_now;

  // The reference must have left the half too, so that lagged tracks alone never complete
  // one half after another while the tape stands.
  assign complete_now = passed_all == 2'b11 && reference[9] != oldest_half && !frozen[oldest_half];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest_half <= 1'b0;
      complete_valid <= 1'b0;
      complete_half <= 1'b0;
    end else begin
      oldest_half <= oldest_half ^ complete_now;
      complete_valid <= complete_now;
      complete_half <= oldest_half;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_frozen
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        frozen[h] <= 1'b0;
      end else if (complete_now && oldest_half == 1'(h)) begin
        frozen[h] <= 1'b1;
      end else if (drain_done && drain_half == 1'(h)) begin
        frozen[h] <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
