// Two-stage reset synchronizer, bypassed in test mode.
module lsc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The scan flops of the kit have no asynchronous reset, so assertion is
  // synchronized too and the logic behind enters reset two cycles late.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The bypass is built from kit cells because synthesis maps a plain mux to a
  // glitch-free gate with a redundant term, through which the raw reset still
  // reaches the flops when test_mode is held low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
