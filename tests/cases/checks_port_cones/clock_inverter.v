// ============================================================================
// clock_inverter.v     Port through a clock inverter to the last select
// ============================================================================

module top(clk, ready, hold, load, q);
  input clk;
  input ready;
  input hold;
  input load;
  output q;
  wire ready_n;
  wire ready_b;
  wire d;
  wire qn;
  CKINVDCx16_ASAP7_75t_SL u_inv (
    .Y(ready_n),
    .A(ready)
  );
  BUFx24_ASAP7_75t_R u_buf (
    .Y(ready_b),
    .A(ready)
  );
  AO22x1_ASAP7_75t_R u_mux (
    .Y(d),
    .A1(ready_b),
    .A2(load),
    .B1(ready_n),
    .B2(hold)
  );
  DFFHQNx1_ASAP7_75t_R u_q (
    .QN(qn),
    .CLK(clk),
    .D(d)
  );
  INVx2_ASAP7_75t_R u_out (
    .Y(q),
    .A(qn)
  );
endmodule
