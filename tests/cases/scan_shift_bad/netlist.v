module fpn_merge (cfg_ack,
    cfg_clk,
    cfg_req,
    cfg_rst_n,
    cfg_we,
    clk,
    feat_tlast,
    feat_tready,
    feat_tvalid,
    out_tdest,
    out_tlast,
    out_tready,
    out_tvalid,
    rst_n,
    scan_en,
    skip_tlast,
    skip_tready,
    skip_tvalid,
    test_mode,
    wgt_tlast,
    wgt_tready,
    wgt_tvalid,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    feat_tdata,
    out_tdata,
    scan_in,
    scan_out,
    skip_tdata,
    wgt_tdata);
 output cfg_ack;
 input cfg_clk;
 input cfg_req;
 input cfg_rst_n;
 input cfg_we;
 input clk;
 input feat_tlast;
 output feat_tready;
 input feat_tvalid;
 output out_tdest;
 output out_tlast;
 input out_tready;
 output out_tvalid;
 input rst_n;
 input scan_en;
 input skip_tlast;
 output skip_tready;
 input skip_tvalid;
 input test_mode;
 input wgt_tlast;
 output wgt_tready;
 input wgt_tvalid;
 input [7:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 input [127:0] feat_tdata;
 output [63:0] out_tdata;
 input [11:0] scan_in;
 output [11:0] scan_out;
 input [63:0] skip_tdata;
 input [63:0] wgt_tdata;

 wire gated_clk;
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clk));
 wire chain0_0;
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(cfg_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(cfg_clk), .D(1'b0), .SE(scan_en), .SI(chain0_0), .QN(scan_out[0]));
 wire chain1_0;
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_0), .QN(scan_out[1]));
 wire chain2_0;
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_0), .QN(scan_out[2]));
 wire chain3_0;
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
 wire chain3_flipped;
 INVx1_ASAP7_75t_R chain3_flip (.A(chain3_0), .Y(chain3_flipped));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_flipped), .QN(scan_out[3]));
 wire chain4_0;
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_0));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_0), .QN(scan_out[4]));
 wire chain5_0;
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_0));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_0), .QN(scan_out[5]));
 wire chain6_0;
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_0));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_0), .QN(scan_out[6]));
 wire chain7_0;
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_0));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(chain7_0), .QN(scan_out[7]));
 wire chain8_0;
 SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_0));
 SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_0), .QN(scan_out[8]));
 wire chain9_0;
 SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_0));
 SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain9_0), .QN(scan_out[9]));
 wire chain10_0;
 SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_0));
 SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_0), .QN(scan_out[10]));
 wire chain11_0;
 SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_0));
 SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_0), .QN(scan_out[11]));
 assign cfg_ack = 1'b0;
 assign feat_tready = 1'b0;
 assign skip_tready = 1'b0;
 assign wgt_tready = 1'b0;
 assign out_tvalid = 1'b0;
 assign out_tlast = 1'b0;
 assign out_tdest = 1'b0;
 assign cfg_rdata = 32'h0;
 assign out_tdata = 64'h0;
endmodule
