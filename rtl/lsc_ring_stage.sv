// One pipeline stage of the mesh data ring.
module lsc_ring_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  logic data_clk;

  // Neither flop group has a reset, so a reset of the block never drops
  // mesh traffic.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  lsc_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
