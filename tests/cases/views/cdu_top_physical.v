module cdu_top (clk_core,
    data_in,
    data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire clk_tree;
 wire launch;
 wire part_q;
 wire reset_high;

 sg13g2_buf_8 clock_root (.A(clk_core),
    .X(clk_tree));
 sg13g2_tiehi reset_tie (.L_HI(reset_high));
 sg13g2_dfrbpq_1 launch_flop (.CLK(clk_tree),
    .D(data_in),
    .RESET_B(reset_high),
    .Q(launch));
 cdu_partition u_part0 (.clk_core(clk_tree),
    .d({launch,
    launch}),
    .q(part_q));
 sg13g2_dfrbpq_1 collect_flop (.CLK(clk_tree),
    .D(part_q),
    .RESET_B(reset_high),
    .Q(data_out));
endmodule
