// Model of tsm_clock_gate for the equivalence check only: the gate passes the clock.
module tsm_clock_gate (input wire clk, input wire enable, input wire test_enable, output wire gated_clk);
  assign gated_clk = clk;
endmodule
