module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];
  integer    word;

  // A write stores the word and leaves the output alone. The output holds
  // its value until the next read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0) begin
      rd_out <= {32{1'bx}};
      if (^addr_in !== 1'bx && we_in !== 1'b0)
        mem[addr_in] <= {32{1'bx}};
      else if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {32{1'bx}};
    end
  end

endmodule
