// a small cluster top: two tile instances, two top flops behind a clock gate in one chain, a filler
module dm_cluster (clk,
    en,
    d,
    q,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input en;
 input [1:0] d;
 output [1:0] q;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire gclk;
 wire _00_;
 wire [1:0] tile_q;

 dm_tile \g_tile[0].u_tile  (.clk(clk),
    .en(en),
    .d(d[0]),
    .q(tile_q[0]),
    .scan_en(scan_en),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 dm_tile \g_tile[1].u_tile  (.clk(clk),
    .en(en),
    .d(d[1]),
    .q(tile_q[1]),
    .scan_en(scan_en),
    .scan_in({scan_in[3],
    scan_in[2]}),
    .scan_out({scan_out[3],
    scan_out[2]}));
 ICGx1_ASAP7_75t_R \u_merge.clock_gate  (.CLK(clk),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_merge.out[0]$_DFF_P_  (.CLK(gclk),
    .D(tile_q[0]),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(_00_));
 SDFHx1_ASAP7_75t_R \u_merge.out[1]$_DFF_P_  (.CLK(gclk),
    .D(tile_q[1]),
    .SE(scan_en),
    .SI(_00_),
    .QN(q[1]));
 INVx1_ASAP7_75t_R q0_inv (.A(_00_),
    .Y(q[0]));
 BUFx2_ASAP7_75t_R scan_out_buf4 (.A(q[1]),
    .Y(scan_out[4]));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
