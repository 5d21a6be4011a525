// Small scan netlist with chain 5 stitched past its middle flop
module cdu_partition (clk_core, clk_bx, rst_core_n, rst_bx_n, test_mode, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_bx;
  input rst_core_n;
  input rst_bx_n;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire gated_clock;
  wire held_low;
  wire [1:0] bx_q;

  sg13g2_tielo tie (.L_LO(held_low));
  sg13g2_slgcp_1 gate (.GATE(held_low), .SCE(scan_en), .CLK(clk_core), .GCLK(gated_clock));

  sg13g2_sdfrbpq_1 bx_0 (.CLK(clk_bx), .D(held_low), .RESET_B(rst_bx_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(bx_q[0]));
  sg13g2_sdfrbpq_1 bx_1 (.CLK(clk_bx), .D(held_low), .RESET_B(rst_bx_n), .SCD(bx_q[0]), .SCE(scan_en), .Q(bx_q[1]));
  assign scan_out[0] = bx_q[1];

  genvar chain;
  generate
    for (chain = 1; chain < 16; chain = chain + 1) begin : gen_chain
      wire [2:0] q;
      sg13g2_sdfrbpq_1 first (.CLK(gated_clock), .D(held_low), .RESET_B(rst_core_n), .SCD(scan_in[chain]), .SCE(scan_en), .Q(q[0]));
      sg13g2_sdfrbpq_1 middle (.CLK(gated_clock), .D(held_low), .RESET_B(rst_core_n), .SCD(q[0]), .SCE(scan_en), .Q(q[1]));
      sg13g2_sdfrbpq_1 last (.CLK(gated_clock), .D(held_low), .RESET_B(rst_core_n), .SCD(chain == 5 ? q[0] : q[1]), .SCE(scan_en), .Q(q[2]));
      assign scan_out[chain] = q[2];
    end
  endgenerate
endmodule
