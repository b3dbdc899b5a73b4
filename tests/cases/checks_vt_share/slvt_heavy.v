// ------------------------------------------------------------------------------
// slvt_heavy.v     Hierarchical netlist, three SLVT cells of four
// ------------------------------------------------------------------------------
module slvt_heavy (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_SL \u_a.stage$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(n1)
  );
  inverter_pair u_pair (.a(n1), .y(n2));
  INVx1_ASAP7_75t_R _003_ (.A(n2), .Y(q));
endmodule

module inverter_pair (a, y);
  input a;
  output y;
  wire mid;
  INVx1_ASAP7_75t_SL _001_ (.A(a), .Y(mid));
  INVx1_ASAP7_75t_SL _002_ (.A(mid), .Y(y));
endmodule
