// ============================================================================
// enable_first.v       Netlist with the port in a load enable
// ============================================================================

module top(clk, ready, valid, data, q);
  input clk;
  input ready;
  input valid;
  input data;
  output q;
  wire load;
  wire load_b;
  wire d;
  wire qn;
  wire gclk;
  OR2x2_ASAP7_75t_R u_load (
    .Y(load),
    .A(ready),
    .B(valid)
  );
  BUFx4_ASAP7_75t_R u_buf (
    .Y(load_b),
    .A(load)
  );
  AO22x1_ASAP7_75t_R u_mux (
    .Y(d),
    .A1(load_b),
    .A2(data),
    .B1(valid),
    .B2(q)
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
  ICGx2_ASAP7_75t_R u_gate (
    .GCLK(gclk),
    .CLK(clk),
    .ENA(ready),
    .SE(valid)
  );
endmodule
