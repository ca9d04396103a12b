// Small stand-in netlist of the top with scan and ring faults, for the gate-level benches' own tests.
// Its scan outputs come straight from flops without reset, which the four-state check must find.
module unakite_lsc (
  input  wire         clk,
  input  wire         axi_clk,
  input  wire         rst_n,
  input  wire         axi_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  output wire         irq,
  input  wire         ring_in_valid,
  input  wire [575:0] ring_in_data,
  output wire         ring_out_valid,
  output wire [575:0] ring_out_data,
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [11:0]  axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,
  input  wire         req_valid,
  output wire         req_ready,
  input  wire         req_write,
  input  wire [7:0]   req_tag,
  input  wire [2:0]   req_rank,
  input  wire [4:0]   req_bank,
  input  wire [16:0]  req_row,
  input  wire [6:0]   req_col,
  input  wire         req_half,
  output wire         wd_req_valid,
  output wire [7:0]   wd_req_tag,
  input  wire         wd_rsp_valid,
  input  wire [511:0] wd_rsp_data,
  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [7:0]   cpl_tag,
  output wire         cpl_write,
  output wire         cpl_error,
  output wire [511:0] cpl_data,
  output wire         sch0_cmd_valid,
  output wire         sch0_cmd_write,
  output wire [2:0]   sch0_cmd_rank,
  output wire [4:0]   sch0_cmd_bank,
  output wire [16:0]  sch0_cmd_row,
  output wire [6:0]   sch0_cmd_col,
  output wire         sch0_cmd_bc8,
  output wire         sch0_cmd_half,
  output wire         sch0_cmd_paired,
  output wire [5:0]   sch0_cmd_id,
  input  wire         sch0_credit,
  input  wire         sch0_rd_issue,
  input  wire [5:0]   sch0_rd_id,
  input  wire         sch0_wr_issue,
  input  wire [5:0]   sch0_wr_id,
  output wire         sch1_cmd_valid,
  output wire         sch1_cmd_write,
  output wire [2:0]   sch1_cmd_rank,
  output wire [4:0]   sch1_cmd_bank,
  output wire [16:0]  sch1_cmd_row,
  output wire [6:0]   sch1_cmd_col,
  output wire         sch1_cmd_bc8,
  output wire         sch1_cmd_half,
  output wire         sch1_cmd_paired,
  output wire [5:0]   sch1_cmd_id,
  input  wire         sch1_credit,
  input  wire         sch1_rd_issue,
  input  wire [5:0]   sch1_rd_id,
  input  wire         sch1_wr_issue,
  input  wire [5:0]   sch1_wr_id,
  output wire [319:0] dfi0_wrdata,
  output wire         dfi0_wrdata_en,
  input  wire [319:0] dfi0_rddata,
  input  wire         dfi0_rddata_valid,
  output wire [319:0] dfi1_wrdata,
  output wire         dfi1_wrdata_en,
  input  wire [319:0] dfi1_rddata,
  input  wire         dfi1_rddata_valid
);

  wire tie_low;
  wire gated_clk;
  wire open_net;
  wire [2:0] c0;
  wire [2:0] c1;
  wire [3:0] c2;
  wire [2:0] c3;
  wire [2:0] c4;
  wire [2:0] c5;
  wire [2:0] c6;
  wire [2:0] c7;
  wire lockup_q;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));

  // SCAN CHAINS
  // Three flops a chain. Chain 2 has a fourth flop that the chain report
  // leaves out, and chain 5 is cut at its second flop. Chain 1 runs on a
  // gated clock and chain 7 crosses to axi_clk through a lockup latch.
  SDFHx1_ASAP7_75t_R c0_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(c0[0]));
  SDFHx1_ASAP7_75t_R c0_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c0[0]), .QN(c0[1]));
  SDFHx1_ASAP7_75t_R c0_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c0[1]), .QN(c0[2]));

  ICGx2_ASAP7_75t_R u_gate (.CLK(clk), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R c1_0 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(c1[0]));
  SDFHx1_ASAP7_75t_R c1_1 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(c1[0]), .QN(c1[1]));
  SDFHx1_ASAP7_75t_R c1_2 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(c1[1]), .QN(c1[2]));

  SDFHx1_ASAP7_75t_R c2_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(c2[0]));
  SDFHx1_ASAP7_75t_R c2_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c2[0]), .QN(c2[1]));
  SDFHx1_ASAP7_75t_R c2_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c2[1]), .QN(c2[2]));
  SDFHx1_ASAP7_75t_R c2_3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c2[2]), .QN(c2[3]));

  SDFHx1_ASAP7_75t_R c3_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(c3[0]));
  SDFHx1_ASAP7_75t_R c3_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c3[0]), .QN(c3[1]));
  SDFHx1_ASAP7_75t_R c3_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c3[1]), .QN(c3[2]));

  SDFHx1_ASAP7_75t_R c4_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(c4[0]));
  SDFHx1_ASAP7_75t_R c4_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c4[0]), .QN(c4[1]));
  SDFHx1_ASAP7_75t_R c4_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c4[1]), .QN(c4[2]));

  SDFHx1_ASAP7_75t_R c5_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(c5[0]));
  SDFHx1_ASAP7_75t_R c5_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(open_net), .QN(c5[1]));
  SDFHx1_ASAP7_75t_R c5_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c5[1]), .QN(c5[2]));

  SDFHx1_ASAP7_75t_R c6_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(c6[0]));
  SDFHx1_ASAP7_75t_R c6_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c6[0]), .QN(c6[1]));
  SDFHx1_ASAP7_75t_R c6_2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c6[1]), .QN(c6[2]));

  SDFHx1_ASAP7_75t_R c7_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(c7[0]));
  SDFHx1_ASAP7_75t_R c7_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c7[0]), .QN(c7[1]));
  DLLx1_ASAP7_75t_R scan_lockup_7_1 (.CLK(clk), .D(c7[1]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R c7_2 (.CLK(axi_clk), .D(tie_low), .SE(scan_en), .SI(lockup_q), .QN(c7[2]));

  assign scan_out = {c7[2], c6[2], c5[2], c4[2], c3[2], c2[3], c1[2], c0[2]};

  // RING
  // Two stages of plain flops, with the second stage cleared while rst_n
  // is low, which a ring without reset must never do.
  wire [576:0] ring_in;
  wire [576:0] stage1_n;
  wire [576:0] stage2_d;
  wire [576:0] ring_out;

  assign ring_in = {ring_in_valid, ring_in_data};

  genvar i;
  generate
    for (i = 0; i < 577; i = i + 1) begin : g_ring
      DFFHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(ring_in[i]), .QN(stage1_n[i]));
      AND2x2_ASAP7_75t_R u_clear (.A(stage1_n[i]), .B(rst_n), .Y(stage2_d[i]));
      DFFHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage2_d[i]), .QN(ring_out[i]));
    end
  endgenerate

  assign ring_out_valid = ring_out[576];
  assign ring_out_data = ring_out[575:0];

endmodule
