// ------------------------------------------------------------------------------
// tiny_scan_gated_bad.v  A chain ending on a gate not held by scan mode
// ------------------------------------------------------------------------------
module tiny_scan_gated_bad (scan_clk, scan_mode, scan_en, scan_in, scan_out, data_in);
  input scan_clk;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire mode_n;
  wire mode_p;
  SDFHx1_ASAP7_75t_R \u_a.s\[0\]$_DFF_P_  (
    .CLK(scan_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(n1)
  );
  SDFHx1_ASAP7_75t_R \u_a.s\[1\]$_DFF_P_  (
    .CLK(scan_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(n1),
    .QN(n2)
  );
  SDFHx2_ASAP7_75t_SL \u_b.t$_DFF_P_  (
    .CLK(scan_clk),
    .D(n1),
    .SE(scan_en),
    .SI(n2),
    .QN(n3)
  );
  INVx1_ASAP7_75t_R mode_inverter_0 (
    .A(scan_mode),
    .Y(mode_n)
  );
  CKINVDCx5p33_ASAP7_75t_R mode_inverter_1 (
    .A(mode_n),
    .Y(mode_p)
  );
  AND2x2_ASAP7_75t_R scan_out_gate_0 (
    .A(n3),
    .B(scan_en),
    .Y(scan_out[0])
  );
  SDFHx1_ASAP7_75t_L c1_first (
    .CLK(scan_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(n4)
  );
  INVx1_ASAP7_75t_R scan_joint_1 (
    .A(n4),
    .Y(n5)
  );
  SDFHx1_ASAP7_75t_R c1_second (
    .CLK(scan_clk),
    .D(n2),
    .SE(scan_en),
    .SI(n5),
    .QN(n6)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (
    .A(n6),
    .Y(scan_out[1])
  );
endmodule
