// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns / 1ps

module tb_xcheck;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 600;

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
  // Every valid is low, every ready high, and all data unknown, so that an
  // unknown control output shows logic that the resets do not reach.
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    req_valid = 1'b0;
    req_write = 1'bx;
    req_tag = 'x;
    req_rank = 'x;
    req_bank = 'x;
    req_row = 'x;
    req_col = 'x;
    req_half = 1'bx;
    wd_rsp_valid = 1'b0;
    wd_rsp_data = 'x;
    cpl_ready = 1'b1;
    sch0_credit = 1'b0;
    sch0_rd_issue = 1'b0;
    sch0_rd_id = 'x;
    sch0_wr_issue = 1'b0;
    sch0_wr_id = 'x;
    sch1_credit = 1'b0;
    sch1_rd_issue = 1'b0;
    sch1_rd_id = 'x;
    sch1_wr_issue = 1'b0;
    sch1_wr_id = 'x;
    dfi0_rddata = 'x;
    dfi0_rddata_valid = 1'b0;
    dfi1_rddata = 'x;
    dfi1_rddata_valid = 1'b0;
  end

  // CONTROL OUTPUTS
  int unknown_cycles;
  int unknown_count [string];
  int first_unknown [string];
  logic unknown;

  function automatic void check_known(string name, logic [7:0] value, int cycle);
    if ($isunknown(value)) begin
      unknown = 1'b1;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_count[name]++;
    end
  endfunction

  task automatic check_controls(int cycle);
    unknown = 1'b0;
    check_known("req_ready", req_ready, cycle);
    check_known("wd_req_valid", wd_req_valid, cycle);
    check_known("cpl_valid", cpl_valid, cycle);
    check_known("sch0_cmd_valid", sch0_cmd_valid, cycle);
    check_known("sch1_cmd_valid", sch1_cmd_valid, cycle);
    check_known("dfi0_wrdata_en", dfi0_wrdata_en, cycle);
    check_known("dfi1_wrdata_en", dfi1_wrdata_en, cycle);
    check_known("ring_out_valid", ring_out_valid, cycle);
    check_known("axi_awready", axi_awready, cycle);
    check_known("axi_wready", axi_wready, cycle);
    check_known("axi_bvalid", axi_bvalid, cycle);
    check_known("axi_bresp", axi_bresp, cycle);
    check_known("axi_arready", axi_arready, cycle);
    check_known("axi_rvalid", axi_rvalid, cycle);
    check_known("axi_rresp", axi_rresp, cycle);
    check_known("irq", irq, cycle);
    check_known("scan_out", scan_out, cycle);
    if (unknown) begin
      unknown_cycles++;
    end
  endtask

  // RESET AND WATCH
  // Both resets are held long enough for their synchronizers to act, and the
  // outputs are watched from then on, through the release and the clear of
  // the map and counter memories.
  initial begin
    unknown_cycles = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);

    for (int cycle = SETTLE_CYCLES; cycle < RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) begin
        rst_n <= 1'b1;
        axi_rst_n <= 1'b1;
      end
      @(posedge clk);
      #0.1;
      check_controls(cycle);
    end

    foreach (unknown_count[name]) begin
      $display("XCHECK FAIL %s is unknown in %0d cycles, from cycle %0d", name, unknown_count[name], first_unknown[name]);
    end
    if (unknown_cycles > 0) begin
      $error("XCHECK FAIL %0d cycles with an unknown control output", unknown_cycles);
    end else begin
      $display("XCHECK PASS %0d cycles with every control output known", RESET_CYCLES + WATCH_CYCLES - SETTLE_CYCLES);
    end
    $finish;
  end

endmodule
