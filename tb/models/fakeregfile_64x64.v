module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wdata_in,
  wmask_in,
  wen_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             wclk;

  reg [63:0] mem [0:63];
  integer    word;

  // READ PORT
  // The output holds its value in cycles without a read. A read of the
  // address written in the same cycle returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx)
      mem[waddr_in] <= {64{1'bx}};
    else if (wen_in !== 1'b0)
      for (word = 0; word < 64; word = word + 1)
        mem[word] <= {64{1'bx}};
  end

endmodule
