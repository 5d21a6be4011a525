// Excluded-cell report case: a four-high NAND must fail the check
module excluded_nand4 (clk_core, clk_bx, a, b, c, d, q);
  input clk_core;
  input clk_bx;
  input a, b, c, d;
  output q;
  wire n1;
  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk_core), .D(n1), .RESET_B(1'b1), .Q(q));
endmodule
