module lsc_regs_tb;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [31:0] cfg_threshold;
  logic [3:0]  cfg_wr_lead;
  logic [17:0] cfg_copy_rows;
  logic [7:0]  cfg_copy_columns;
  logic [15:0] cfg_copy_interval;
  logic        sw_request_valid;
  logic [2:0]  sw_request_rank;
  logic [4:0]  sw_request_device;
  logic        map_req_valid;
  logic        map_req_write;
  logic [7:0]  map_req_address;
  logic [31:0] map_req_wdata;
  logic        map_rsp_valid;
  logic        map_rsp_error;
  logic [31:0] map_rsp_rdata;
  logic        cnt_req_valid;
  logic        cnt_req_write;
  logic [7:0]  cnt_req_address;
  logic [31:0] cnt_req_wdata;
  logic        cnt_rsp_valid;
  logic        cnt_rsp_error;
  logic [31:0] cnt_rsp_rdata;
  logic [31:0] switch_status;
  logic [31:0] copy_position;
  logic [31:0] poison_address;
  logic [63:0] second_device;
  logic [15:0] lost_count;
  logic        event_copy_done;
  logic        event_second_device;
  logic        event_poison;
  logic        event_crossing;
  logic        event_lost;
  logic        map_clear_busy;
  logic        counter_clear_busy;
  logic        irq;

  // CLOCKS
  // axi_clk is clk divided by two with rising edges aligned.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.625;
      clk     = 1'b1;
      axi_clk = 1'b1;
      #0.625;
      clk     = 1'b0;
      #0.625;
      clk     = 1'b1;
      axi_clk = 1'b0;
      #0.625;
      clk     = 1'b0;
    end
  end

  lsc_regs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .scan_en             (1'b0),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .cfg_threshold       (cfg_threshold),
    .cfg_wr_lead         (cfg_wr_lead),
    .cfg_copy_rows       (cfg_copy_rows),
    .cfg_copy_columns    (cfg_copy_columns),
    .cfg_copy_interval   (cfg_copy_interval),
    .sw_request_valid    (sw_request_valid),
    .sw_request_rank     (sw_request_rank),
    .sw_request_device   (sw_request_device),
    .map_req_valid       (map_req_valid),
    .map_req_write       (map_req_write),
    .map_req_address     (map_req_address),
    .map_req_wdata       (map_req_wdata),
    .map_rsp_valid       (map_rsp_valid),
    .map_rsp_error       (map_rsp_error),
    .map_rsp_rdata       (map_rsp_rdata),
    .cnt_req_valid       (cnt_req_valid),
    .cnt_req_write       (cnt_req_write),
    .cnt_req_address     (cnt_req_address),
    .cnt_req_wdata       (cnt_req_wdata),
    .cnt_rsp_valid       (cnt_rsp_valid),
    .cnt_rsp_error       (cnt_rsp_error),
    .cnt_rsp_rdata       (cnt_rsp_rdata),
    .switch_status       (switch_status),
    .copy_position       (copy_position),
    .poison_address      (poison_address),
    .second_device       (second_device),
    .lost_count          (lost_count),
    .event_copy_done     (event_copy_done),
    .event_second_device (event_second_device),
    .event_poison        (event_poison),
    .event_crossing      (event_crossing),
    .event_lost          (event_lost),
    .map_clear_busy      (map_clear_busy),
    .counter_clear_busy  (counter_clear_busy),
    .irq                 (irq)
  );

  int unsigned errors;
  int unsigned checks;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t: %s", $time, message);
    end
  endtask

  // WINDOW RESPONDERS
  // Each window answers after a set delay. While window_clear is high it
  // answers with an error and changes nothing.
  logic [31:0] map_words [256];
  logic [31:0] counter_words [256];
  int unsigned window_delay;
  logic        window_clear;
  int unsigned map_requests;
  int unsigned counter_requests;
  logic        sw_seen;
  logic [2:0]  sw_seen_rank;
  logic [4:0]  sw_seen_device;

  initial begin
    map_rsp_valid = 1'b0;
    cnt_rsp_valid = 1'b0;
    forever begin
      @(posedge clk);
      #0.1;
      map_rsp_valid = 1'b0;
      cnt_rsp_valid = 1'b0;
      if (map_req_valid || cnt_req_valid) begin
        logic       is_map;
        logic       write;
        logic [7:0] address;
        logic [31:0] data;
        is_map  = map_req_valid;
        write   = is_map ? map_req_write : cnt_req_write;
        address = is_map ? map_req_address : cnt_req_address;
        data    = is_map ? map_req_wdata : cnt_req_wdata;
        if (is_map) begin
          map_requests++;
        end
        else begin
          counter_requests++;
        end
        repeat (window_delay) @(posedge clk);
        #0.1;
        if (rst_n) begin
          if (is_map) begin
            map_rsp_valid = 1'b1;
            map_rsp_error = window_clear;
            map_rsp_rdata = map_words[address];
            if (write && !window_clear) begin
              map_words[address] = data;
            end
          end
          else begin
            cnt_rsp_valid = 1'b1;
            cnt_rsp_error = window_clear;
            cnt_rsp_rdata = counter_words[address];
            if (write && !window_clear) begin
              counter_words[address] = data;
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (sw_request_valid) begin
      sw_seen        <= 1'b1;
      sw_seen_rank   <= sw_request_rank;
      sw_seen_device <= sw_request_device;
    end
  end

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(posedge axi_clk);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    do begin
      @(posedge axi_clk);
    end while (!(axi_awready && axi_wready));
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!axi_bvalid);
    response = axi_bresp;
    #0.1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do begin
      @(posedge axi_clk);
    end while (!axi_arready);
    #0.1;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!axi_rvalid);
    data     = axi_rdata;
    response = axi_rresp;
    #0.1;
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response == expected, $sformatf("read %h: response %b, expected %b", address, response, expected));
    if (expected == OKAY) begin
      check(data == value, $sformatf("read %h: %h, expected %h", address, data, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, value, strobe, response);
    check(response == expected, $sformatf("write %h <= %h: response %b, expected %b", address, value, response, expected));
  endtask

  task automatic core_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // CASES
  task automatic reset_values();
    expect_read(12'h000, 32'h4C534301, OKAY);
    expect_read(12'h004, 32'h0000_0000, OKAY);
    expect_read(12'h008, 32'd0, OKAY);
    expect_read(12'h00C, 32'd0, OKAY);
    expect_read(12'h010, 32'd256, OKAY);
    expect_read(12'h014, 32'd8, OKAY);
    expect_read(12'h018, 32'd131072, OKAY);
    expect_read(12'h01C, 32'd128, OKAY);
    expect_read(12'h020, 32'd0, OKAY);
    expect_read(12'h024, 32'd0, OKAY);
    check(cfg_threshold == 32'd256 && cfg_wr_lead == 4'd8 && cfg_copy_rows == 18'd131072 && cfg_copy_columns == 8'd128 && cfg_copy_interval == 16'd0, "configuration outputs not at reset values");
  endtask

  task automatic register_access();
    expect_write(12'h010, 32'hDEAD_BEEF, 4'hF, OKAY);
    expect_read(12'h010, 32'hDEAD_BEEF, OKAY);
    check(cfg_threshold == 32'hDEAD_BEEF, "THRESHOLD output");
    expect_write(12'h010, 32'h1234_5678, 4'h7, SLVERR);
    expect_read(12'h010, 32'hDEAD_BEEF, OKAY);

    expect_write(12'h014, 32'd15, 4'hF, OKAY);
    expect_write(12'h014, 32'd7, 4'hF, SLVERR);
    expect_write(12'h014, 32'd16, 4'hF, SLVERR);
    expect_write(12'h014, 32'h1000_0009, 4'hF, SLVERR);
    expect_read(12'h014, 32'd15, OKAY);
    check(cfg_wr_lead == 4'd15, "WR_LEAD output");

    expect_write(12'h018, 32'd0, 4'hF, SLVERR);
    expect_write(12'h018, 32'd131073, 4'hF, SLVERR);
    expect_write(12'h018, 32'd1, 4'hF, OKAY);
    expect_read(12'h018, 32'd1, OKAY);
    expect_write(12'h018, 32'd131072, 4'hF, OKAY);
    expect_read(12'h018, 32'd131072, OKAY);

    expect_write(12'h01C, 32'd0, 4'hF, SLVERR);
    expect_write(12'h01C, 32'd129, 4'hF, SLVERR);
    expect_write(12'h01C, 32'd3, 4'hF, OKAY);
    expect_read(12'h01C, 32'd3, OKAY);
    check(cfg_copy_columns == 8'd3, "COPY_COLUMNS output");

    expect_write(12'h020, 32'hFFFF_1234, 4'hF, OKAY);
    expect_read(12'h020, 32'h0000_1234, OKAY);
    check(cfg_copy_interval == 16'h1234, "COPY_INTERVAL output");

    expect_write(12'h000, 32'd0, 4'hF, OKAY);
    expect_read(12'h000, 32'h4C534301, OKAY);

    expect_read(12'h03C, 32'd0, SLVERR);
    expect_read(12'h3FC, 32'd0, SLVERR);
    expect_read(12'hC00, 32'd0, SLVERR);
    expect_write(12'hFFC, 32'd0, 4'hF, SLVERR);
    expect_read(12'h011, 32'd0, SLVERR);
  endtask

  task automatic status_registers();
    switch_status  = 32'h0000_AB2E;
    copy_position  = 32'h1234_5678;
    poison_address = 32'h9ABC_DEF0;
    second_device  = 64'h8382_0000_9300_0085;
    lost_count     = 16'h00F1;
    map_clear_busy = 1'b1;
    expect_read(12'h004, 32'h0000_AB2F, OKAY);
    map_clear_busy = 1'b0;
    expect_read(12'h004, 32'h0000_AB2E, OKAY);
    expect_read(12'h028, 32'h1234_5678, OKAY);
    expect_read(12'h02C, 32'h9ABC_DEF0, OKAY);
    expect_read(12'h030, 32'h9300_0085, OKAY);
    expect_read(12'h034, 32'h8382_0000, OKAY);
    expect_read(12'h038, 32'h0000_00F1, OKAY);
  endtask

  task automatic switch_register();
    sw_seen = 1'b0;
    expect_write(12'h024, 32'h8000_0514, 4'hF, SLVERR);
    check(!sw_seen, "SWITCH with device 20 requested a switch");
    expect_write(12'h024, 32'h0000_0503, 4'hF, OKAY);
    check(!sw_seen, "SWITCH without bit 31 requested a switch");
    expect_write(12'h024, 32'h8000_0613, 4'hF, OKAY);
    check(sw_seen && sw_seen_rank == 3'd6 && sw_seen_device == 5'd19, "SWITCH request missing or wrong");
    expect_read(12'h024, 32'd0, OKAY);
  endtask

  task automatic interrupts();
    expect_write(12'h00C, 32'h0000_0014, 4'hF, OKAY);
    @(posedge clk);
    #0.1;
    event_crossing = 1'b1;
    event_lost     = 1'b1;
    @(posedge clk);
    #0.1;
    event_crossing = 1'b0;
    event_lost     = 1'b0;
    core_cycles(3);
    check(irq, "irq low with IRQ_STATUS[4] set and enabled");
    expect_read(12'h008, 32'h0000_0011, OKAY);
    expect_write(12'h008, 32'h0000_0010, 4'hF, OKAY);
    core_cycles(3);
    check(!irq, "irq high after clearing the enabled bit");
    expect_read(12'h008, 32'h0000_0001, OKAY);

    // An event in the cycle of the clearing write stays set
    fork
      expect_write(12'h008, 32'h0000_0001, 4'hF, OKAY);
      begin
        while (!(dut.start)) begin
          @(negedge clk);
        end
        event_crossing = 1'b1;
        @(posedge clk);
        #0.1;
        event_crossing = 1'b0;
      end
    join
    expect_read(12'h008, 32'h0000_0001, OKAY);
    expect_write(12'h008, 32'h0000_001F, 4'hF, OKAY);
    expect_read(12'h008, 32'h0000_0000, OKAY);
  endtask

  task automatic windows();
    window_delay = 3;
    window_clear = 1'b0;
    expect_write(12'h404, 32'h0000_0A5E, 4'hF, OKAY);
    check(map_words[1] == 32'h0000_0A5E, "map word not written");
    expect_read(12'h404, 32'h0000_0A5E, OKAY);
    expect_write(12'h800 + 12'd4 * 12'd45, 32'h0000_0105, 4'hF, OKAY);
    expect_read(12'h800 + 12'd4 * 12'd45, 32'h0000_0105, OKAY);
    expect_write(12'h408, 32'd1, 4'h3, SLVERR);
    check(map_words[2] !== 32'd1, "map written with partial strobes");
    window_delay = 12;
    expect_read(12'h7FC, map_words[255], OKAY);
    window_clear = 1'b1;
    expect_write(12'h40C, 32'd7, 4'hF, SLVERR);
    expect_read(12'hBFC, 32'd0, SLVERR);
    window_clear = 1'b0;
    window_delay = 3;
  endtask

  // A read and a write offered in the same cycle: the read is served first.
  task automatic read_first();
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    time         read_done;
    time         write_done;
    window_delay = 6;
    map_words[9] = 32'h0000_0042;
    fork
      begin
        axi_read(12'h424, data, read_response);
        read_done = $time;
      end
      begin
        axi_write(12'h424, 32'h0000_0077, 4'hF, write_response);
        write_done = $time;
      end
    join
    check(read_response == OKAY && data == 32'h0000_0042, "read of a simultaneous pair did not see the old word");
    check(write_response == OKAY && read_done < write_done, "write of a simultaneous pair was served first");
    check(map_words[9] == 32'h0000_0077, "write of a simultaneous pair lost");
    window_delay = 3;
  endtask

  // CORE RESET ALONE
  task automatic core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned requests_before;
    expect_write(12'h010, 32'd77, 4'hF, OKAY);

    // In flight at the reset
    window_delay = 20;
    fork
      axi_read(12'h408, data, response);
      begin
        core_cycles(8);
        rst_n = 1'b0;
      end
    join
    check(response == SLVERR, "access in flight at a core reset not answered with SLVERR");

    // During the reset
    expect_read(12'h000, 32'd0, SLVERR);
    expect_write(12'h010, 32'd5, 4'hF, SLVERR);
    check(!map_req_valid && !cnt_req_valid, "window request during core reset");
    window_delay = 3;

    // First access after the reset ends
    @(posedge axi_clk);
    #0.1;
    rst_n = 1'b1;
    expect_read(12'h010, 32'd256, OKAY);
    expect_read(12'h000, 32'h4C534301, OKAY);
    requests_before = map_requests;
    expect_read(12'h404, map_words[1], OKAY);
    check(map_requests == requests_before + 1, "window access after core reset not forwarded");
  endtask

  // AXI RESET ALONE
  task automatic axi_reset();
    logic        seen_response;
    int unsigned requests_before;
    window_delay  = 40;
    requests_before = map_requests;
    seen_response = 1'b0;
    @(posedge axi_clk);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr  = 12'h410;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0000_0123;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!axi_awready);
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    repeat (3) @(posedge axi_clk);
    #0.1;
    axi_rst_n = 1'b0;
    repeat (4) begin
      @(posedge axi_clk);
      seen_response = seen_response | axi_bvalid;
      check(!axi_awready && !axi_wready && !axi_arready, "AXI ready high during AXI reset");
    end
    #0.1;
    axi_rst_n = 1'b1;
    axi_bready = 1'b0;
    check(!seen_response, "response given for a transfer ended by an AXI reset");

    // The access completes in the core, and the next one is served
    window_delay = 3;
    expect_read(12'h410, 32'h0000_0123, OKAY);
    check(map_requests == requests_before + 2, "AXI reset changed the number of window requests");
    check(map_words[4] == 32'h0000_0123, "access passed to the core before the AXI reset was lost");
  endtask

  initial begin
    errors              = 0;
    rst_n               = 1'b0;
    axi_rst_n           = 1'b0;
    axi_awvalid         = 1'b0;
    axi_awaddr          = '0;
    axi_wvalid          = 1'b0;
    axi_wdata           = '0;
    axi_wstrb           = '0;
    axi_bready          = 1'b0;
    axi_arvalid         = 1'b0;
    axi_araddr          = '0;
    axi_rready          = 1'b0;
    switch_status       = '0;
    copy_position       = '0;
    poison_address      = '0;
    second_device       = '0;
    lost_count          = '0;
    event_copy_done     = 1'b0;
    event_second_device = 1'b0;
    event_poison        = 1'b0;
    event_crossing      = 1'b0;
    event_lost          = 1'b0;
    map_clear_busy      = 1'b0;
    counter_clear_busy  = 1'b0;
    window_delay        = 3;
    window_clear        = 1'b0;
    for (int word = 0; word < 256; word++) begin
      map_words[word]     = 32'(word * 3);
      counter_words[word] = 32'(word * 5);
    end
    repeat (4) @(posedge axi_clk);
    #0.1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    reset_values();
    register_access();
    status_registers();
    switch_register();
    interrupts();
    windows();
    read_first();
    core_reset();
    axi_reset();

    $display("FIGURE checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("lsc_regs bench failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
