// Faulty reset synchronizer that never asserts reset, for the four-state check's own test.
module lsc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  assign rst_n_out = 1'b1;

endmodule
