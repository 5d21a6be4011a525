module cdu_partition (clk_core,
    d);
 input clk_core;
 input [1:0] d;

 wire both_held;
 wire clk_local;
 wire q_held;
 wire \q_dropped ;
 wire reset_high;
 wire \held[0] ;
 wire \held[1] ;

 sg13g2_buf_2 clock_buffer (.A(clk_core),
    .X(clk_local));
 sg13g2_tiehi reset_tie (.L_HI(reset_high));
 sg13g2_dfrbpq_1 capture_0 (.CLK(clk_local),
    .D(d[0]),
    .RESET_B(reset_high),
    .Q(\held[0] ));
 sg13g2_dfrbpq_1 capture_1 (.CLK(clk_local),
    .D(d[1]),
    .RESET_B(reset_high),
    .Q(\held[1] ));
 sg13g2_and2_1 combine (.A(\held[0] ),
    .B(\held[1] ),
    .X(both_held));
 sg13g2_dfrbpq_1 capture_q (.CLK(clk_local),
    .D(both_held),
    .RESET_B(reset_high),
    .Q(q_held));
 sg13g2_buf_2 output_buffer (.A(q_held),
    .X(\q_dropped ));
endmodule
