// Two-stage reset synchronizer, bypassed in test mode. Release always passes
// both stages. With ASYNC_ASSERT, assertion reaches the output at once.
module lsc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage2;

  if (ASYNC_ASSERT) begin : g_async
    // The kit's only flop with asynchronous set and reset has QN alone. The
    // first stage is set (QN low) and the second reset (QN high) while
    // rst_n_in is low, so stage1 and the inverted QN of the second are low
    // from the assertion until the second and third edges after the release.
    logic stage1;
    logic stage2_n;

    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
      .CLK    (clk),
      .D      (1'b0),
      .SETN   (rst_n_in),
      .RESETN (1'b1),
      .QN     (stage1)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
      .CLK    (clk),
      .D      (stage1),
      .SETN   (1'b1),
      .RESETN (rst_n_in),
      .QN     (stage2_n)
    );

    INVx1_ASAP7_75t_R u_stage2_inverter (
      .A (stage2_n),
      .Y (stage2)
    );
  end else begin : g_sync
    // The scan flops of the kit have no asynchronous reset, so assertion is
    // synchronized too and the logic behind enters reset two cycles late.
    logic stage1;

    always_ff @(posedge clk) begin
      stage1 <= rst_n_in;
      stage2 <= stage1;
    end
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
