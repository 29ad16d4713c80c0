// a small tile: two chains of scan flops, a synchronizer of two stages, a clock gate, fillers and a tap
module dm_tile (clk,
    en,
    d,
    q,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input en;
 input d;
 output q;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gclk;
 wire _00_;
 wire _01_;
 wire _02_;
 wire \u_lane.data[0]$_DFFE_PP_/QN ;

 ICGx1_ASAP7_75t_R \u_lane.clock_gate  (.CLK(clk),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_lane.data[0]$_DFFE_PP_  (.CLK(gclk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(_00_));
 SDFHx1_ASAP7_75t_R \u_lane.data[1]$_DFFE_PP_  (.CLK(gclk),
    .D(_00_),
    .SE(scan_en),
    .SI(_00_),
    .QN(_01_));
 SDFHx1_ASAP7_75t_R \u_reset_sync.u_sync_first  (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(_02_));
 SDFHx1_ASAP7_75t_R \u_reset_sync.u_sync_second  (.CLK(clk),
    .D(_02_),
    .SE(scan_en),
    .SI(_02_),
    .QN(q));
 INVx1_ASAP7_75t_R scan_out_inv0 (.A(_01_),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buf1 (.A(q),
    .Y(scan_out[1]));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
endmodule
