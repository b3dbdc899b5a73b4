module tiny (VDD,
    clk,
    d,
    q);
 inout VDD;
 input clk;
 input [0:0] d;
 output [0:0] q;

 wire n1;

 BUFx2_ASAP7_75t_R u_buf (.A(d[0]),
    .Y(n1),
    .VDD(VDD));
 DFFHQNx1_ASAP7_75t_R \u_flop[0]  (.CLK(clk),
    .D(n1),
    .QN(q[0]),
    .VDD(VDD));
 FILLER_ASAP7_75t_R FILLER_0_1 (.VDD(VDD));
 TAPCELL_ASAP7_75t_R TAP_0_1 (.VDD(VDD));
endmodule
