// kit cells that the RTL instantiates, as the kit's models behave
module sg13g2_and2_1 (output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_xnor2_1 (output wire Y, input wire A, input wire B);
  assign Y = ~(A ^ B);
endmodule

// clock gate: a latch open while CLK is low takes GATE | SCE
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic state;
  always_latch if (!CLK) state = GATE | SCE;
  assign GCLK = CLK & state;
endmodule
