// A two-bit register behind a clock gate, a synchronizer with a reason, and a counter without one.
module ungated_counter (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clock;
  wire buffered_clock;
  wire root_clock;
  wire sync_first;
  wire [1:0] count_next;
  wire [1:0] count_q;

  BUFx2_ASAP7_75t_R u_clock_root (.A(clk), .Y(root_clock));
  ICGx2_ASAP7_75t_R \u_data.u_gate.u_cell  (.CLK(root_clock), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  BUFx4_ASAP7_75t_R u_clock_leaf (.A(gated_clock), .Y(buffered_clock));
  DFFHQNx1_ASAP7_75t_R \u_data.value[0]$_DFF_P_  (.CLK(buffered_clock), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_data.value[1]$_DFF_P_  (.CLK(gated_clock), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \u_sync.stage1$_DFF_P_  (.CLK(clk), .D(enable), .QN(sync_first));
  INVx1_ASAP7_75t_R u_count_invert (.A(count_q[0]), .Y(count_next[0]));
  XOR2xp5_ASAP7_75t_R u_count_carry (.A(count_q[0]), .B(count_q[1]), .Y(count_next[1]));
  DFFHQNx1_ASAP7_75t_R \u_counter.count[0]$_DFF_P_  (.CLK(root_clock), .D(count_next[0]), .QN(count_q[0]));
  DFFHQNx1_ASAP7_75t_R \u_counter.count[1]$_DFF_P_  (.CLK(root_clock), .D(count_next[1]), .QN(count_q[1]));
endmodule
