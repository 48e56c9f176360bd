// clk for a scope with one clock: it changes at every step of the prover, so
// an input or reset can still change in either phase of every cycle
module formal_clock (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
