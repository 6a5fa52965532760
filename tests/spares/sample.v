module spare_sample (core_clk,
    data_in,
    scan_en,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 input scan_en;
 output data_out;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clknet_0_core_clk;
 wire net_data_in;
 wire net_first;
 wire net_hold;
 wire net_invert;
 wire net_logic;
 wire net_middle;
 wire net_scan_en;
 wire net_scan_in;
 wire net_spare_0;
 wire net_spare_1;
 wire net_tie_hi_0;
 wire net_tie_hi_1;
 wire net_tie_lo_0;
 wire net_tie_lo_1;
 wire net_inv_0;
 wire net_nand2_0;
 wire net_inv_1;
 wire net_nand2_1;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 SDFHx1_ASAP7_75t_R \g_spare[0].u_group.g_ff[0].u_ff  (.CLK(clknet_0_core_clk),
    .QN(net_spare_0),
    .D(net_tie_lo_0),
    .SE(net_scan_en),
    .SI(net_hold));
 INVx1_ASAP7_75t_R \g_spare[0].u_group.u_inv  (.A(net_tie_lo_0),
    .Y(net_inv_0));
 NAND2x1_ASAP7_75t_R \g_spare[0].u_group.u_nand2  (.A(net_tie_lo_0),
    .B(net_tie_lo_0),
    .Y(net_nand2_0));
 TIEHIx1_ASAP7_75t_R \g_spare[0].u_group.u_tie_hi  (.H(net_tie_hi_0));
 TIELOx1_ASAP7_75t_R \g_spare[0].u_group.u_tie_lo  (.L(net_tie_lo_0));
 SDFHx1_ASAP7_75t_R \g_spare[1].u_group.g_ff[0].u_ff  (.CLK(clknet_0_core_clk),
    .QN(net_spare_1),
    .D(net_tie_lo_1),
    .SE(net_scan_en),
    .SI(net_middle));
 INVx1_ASAP7_75t_R \g_spare[1].u_group.u_inv  (.A(net_tie_lo_1),
    .Y(net_inv_1));
 NAND2x1_ASAP7_75t_R \g_spare[1].u_group.u_nand2  (.A(net_tie_lo_1),
    .B(net_tie_lo_1),
    .Y(net_nand2_1));
 TIEHIx1_ASAP7_75t_R \g_spare[1].u_group.u_tie_hi  (.H(net_tie_hi_1));
 TIELOx1_ASAP7_75t_R \g_spare[1].u_group.u_tie_lo  (.L(net_tie_lo_1));
 HB1xp67_ASAP7_75t_R hold_0 (.A(net_first),
    .Y(net_hold));
 BUFx2_ASAP7_75t_R port_buffer_data_in (.A(data_in),
    .Y(net_data_in));
 BUFx2_ASAP7_75t_R port_buffer_scan_en (.A(scan_en),
    .Y(net_scan_en));
 BUFx2_ASAP7_75t_R port_buffer_scan_in (.A(scan_in[0]),
    .Y(net_scan_in));
 SDFHx1_ASAP7_75t_R r_first (.CLK(clknet_0_core_clk),
    .QN(net_first),
    .D(net_data_in),
    .SE(net_scan_en),
    .SI(net_scan_in));
 SDFHx1_ASAP7_75t_R r_last (.CLK(clknet_0_core_clk),
    .QN(data_out),
    .D(net_invert),
    .SE(net_scan_en),
    .SI(net_spare_1));
 SDFHx1_ASAP7_75t_R r_middle (.CLK(clknet_0_core_clk),
    .QN(net_middle),
    .D(net_logic),
    .SE(net_scan_en),
    .SI(net_spare_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(data_out),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R u_invert (.A(net_middle),
    .Y(net_invert));
 NAND2xp5_ASAP7_75t_R u_logic (.A(net_first),
    .B(data_out),
    .Y(net_logic));
endmodule
