// Scan shift through all eight chains of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam int FIT_RANGE = 4;
  localparam int MAX_LENGTH = 8192;

  // PORTS
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         irq;
  logic         ring_in_valid;
  logic [575:0] ring_in_data;
  logic         ring_out_valid;
  logic [575:0] ring_out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [7:0]   req_tag;
  logic [2:0]   req_rank;
  logic [4:0]   req_bank;
  logic [16:0]  req_row;
  logic [6:0]   req_col;
  logic         req_half;
  logic         wd_req_valid;
  logic [7:0]   wd_req_tag;
  logic         wd_rsp_valid;
  logic [511:0] wd_rsp_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [7:0]   cpl_tag;
  logic         cpl_write;
  logic         cpl_error;
  logic [511:0] cpl_data;
  logic         sch0_cmd_valid;
  logic         sch0_cmd_write;
  logic [2:0]   sch0_cmd_rank;
  logic [4:0]   sch0_cmd_bank;
  logic [16:0]  sch0_cmd_row;
  logic [6:0]   sch0_cmd_col;
  logic         sch0_cmd_bc8;
  logic         sch0_cmd_half;
  logic         sch0_cmd_paired;
  logic [5:0]   sch0_cmd_id;
  logic         sch0_credit;
  logic         sch0_rd_issue;
  logic [5:0]   sch0_rd_id;
  logic         sch0_wr_issue;
  logic [5:0]   sch0_wr_id;
  logic         sch1_cmd_valid;
  logic         sch1_cmd_write;
  logic [2:0]   sch1_cmd_rank;
  logic [4:0]   sch1_cmd_bank;
  logic [16:0]  sch1_cmd_row;
  logic [6:0]   sch1_cmd_col;
  logic         sch1_cmd_bc8;
  logic         sch1_cmd_half;
  logic         sch1_cmd_paired;
  logic [5:0]   sch1_cmd_id;
  logic         sch1_credit;
  logic         sch1_rd_issue;
  logic [5:0]   sch1_rd_id;
  logic         sch1_wr_issue;
  logic [5:0]   sch1_wr_id;
  logic [319:0] dfi0_wrdata;
  logic         dfi0_wrdata_en;
  logic [319:0] dfi0_rddata;
  logic         dfi0_rddata_valid;
  logic [319:0] dfi1_wrdata;
  logic         dfi1_wrdata_en;
  logic [319:0] dfi1_rddata;
  logic         dfi1_rddata_valid;

  unakite_lsc dut (.*);

  // CLOCKS
  // Both clocks run at the shift rate with their rising edges together.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    forever #5 axi_clk = ~axi_clk;
  end

  // SHIFT MODE
  // The functional inputs are held low, so only the scan path moves data.
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_tag = '0;
    req_rank = '0;
    req_bank = '0;
    req_row = '0;
    req_col = '0;
    req_half = 1'b0;
    wd_rsp_valid = 1'b0;
    wd_rsp_data = '0;
    cpl_ready = 1'b0;
    sch0_credit = 1'b0;
    sch0_rd_issue = 1'b0;
    sch0_rd_id = '0;
    sch0_wr_issue = 1'b0;
    sch0_wr_id = '0;
    sch1_credit = 1'b0;
    sch1_rd_issue = 1'b0;
    sch1_rd_id = '0;
    sch1_wr_issue = 1'b0;
    sch1_wr_id = '0;
    dfi0_rddata = '0;
    dfi0_rddata_valid = 1'b0;
    dfi1_rddata = '0;
    dfi1_rddata_valid = 1'b0;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int shortest;

  function automatic void read_lengths();
    int count;
    if (!$value$plusargs("scan_chains=%d", count) || count != CHAINS) begin
      $fatal(1, "SCAN FAIL the bench needs +scan_chains=%0d and a +scan_length_N for each chain", CHAINS);
    end
    longest = 0;
    shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL no usable +scan_length_%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      if (length[chain] < shortest) begin
        shortest = length[chain];
      end
    end
  endfunction

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, led by a single one, so
  // a swapped, shortened or lengthened chain shows at the first mismatch.
  logic pattern [CHAINS][$];

  function automatic void make_patterns();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ 16'(chain * 16'h1357);
      pattern[chain].push_back(1'b1);
      for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain].push_back(state[0]);
      end
    end
  endfunction

  function automatic logic driven(int chain, int cycle);
    return cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
  endfunction

  // EXPECTED OUTPUT
  // The bit loaded at rising edge k leaves the last flop after edge
  // k + length - 1. Every flop passes its value on inverted from QN, so the
  // chain inverts when its length is odd.
  function automatic logic expected(int chain, int cycle, int chain_length);
    return driven(chain, cycle - chain_length + 1) ^ logic'(chain_length % 2);
  endfunction

  // SHIFT AND CHECK
  logic seen [CHAINS][$];
  int   first_miss [CHAINS];
  int   misses [CHAINS];

  initial begin
    int cycles;
    int failed;
    read_lengths();
    make_patterns();
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_miss[chain] = -1;
      misses[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = driven(chain, 0);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= length[chain] - 1 && scan_out[chain] !== expected(chain, cycle, length[chain])) begin
          if (first_miss[chain] < 0) begin
            first_miss[chain] = cycle;
          end
          misses[chain]++;
        end
        scan_in[chain] = driven(chain, cycle + 1);
      end
    end

    // VERDICT
    // A failing chain is fitted against nearby lengths, so that a miscount
    // shows as the length the chain really has.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0) begin
        $display("SCAN chain %0d passes: %0d flops, %0d cycles checked at scan_out", chain, length[chain],
                 cycles - length[chain] + 1);
        continue;
      end
      failed++;
      $display("SCAN FAIL chain %0d: %0d of %0d checked cycles wrong, the first in cycle %0d (saw %b)", chain,
               misses[chain], cycles - length[chain] + 1, first_miss[chain], seen[chain][first_miss[chain]]);
      for (int fit = length[chain] - FIT_RANGE; fit <= length[chain] + FIT_RANGE; fit++) begin
        bit fits;
        if (fit < 1 || fit == length[chain]) begin
          continue;
        end
        fits = 1'b1;
        for (int cycle = fit - 1; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] !== expected(chain, cycle, fit)) begin
            fits = 1'b0;
            break;
          end
        end
        if (fits) begin
          $display("SCAN FAIL chain %0d shifts as %0d flops, and the chain report gives %0d", chain, fit, length[chain]);
        end
      end
    end

    if (failed > 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains, %0d to %0d flops", CHAINS, shortest, longest);
    end
    $finish;
  end

endmodule
