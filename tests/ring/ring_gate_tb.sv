// Ring crossing of the netlist, in and out of core reset.
`timescale 1ns / 1ps

module ring_gate_tb;

  localparam int CYCLES = 400;
  localparam int LATENCY = 2;
  localparam int REPORTED = 10;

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
  // axi_clk is clk divided by two, rising edges aligned.
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    forever #1.25 axi_clk = ~axi_clk;
  end

  // IDLE INPUTS
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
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
    cpl_ready = 1'b1;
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

  // RESETS
  // Both resets at the start, then the core reset alone in mid-traffic.
  function automatic logic core_reset(int cycle);
    return cycle < 40 || (cycle >= 150 && cycle < 230);
  endfunction

  function automatic logic axi_reset(int cycle);
    return cycle < 40;
  endfunction

  // TRAFFIC AND CHECK
  // Inputs change just after each rising edge. The value of cycle c must be
  // at ring_out in cycle c + 2, and the data counts only where it is valid.
  logic         sent_valid [CYCLES];
  logic [575:0] sent_data [CYCLES];
  int           checked;
  int           checked_in_reset;
  int           errors;
  string        problem;

  initial begin
    checked = 0;
    checked_in_reset = 0;
    errors = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      rst_n = ~core_reset(cycle);
      axi_rst_n = ~axi_reset(cycle);
      sent_valid[cycle] = ($urandom % 4) != 0;
      for (int word = 0; word < 18; word++) begin
        sent_data[cycle][32 * word +: 32] = $urandom;
      end
      ring_in_valid = sent_valid[cycle];
      ring_in_data = sent_data[cycle];

      #0.4;
      if (cycle >= LATENCY) begin
        checked++;
        if (core_reset(cycle)) begin
          checked_in_reset++;
        end
        problem = "";
        if (ring_out_valid !== sent_valid[cycle - LATENCY]) begin
          problem = $sformatf("ring_out_valid is %b", ring_out_valid);
        end else if (sent_valid[cycle - LATENCY] && ring_out_data !== sent_data[cycle - LATENCY]) begin
          problem = $sformatf("ring_out_data differs in %0d bits", $countones(ring_out_data ^ sent_data[cycle - LATENCY]));
        end
        if (problem != "") begin
          errors++;
          if (errors <= REPORTED) begin
            $display("RING FAIL cycle %0d%s: %s, against cycle %0d", cycle, core_reset(cycle) ? " (core reset)" : "",
                     problem, cycle - LATENCY);
          end
        end
      end
    end

    if (errors > 0) begin
      $error("RING FAIL %0d of %0d cycles wrong", errors, checked);
    end else begin
      $display("RING PASS %0d cycles, %0d of them in core reset, each output equal to the input %0d cycles before",
               checked, checked_in_reset, LATENCY);
    end
    $finish;
  end

endmodule
