// Clock gate of the kit for the formal check, where a clock is high only in the
// step of its edge: the latch then passes the enable of that same step
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
