// ------------------------------------------------------------------------------
// rseq_port_top.v  launch and capture registers around the block
// ------------------------------------------------------------------------------

module rseq_port_top (core_clk, pclk, scan_clk, scan_side_clk, scan_mode, scan_en, hold_data);
    input core_clk;
    input pclk;
    input scan_clk;
    input scan_side_clk;
    input scan_mode;
    input scan_en;
    input hold_data;

    wire core_side;
    wire apb_side;
    wire scan_side;
    wire scan_root;
    wire [127:0] fab0_data;
    wire [127:0] fab1_data;
    wire [127:0] fab2_data;
    wire fab0_valid;
    wire fab2_valid;
    wire fab2_head;
    wire fab0_credit;
    wire fab3_credit;
    wire eg_ready;
    wire eg_valid;
    wire [511:0] eg_data;
    wire [11:0] apb_paddr;
    wire [31:0] apb_pwdata;
    wire apb_psel;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire [15:0] scan_in;
    wire [15:0] scan_out;
    wire launch_fab2_data_119_q;
    wire launch_fab0_data_2_q;
    wire launch_fab1_data_89_q;
    wire launch_fab2_valid_q;
    wire launch_fab0_valid_q;
    wire launch_fab2_head_q;
    wire launch_eg_ready_q;
    wire launch_apb_paddr_7_q;
    wire launch_apb_pwdata_0_q;
    wire launch_apb_psel_q;
    wire launch_scan_in_15_q;
    wire launch_scan_in_10_q;
    wire launch_fab0_data_52_q;
    wire launch_scan_in_5_q;

    // ==========================================================================
    // Clock buffers
    // ==========================================================================

    BUFx12f_ASAP7_75t_R clock_core (.A(core_clk), .Y(core_side));
    BUFx12f_ASAP7_75t_R clock_apb (.A(pclk), .Y(apb_side));
    BUFx12f_ASAP7_75t_R clock_scan (.A(scan_clk), .Y(scan_root));
    BUFx12f_ASAP7_75t_R clock_scan_side (.A(scan_side_clk), .Y(scan_side));

    // ==========================================================================
    // Block
    // ==========================================================================

    rseq u_rseq (
        .core_clk(core_side),
        .pclk(apb_side),
        .scan_clk(scan_root),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .fab0_data(fab0_data),
        .fab1_data(fab1_data),
        .fab2_data(fab2_data),
        .fab0_valid(fab0_valid),
        .fab2_valid(fab2_valid),
        .fab2_head(fab2_head),
        .fab0_credit(fab0_credit),
        .fab3_credit(fab3_credit),
        .eg_ready(eg_ready),
        .eg_valid(eg_valid),
        .eg_data(eg_data),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_psel(apb_psel),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .scan_in(scan_in),
        .scan_out(scan_out));

    // ==========================================================================
    // Launch registers and the port drivers of the interface budget
    // ==========================================================================

    DFFHQNx1_ASAP7_75t_R launch_fab2_data_119 (.CLK(core_side), .D(hold_data), .QN(launch_fab2_data_119_q));
    BUFx2_ASAP7_75t_R drive_fab2_data_119 (.A(launch_fab2_data_119_q), .Y(fab2_data[119]));
    DFFHQNx1_ASAP7_75t_R launch_fab0_data_2 (.CLK(core_side), .D(hold_data), .QN(launch_fab0_data_2_q));
    BUFx2_ASAP7_75t_R drive_fab0_data_2 (.A(launch_fab0_data_2_q), .Y(fab0_data[2]));
    DFFHQNx1_ASAP7_75t_R launch_fab0_data_52 (.CLK(core_side), .D(hold_data), .QN(launch_fab0_data_52_q));
    BUFx2_ASAP7_75t_R drive_fab0_data_52 (.A(launch_fab0_data_52_q), .Y(fab0_data[52]));
    DFFHQNx1_ASAP7_75t_R launch_fab1_data_89 (.CLK(core_side), .D(hold_data), .QN(launch_fab1_data_89_q));
    BUFx2_ASAP7_75t_R drive_fab1_data_89 (.A(launch_fab1_data_89_q), .Y(fab1_data[89]));
    DFFHQNx1_ASAP7_75t_R launch_fab2_valid (.CLK(core_side), .D(hold_data), .QN(launch_fab2_valid_q));
    BUFx2_ASAP7_75t_R drive_fab2_valid (.A(launch_fab2_valid_q), .Y(fab2_valid));
    DFFHQNx1_ASAP7_75t_R launch_fab0_valid (.CLK(core_side), .D(hold_data), .QN(launch_fab0_valid_q));
    BUFx2_ASAP7_75t_R drive_fab0_valid (.A(launch_fab0_valid_q), .Y(fab0_valid));
    DFFHQNx1_ASAP7_75t_R launch_fab2_head (.CLK(core_side), .D(hold_data), .QN(launch_fab2_head_q));
    BUFx2_ASAP7_75t_R drive_fab2_head (.A(launch_fab2_head_q), .Y(fab2_head));
    DFFHQNx1_ASAP7_75t_R launch_eg_ready (.CLK(core_side), .D(hold_data), .QN(launch_eg_ready_q));
    BUFx2_ASAP7_75t_R drive_eg_ready (.A(launch_eg_ready_q), .Y(eg_ready));
    DFFHQNx1_ASAP7_75t_R launch_apb_paddr_7 (.CLK(apb_side), .D(hold_data), .QN(launch_apb_paddr_7_q));
    BUFx2_ASAP7_75t_R drive_apb_paddr_7 (.A(launch_apb_paddr_7_q), .Y(apb_paddr[7]));
    DFFHQNx1_ASAP7_75t_R launch_apb_pwdata_0 (.CLK(apb_side), .D(hold_data), .QN(launch_apb_pwdata_0_q));
    BUFx2_ASAP7_75t_R drive_apb_pwdata_0 (.A(launch_apb_pwdata_0_q), .Y(apb_pwdata[0]));
    DFFHQNx1_ASAP7_75t_R launch_apb_psel (.CLK(apb_side), .D(hold_data), .QN(launch_apb_psel_q));
    BUFx2_ASAP7_75t_R drive_apb_psel (.A(launch_apb_psel_q), .Y(apb_psel));
    DFFHQNx1_ASAP7_75t_R launch_scan_in_15 (.CLK(scan_side), .D(hold_data), .QN(launch_scan_in_15_q));
    BUFx2_ASAP7_75t_R drive_scan_in_15 (.A(launch_scan_in_15_q), .Y(scan_in[15]));
    DFFHQNx1_ASAP7_75t_R launch_scan_in_10 (.CLK(scan_side), .D(hold_data), .QN(launch_scan_in_10_q));
    BUFx2_ASAP7_75t_R drive_scan_in_10 (.A(launch_scan_in_10_q), .Y(scan_in[10]));
    DFFHQNx1_ASAP7_75t_R launch_scan_in_5 (.CLK(scan_side), .D(hold_data), .QN(launch_scan_in_5_q));
    BUFx2_ASAP7_75t_R drive_scan_in_5 (.A(launch_scan_in_5_q), .Y(scan_in[5]));

    // ==========================================================================
    // Capture registers
    // ==========================================================================

    DFFHQNx1_ASAP7_75t_R capture_fab0_credit (.CLK(core_side), .D(fab0_credit), .QN());
    DFFHQNx1_ASAP7_75t_R capture_fab3_credit (.CLK(core_side), .D(fab3_credit), .QN());
    DFFHQNx1_ASAP7_75t_R capture_eg_data_73 (.CLK(core_side), .D(eg_data[73]), .QN());
    DFFHQNx1_ASAP7_75t_R capture_eg_data_91 (.CLK(core_side), .D(eg_data[91]), .QN());
    DFFHQNx1_ASAP7_75t_R capture_eg_data_414 (.CLK(core_side), .D(eg_data[414]), .QN());
    DFFHQNx1_ASAP7_75t_R capture_eg_valid (.CLK(core_side), .D(eg_valid), .QN());
    DFFHQNx1_ASAP7_75t_R capture_apb_prdata_12 (.CLK(apb_side), .D(apb_prdata[12]), .QN());
    DFFHQNx1_ASAP7_75t_R capture_apb_pready (.CLK(apb_side), .D(apb_pready), .QN());
    DFFHQNx1_ASAP7_75t_R capture_scan_out_15 (.CLK(scan_side), .D(scan_out[15]), .QN());
    DFFHQNx1_ASAP7_75t_R capture_scan_out_3 (.CLK(scan_side), .D(scan_out[3]), .QN());

endmodule
