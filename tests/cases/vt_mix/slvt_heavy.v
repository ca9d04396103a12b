// Three of the seven logic cells are SLVT (43%), over the limit of 28%.
module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv_fast (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf_fast (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv_low (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n6), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram7_256x32 u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'h00), .wd_in(32'h0), .rd_out());
endmodule
