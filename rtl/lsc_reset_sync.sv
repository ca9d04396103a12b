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

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
