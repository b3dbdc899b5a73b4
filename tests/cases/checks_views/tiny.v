module tiny (clk,
    d,
    q);
 input clk;
 input [0:0] d;
 output [0:0] q;

 wire n1;

 BUFx2_ASAP7_75t_R u_buf (.A(d[0]),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R \u_flop[0]  (.CLK(clk),
    .D(n1),
    .QN(q[0]));
endmodule
