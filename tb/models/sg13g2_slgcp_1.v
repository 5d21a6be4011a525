// Clock gate of the kit, for the testbench's own RTL runs
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  // The enable is taken at the falling edge, where the kit's latch closes.
  // A transparent latch in front of the AND lets Verilator see the new
  // enable at the same rising edge.
  reg enable = 1'b0;

  always @(negedge CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
