// Excluded-cell report case: a drive-1 buffer behind a clock gate must fail the check
module weak_clock_buffer (clk_core, clk_bx, enable, scan_en, d, q);
  input clk_core;
  input clk_bx;
  input enable, scan_en, d;
  output [1:0] q;
  wire root, gated, leaf;
  sg13g2_buf_4 u_root (.A(clk_core), .X(root));
  sg13g2_slgcp_1 u_gate (.CLK(root), .GATE(enable), .SCE(scan_en), .GCLK(gated));
  sg13g2_buf_1 u_leaf (.A(gated), .X(leaf));
  sg13g2_dfrbpq_1 u_flop0 (.CLK(leaf), .D(d), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(clk_bx), .D(d), .RESET_B(1'b1), .Q(q[1]));
endmodule
