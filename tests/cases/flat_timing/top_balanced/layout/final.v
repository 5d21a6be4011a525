// Small top for the flat timing check: four partitions between two rows of flops
module cdu_top (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;
  wire clk_tree;
  wire reset_high;
  wire launch;
  wire [3:0] part_q;
  wire [3:0] collected;

  sg13g2_buf_8 clock_root (.A(clk_core), .X(clk_tree));
  sg13g2_tiehi reset_tie (.L_HI(reset_high));
  sg13g2_dfrbpq_1 launch_flop (.D(data_in), .CLK(clk_tree), .RESET_B(reset_high), .Q(launch));
  cdu_partition u_part0 (.clk_core(clk_tree), .d(launch), .q(part_q[0]));
  cdu_partition u_part1 (.clk_core(clk_tree), .d(launch), .q(part_q[1]));
  cdu_partition u_part2 (.clk_core(clk_tree), .d(launch), .q(part_q[2]));
  cdu_partition u_part3 (.clk_core(clk_tree), .d(launch), .q(part_q[3]));
  sg13g2_dfrbpq_1 collect_0 (.D(part_q[0]), .CLK(clk_tree), .RESET_B(reset_high), .Q(collected[0]));
  sg13g2_dfrbpq_1 collect_1 (.D(part_q[1]), .CLK(clk_tree), .RESET_B(reset_high), .Q(collected[1]));
  sg13g2_dfrbpq_1 collect_2 (.D(part_q[2]), .CLK(clk_tree), .RESET_B(reset_high), .Q(collected[2]));
  sg13g2_dfrbpq_1 collect_3 (.D(part_q[3]), .CLK(clk_tree), .RESET_B(reset_high), .Q(collected[3]));
  sg13g2_xor2_1 combine (.A(collected[0]), .B(collected[3]), .X(data_out));
endmodule
