// Faulty reset synchronizer that never asserts reset, for the four-state check's own test.
module lsc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  assign rst_n_out = 1'b1;

endmodule
