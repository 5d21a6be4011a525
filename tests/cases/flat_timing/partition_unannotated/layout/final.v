// Small partition for the flat timing check: one clock buffer and one flop
module cdu_partition (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire clk_local;
  wire reset_high;

  sg13g2_buf_2 clock_buffer (.A(clk_core), .X(clk_local));
  sg13g2_tiehi reset_tie (.L_HI(reset_high));
  sg13g2_dfrbpq_1 capture (.D(d), .CLK(clk_local), .RESET_B(reset_high), .Q(q));
endmodule
