// AXI4-Lite slave on axi_clk with the register file in the core domain.
module lsc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // CONFIGURATION
  output logic [31:0] cfg_threshold,
  output logic [3:0]  cfg_wr_lead,
  output logic [17:0] cfg_copy_rows,
  output logic [7:0]  cfg_copy_columns,
  output logic [15:0] cfg_copy_interval,

  // SWITCH REQUEST
  output logic        sw_request_valid,
  output logic [2:0]  sw_request_rank,
  output logic [4:0]  sw_request_device,

  // MAP WINDOW
  output logic        map_req_valid,
  output logic        map_req_write,
  output logic [7:0]  map_req_address,
  output logic [31:0] map_req_wdata,
  input  logic        map_rsp_valid,
  input  logic        map_rsp_error,
  input  logic [31:0] map_rsp_rdata,

  // COUNTER WINDOW
  output logic        cnt_req_valid,
  output logic        cnt_req_write,
  output logic [7:0]  cnt_req_address,
  output logic [31:0] cnt_req_wdata,
  input  logic        cnt_rsp_valid,
  input  logic        cnt_rsp_error,
  input  logic [31:0] cnt_rsp_rdata,

  // STATUS AND EVENTS
  input  logic [31:0] switch_status,
  input  logic [31:0] copy_position,
  input  logic [31:0] poison_address,
  input  logic [63:0] second_device,
  input  logic [15:0] lost_count,
  input  logic        event_copy_done,
  input  logic        event_second_device,
  input  logic        event_poison,
  input  logic        event_crossing,
  input  logic        event_lost,
  input  logic        map_clear_busy,
  input  logic        counter_clear_busy,
  output logic        irq
);

  localparam logic [31:0] BLOCK_ID = 32'h4C534301;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // The AXI side raises request and holds the access registers until the
  // core side shows done. It then drops request, and the core side returns
  // to idle. The clocks are related, so every path between them is timed.
  logic        request;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        core_busy;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_idle;
  logic        core_down;

  assign core_idle = ~core_busy & ~core_done;

  // The core reset as seen at an AXI edge. A core reset of two cycles or
  // more always covers one.
  assign core_down = ~rst_n;

  // AXI SIDE
  logic axi_idle;
  logic start_read;
  logic start_write;
  logic accept_clk;
  logic finish;
  logic read_response;
  logic write_response;
  logic response_error;
  logic rdata_clk;
  logic read_pending;
  logic write_pending;

  // axi_rst_n is asserted asynchronously, so the gates take the valid
  // outputs low from the assertion, before the first edge clears the flags.
  assign axi_rvalid  = read_pending & axi_rst_n;
  assign axi_bvalid  = write_pending & axi_rst_n;
  assign axi_idle    = ~axi_arready & ~axi_awready & ~request & ~read_pending & ~write_pending;
  assign start_read  = axi_idle & core_idle & axi_arvalid;
  assign start_write = axi_idle & core_idle & ~axi_arvalid & axi_awvalid & axi_wvalid;

  // An access caught by a core reset, on acceptance or while the core side
  // works on it, is answered with SLVERR.
  assign finish         = request & (core_down | core_done);
  assign read_response  = (axi_arready & core_down) | (finish & ~access_write);
  assign write_response = (axi_awready & core_down) | (finish & access_write);
  assign response_error = core_down | core_error;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_arready   <= 1'b0;
      axi_awready   <= 1'b0;
      axi_wready    <= 1'b0;
      request       <= 1'b0;
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
    end
    else begin
      axi_arready   <= start_read;
      axi_awready   <= start_write;
      axi_wready    <= start_write;
      request       <= ((axi_arready | axi_awready) & ~core_down) | (request & ~finish);
      read_pending  <= read_response | (read_pending & ~axi_rready);
      write_pending <= write_response | (write_pending & ~axi_bready);
    end
  end

  lsc_clock_gate u_accept_gate (
    .clk     (axi_clk),
    .enable  (axi_arready | axi_awready),
    .scan_en (scan_en),
    .gclk    (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    access_write   <= axi_awready;
    access_address <= axi_awready ? axi_awaddr : axi_araddr;
    access_data    <= axi_wdata;
    access_strobe  <= axi_wstrb;
  end

  lsc_clock_gate u_rdata_gate (
    .clk     (axi_clk),
    .enable  (read_response),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    axi_rdata <= core_down ? 32'd0 : core_rdata;
  end

  // Responses are reset so that they are never unknown, even before the first transfer.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_rresp <= OKAY;
      axi_bresp <= OKAY;
    end
    else begin
      if (read_response) begin
        axi_rresp <= response_error ? SLVERR : OKAY;
      end
      if (write_response) begin
        axi_bresp <= response_error ? SLVERR : OKAY;
      end
    end
  end

  // CORE SIDE DECODE
  logic       start;
  logic       aligned;
  logic       strobes_ok;
  logic       in_registers;
  logic       in_map;
  logic       in_counter;
  logic [3:0] index;
  logic       value_ok;
  logic       register_write;

  assign start        = request & core_idle;
  assign aligned      = access_address[1:0] == 2'b00;
  assign strobes_ok   = ~access_write | (access_strobe == 4'hF);
  assign in_registers = (access_address[11:6] == 6'd0) & (access_address[5:2] != 4'hF);
  assign in_map       = access_address[11:10] == 2'b01;
  assign in_counter   = access_address[11:10] == 2'b10;
  assign index        = access_address[5:2];

  always_comb begin
    case (index)
      4'h5:    value_ok = (access_data[31:4] == 28'd0) & access_data[3];
      4'h6:    value_ok = (access_data != 32'd0) & (access_data <= 32'd131072);
      4'h7:    value_ok = (access_data != 32'd0) & (access_data <= 32'd128);
      4'h9:    value_ok = ~access_data[31] | (access_data[4:0] <= 5'd19);
      default: value_ok = 1'b1;
    endcase
  end

  assign register_write = start & access_write & aligned & strobes_ok & in_registers & value_ok;

  // CONFIGURATION REGISTERS
  logic       threshold_clk;
  logic       rows_clk;
  logic       interval_clk;
  logic [4:0] irq_enable;
  logic [4:0] irq_status;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  lsc_clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (~rst_n | (register_write & (index == 4'h4))),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      cfg_threshold <= 32'd256;
    end
    else begin
      cfg_threshold <= access_data;
    end
  end

  lsc_clock_gate u_rows_gate (
    .clk     (clk),
    .enable  (~rst_n | (register_write & (index == 4'h6))),
    .scan_en (scan_en),
    .gclk    (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (!rst_n) begin
      cfg_copy_rows <= 18'd131072;
    end
    else begin
      cfg_copy_rows <= access_data[17:0];
    end
  end

  lsc_clock_gate u_interval_gate (
    .clk     (clk),
    .enable  (~rst_n | (register_write & (index == 4'h8))),
    .scan_en (scan_en),
    .gclk    (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      cfg_copy_interval <= 16'd0;
    end
    else begin
      cfg_copy_interval <= access_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_lead      <= 4'd8;
      cfg_copy_columns <= 8'd128;
      irq_enable       <= 5'd0;
    end
    else begin
      if (register_write & (index == 4'h5)) begin
        cfg_wr_lead <= access_data[3:0];
      end
      if (register_write & (index == 4'h7)) begin
        cfg_copy_columns <= access_data[7:0];
      end
      if (register_write & (index == 4'h3)) begin
        irq_enable <= access_data[4:0];
      end
    end
  end

  // INTERRUPTS
  // An event in the cycle of a clearing write wins, so no event is lost.
  assign irq_events = {event_lost, event_poison, event_second_device, event_copy_done, event_crossing};
  assign irq_clear  = (register_write & (index == 4'h2)) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq        <= 1'b0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // SWITCH REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_request_valid <= 1'b0;
    end
    else begin
      sw_request_valid <= register_write & (index == 4'h9) & access_data[31];
    end
  end

  always_ff @(posedge clk) begin
    if (register_write & (index == 4'h9)) begin
      sw_request_rank   <= access_data[10:8];
      sw_request_device <= access_data[4:0];
    end
  end

  // MAP AND COUNTER WINDOWS
  // The access registers stay put until the answer is back, so they drive
  // the window requests directly.
  logic window_start;
  logic window_map;

  assign window_start = start & aligned & strobes_ok & (in_map | in_counter);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req_valid <= 1'b0;
      cnt_req_valid <= 1'b0;
    end
    else begin
      map_req_valid <= window_start & in_map;
      cnt_req_valid <= window_start & in_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_map <= in_map;
    end
  end

  assign map_req_write   = access_write;
  assign map_req_address = access_address[9:2];
  assign map_req_wdata   = access_data;
  assign cnt_req_write   = access_write;
  assign cnt_req_address = access_address[9:2];
  assign cnt_req_wdata   = access_data;

  // READ DATA
  logic [31:0] register_rdata;
  logic [16:0] unused_status;

  assign unused_status = {switch_status[31:16], switch_status[0]};

  always_comb begin
    case (index)
      4'h0:    register_rdata = BLOCK_ID;
      4'h1:    register_rdata = {16'd0, switch_status[15:1], map_clear_busy | counter_clear_busy};
      4'h2:    register_rdata = {27'd0, irq_status};
      4'h3:    register_rdata = {27'd0, irq_enable};
      4'h4:    register_rdata = cfg_threshold;
      4'h5:    register_rdata = {28'd0, cfg_wr_lead};
      4'h6:    register_rdata = {14'd0, cfg_copy_rows};
      4'h7:    register_rdata = {24'd0, cfg_copy_columns};
      4'h8:    register_rdata = {16'd0, cfg_copy_interval};
      4'hA:    register_rdata = copy_position;
      4'hB:    register_rdata = poison_address;
      4'hC:    register_rdata = second_device[31:0];
      4'hD:    register_rdata = second_device[63:32];
      4'hE:    register_rdata = {16'd0, lost_count};
      default: register_rdata = 32'd0;
    endcase
  end

  // CORE SIDE STATE
  logic window_answer;
  logic direct_answer;
  logic answer;
  logic answer_error;
  logic answer_clk;

  assign window_answer = core_busy & (window_map ? map_rsp_valid : cnt_rsp_valid);
  assign direct_answer = start & ~window_start;
  assign answer        = window_answer | direct_answer;

  always_comb begin
    if (window_answer) begin
      answer_error = window_map ? map_rsp_error : cnt_rsp_error;
    end
    else begin
      answer_error = ~aligned | ~strobes_ok | ~(in_registers | in_map | in_counter) | (access_write & in_registers & ~value_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      core_done <= 1'b0;
    end
    else begin
      core_busy <= window_start | (core_busy & ~window_answer);
      core_done <= answer | (core_done & request);
    end
  end

  lsc_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (answer),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    core_error <= answer_error;
    if (window_answer) begin
      core_rdata <= window_map ? map_rsp_rdata : cnt_rsp_rdata;
    end
    else begin
      core_rdata <= access_write ? 32'd0 : register_rdata;
    end
  end

endmodule
