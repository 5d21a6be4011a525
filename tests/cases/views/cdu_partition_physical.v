module cdu_partition (clk_core,
    q,
    VDD,
    VSS,
    d);
 input clk_core;
 output q;
 inout VDD;
 inout VSS;
 input [1:0] d;

 wire both_held;
 wire clk_local;
 wire q_held;
 wire reset_high;
 wire \held[0] ;
 wire \held[1] ;

 sg13g2_buf_2 clock_buffer (.A(clk_core),
    .X(clk_local),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_tiehi reset_tie (.L_HI(reset_high),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbpq_1 capture_0 (.CLK(clk_local),
    .D(d[0]),
    .RESET_B(reset_high),
    .Q(\held[0] ),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbpq_1 capture_1 (.CLK(clk_local),
    .D(d[1]),
    .RESET_B(reset_high),
    .Q(\held[1] ),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_and2_1 combine (.A(\held[0] ),
    .B(\held[1] ),
    .X(both_held),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbpq_1 capture_q (.CLK(clk_local),
    .D(both_held),
    .RESET_B(reset_high),
    .Q(q_held),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_buf_2 output_buffer (.A(q_held),
    .X(q),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_fill_1 FILLER_0 (.VDD(VDD),
    .VSS(VSS));
endmodule
