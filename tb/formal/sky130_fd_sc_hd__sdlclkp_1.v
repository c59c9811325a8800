// Latch and AND of the kit's scan clock gate, for the formal tools alone.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enabled;

  always @* begin
    if (!CLK)
      enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;

endmodule
