`timescale 1ns / 1ps

module tb_unakite_lsc;

  import lsc_model_pkg::*;
  import lsc_tb_pkg::*;

  // Must equal the QUEUE_DEPTH of the block, which the bench may not override or read.
  localparam int QUEUE_DEPTH = 24;

  // REGISTER ADDRESSES
  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_STATUS         = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS     = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE     = 12'h00C;
  localparam bit [11:0] REG_THRESHOLD      = 12'h010;
  localparam bit [11:0] REG_WR_LEAD        = 12'h014;
  localparam bit [11:0] REG_COPY_ROWS      = 12'h018;
  localparam bit [11:0] REG_COPY_COLUMNS   = 12'h01C;
  localparam bit [11:0] REG_COPY_INTERVAL  = 12'h020;
  localparam bit [11:0] REG_SWITCH         = 12'h024;
  localparam bit [11:0] REG_COPY_POSITION  = 12'h028;
  localparam bit [11:0] REG_POISON_ADDRESS = 12'h02C;
  localparam bit [11:0] REG_SECOND_LO      = 12'h030;
  localparam bit [11:0] REG_SECOND_HI      = 12'h034;
  localparam bit [11:0] REG_LOST_COUNT     = 12'h038;
  localparam bit [11:0] MAP_BASE           = 12'h400;
  localparam bit [11:0] COUNTER_BASE       = 12'h800;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // PORTS

  logic         clk = 1'b0;       // no falling edge at time 0
  logic         axi_clk = 1'b0;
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

  // RUN SETTINGS

  string        test_name;
  int           seed;
  real          period_ns;
  lsc_model     model;
  lsc_sched     sched;
  lsc_rng       rng;
  lsc_rng       ring_rng;
  int           bench_errors;
  int           max_messages = 30;
  longint       cyc = -1;
  longint       max_cycles = 200000;
  bit           running;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= max_messages) $display("ERROR: cycle %0d bench: %s", cyc, text);
  endfunction

  // CLOCKS

  // axi_clk toggles on every rising edge of clk, so their rising edges align.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // STIMULUS SETTINGS, CHANGED BY THE RUNS

  bit           gen_on;
  int           gen_percent = 100;
  int           gen_write_percent = 30;
  bit [7:0]     gen_ranks = 8'hFF;
  int           gen_style;            // 0 random, 1 buddy pairs, 2 lone lines, 3 pool, 4 copy targets
  int           gen_reuse_percent = 10;
  int           gen_pool_size = 16;
  int           gen_bank_limit = 32;
  int           gen_row_limit = 64;
  int           gen_col_limit = 128;
  int           target_rank = -1;
  int           target_percent;
  int           target_spread = 3;
  int           cpl_ready_percent = 100;
  bit           cpl_ready_low;
  bit           ring_on = 1;
  int           ring_percent = 50;
  int           rresp_ready_percent = 100;
  bit           golden_unsafe [0:7];

  // HELD REQUESTS AND COPY CREDITS

  int           flips_rank = 2;
  int           flips_device = 11;
  int           held_pair = -1;       // copy column pair whose write gets no credits
  bit           release_at_accept;
  longint       release_cycle = -1;

  // RESET SCHEDULE

  longint       core_reset_at = -1;
  longint       core_release_at = -1;
  longint       sched_release_at = -1;
  longint       axi_reset_at = -1;
  longint       axi_release_at = -1;
  bit           core_in_reset;
  bit           axi_in_reset;
  longint       core_last_release = -1;
  longint       core_entered_at = 0;
  longint       clear_done_at = -1;
  bit           model_on;
  bit           ready_check_on;

  // HOME AGENT

  class lsc_outstanding;
    bit           write;
    bit [7:0]     tag;
    bit [32:0]    key;
    bit [2:0]     rank;
    logic [511:0] expected;
    bit           known;
    bit           expect_error;
    bit           expect_clean;
  endclass

  bit           pend_valid;
  bit           pend_write;
  bit [7:0]     pend_tag;
  bit [2:0]     pend_rank;
  bit [4:0]     pend_bank;
  bit [16:0]    pend_row;
  bit [6:0]     pend_col;
  bit           pend_half;
  logic [511:0] pend_data;
  bit           buddy_next;
  bit           pend_write_pair;
  bit           half_sequence [$];
  bit [32:0]    recent [$];
  bit [32:0]    pool [$];
  int           lone_counter;

  lsc_outstanding ha_q [$];
  logic [511:0] golden [bit [32:0]];
  bit           golden_bad [bit [32:0]];
  logic [511:0] write_data [0:255];
  bit           write_tag_busy [0:255];
  bit [7:0]     pull_tag [0:2];
  bit           pull_valid [0:2];
  int           accepted_count;
  longint       accept_cycle = -1;
  int           accept_flips [0:1];   // flips seen one and two cycles after it
  int           completed_count;
  int           window_count;
  bit           window_on;
  int           golden_checked;
  int           error_completions;
  bit           expect_error_next;
  bit           expect_clean_next;
  bit           ready_expected;
  int           ready_entries;
  int           ready_slots;

  // RING

  logic         ring_hist_valid [0:1];
  logic [575:0] ring_hist_data [0:1];
  int           ring_checked;

  // AXI MASTER

  lsc_axi_op    axi_q [$];
  lsc_axi_op    axi_cur;
  bit           aw_done;
  bit           w_done;
  bit           ar_done;
  bit           b_wait;
  bit           r_wait;
  bit           axi_r_hold;
  bit           axi_b_hold;
  bit           bready_low;
  bit [1:0]     valid_at_axi_reset;   // {RVALID, BVALID} as axi_rst_n fell
  logic [31:0]  axi_rdata_last;
  logic [1:0]   axi_rresp_last;
  logic [1:0]   axi_bresp_last;

  // Effects of a register write that the model and the scheduler must know.
  function automatic void register_written(bit [11:0] addr, bit [31:0] data);
    if (addr >= MAP_BASE && addr < COUNTER_BASE) model.write_map((addr - MAP_BASE) / 4, data);
    case (addr)
      REG_WR_LEAD: begin
        model.wr_lead = data[3:0];
        sched.wr_lead = data[3:0];
      end
      REG_THRESHOLD: model.threshold = data;
      REG_COPY_ROWS: model.copy_rows = data[17:0];
      REG_COPY_COLUMNS: model.copy_columns = data[7:0];
      REG_SWITCH: if (data[31]) model.switch_request(data[10:8], data[4:0], 0);
      default: ;
    endcase
  endfunction

  function automatic void axi_drive_idle();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_awaddr = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_araddr = 0;
  endfunction

  // Runs on the falling edge of clk before each rising edge of axi_clk.
  task automatic axi_step();
    bit drawn;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;

    // outputs held while not taken
    if (axi_r_hold && (!axi_rvalid || axi_rdata !== axi_rdata_last || axi_rresp !== axi_rresp_last))
      fail("AXI read response changed before rready");
    if (axi_b_hold && (!axi_bvalid || axi_bresp !== axi_bresp_last)) fail("AXI write response changed before bready");
    if (cyc >= 8 && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) fail("AXI handshake output unknown");

    if (!axi_rst_n) begin
      if (cyc >= 8 && axi_bvalid !== 1'b0) fail("BVALID not low while axi_rst_n is low");
      if (cyc >= 8 && axi_rvalid !== 1'b0) fail("RVALID not low while axi_rst_n is low");
      axi_drive_idle();
      axi_rready = 0;
      axi_bready = 0;
      axi_r_hold = 0;
      axi_b_hold = 0;
      return;
    end

    // responses
    axi_bready = !bready_low;
    drawn = rng.chance(rresp_ready_percent);
    axi_rready = (rresp_ready_percent >= 100) ? 1'b1 : drawn;
    if (axi_bvalid) begin
      if (!b_wait) fail("AXI write response with no write outstanding");
      else if (axi_bready) begin
        axi_cur.bresp = axi_bresp;
        b_wait = 0;
        if (model.trace) $display("trace: cycle %0d register write %03x %08x response %0d", cyc, axi_cur.addr, axi_cur.data, axi_bresp);
        if (axi_bresp == OKAY && axi_cur.strb == 4'hF) register_written(axi_cur.addr, axi_cur.data);
      end
    end
    axi_b_hold = axi_bvalid && !axi_bready;
    if (axi_rvalid) begin
      if (!r_wait) fail("AXI read response with no read outstanding");
      else if (axi_rready) begin
        axi_cur.rresp = axi_rresp;
        axi_cur.rdata = axi_rdata;
        r_wait = 0;
        if (model.trace) $display("trace: cycle %0d register read %03x %08x response %0d", cyc,
                                  (axi_cur.kind == 2) ? axi_cur.read_addr : axi_cur.addr, axi_rdata, axi_rresp);
      end
    end
    axi_r_hold = axi_rvalid && !axi_rready;
    axi_rdata_last = axi_rdata;
    axi_rresp_last = axi_rresp;
    axi_bresp_last = axi_bresp;

    if (axi_cur != null && axi_op_finished()) begin
      axi_cur.done = 1;
      axi_cur = null;
    end

    // next access
    if (axi_cur == null && axi_q.size() > 0) begin
      axi_cur = axi_q.pop_front();
      axi_cur.start_cycle = cyc;
      aw_done = (axi_cur.kind == 0);
      w_done = (axi_cur.kind == 0);
      ar_done = (axi_cur.kind == 1);
      b_wait = (axi_cur.kind != 0);
      r_wait = (axi_cur.kind != 1);
    end
    if (axi_cur != null) begin
      if (cyc - axi_cur.start_cycle > 2000) begin
        fail($sformatf("AXI access to %03x not answered", axi_cur.addr));
        axi_cur.done = 1;
        axi_cur = null;
      end
    end

    // requests
    axi_drive_idle();
    // Address first or data first by two axi_clk cycles; neither waits for a ready.
    if (axi_cur != null) begin
      if (!aw_done && (axi_cur.order != 2 || cyc >= axi_cur.start_cycle + 4)) begin
        axi_awvalid = 1;
        axi_awaddr = axi_cur.addr;
      end
      if (!w_done && (axi_cur.order != 1 || cyc >= axi_cur.start_cycle + 4)) begin
        axi_wvalid = 1;
        axi_wdata = axi_cur.data;
        axi_wstrb = axi_cur.strb;
      end
      if (!ar_done) begin
        axi_arvalid = 1;
        axi_araddr = (axi_cur.kind == 2) ? axi_cur.read_addr : axi_cur.addr;
      end
    end
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    ar_fire = axi_arvalid && axi_arready;
    if (aw_fire) aw_done = 1;
    if (w_fire) w_done = 1;
    if (ar_fire) ar_done = 1;
  endtask

  function automatic bit axi_op_finished();
    return aw_done && w_done && ar_done && !b_wait && !r_wait;
  endfunction

  task automatic axi_run(lsc_axi_op op);
    op.start_cycle = -1;
    axi_q.push_back(op);
    while (!op.done) @(posedge clk);
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, output bit [1:0] resp, input bit [3:0] strb = 4'hF, input int order = 0);
    lsc_axi_op op;
    op = new();
    op.kind = 1;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    op.order = order;
    axi_run(op);
    resp = op.bresp;
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    lsc_axi_op op;
    op = new();
    op.kind = 0;
    op.addr = addr;
    axi_run(op);
    data = op.rdata;
    resp = op.rresp;
  endtask

  task automatic write_ok(bit [11:0] addr, bit [31:0] data);
    bit [1:0] resp;
    axi_write(addr, data, resp);
    if (resp != OKAY) fail($sformatf("write of %08x to %03x answered %0d", data, addr, resp));
  endtask

  task automatic write_err(bit [11:0] addr, bit [31:0] data, input bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    axi_write(addr, data, resp, strb);
    if (resp != SLVERR) fail($sformatf("write of %08x to %03x with strobes %h answered %0d, expected SLVERR", data, addr, strb, resp));
  endtask

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != OKAY) fail($sformatf("read of %03x %s answered %0d", addr, what, resp));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of %03x %s gave %08x, expected %08x (mask %08x)", addr, what, data, expected, mask));
  endtask

  task automatic read_value(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != OKAY) fail($sformatf("read of %03x answered %0d", addr, resp));
  endtask

  // REQUEST GENERATION

  function automatic bit next_half();
    if (half_sequence.size() == 0) begin
      bit first;
      first = rng.below(2);
      half_sequence.push_back(first);
      half_sequence.push_back(!first);
    end
    return half_sequence.pop_front();
  endfunction

  function automatic bit [2:0] pick_rank();
    int count;
    int choice;
    count = 0;
    for (int r = 0; r < 8; r++) if (gen_ranks[r]) count++;
    choice = rng.below(count);
    for (int r = 0; r < 8; r++) begin
      if (gen_ranks[r]) begin
        if (choice == 0) return r[2:0];
        choice--;
      end
    end
    return 0;
  endfunction

  function automatic void choose_write_tag();
    int start;
    start = rng.below(256);
    for (int i = 0; i < 256; i++) begin
      if (!write_tag_busy[(start + i) % 256]) begin
        pend_tag = 8'((start + i) % 256);
        return;
      end
    end
    pend_write = 0;
  endfunction

  function automatic void generate_request();
    bit [32:0] key;
    bit hit;
    int offset;
    pend_write = rng.chance(gen_write_percent);
    case (gen_style)
      1: begin
        if (buddy_next) begin
          pend_half = !pend_half;
          pend_write = pend_write_pair;
          buddy_next = 0;
        end else begin
          pend_rank = pick_rank();
          pend_bank = 5'(rng.below(gen_bank_limit));
          pend_row = 17'(rng.below(gen_row_limit));
          pend_col = 7'(rng.below(gen_col_limit));
          pend_half = rng.below(2);
          pend_write_pair = pend_write;
          buddy_next = 1;
        end
      end
      2: begin
        lone_counter++;
        pend_rank = pick_rank();
        pend_bank = 5'(lone_counter % gen_bank_limit);
        pend_row = 17'((lone_counter / gen_bank_limit) % 4096);
        pend_col = 7'(rng.below(gen_col_limit));
        pend_half = rng.below(2);
      end
      3: begin
        key = pool[rng.below(pool.size())];
        {pend_rank, pend_bank, pend_row, pend_col, pend_half} = key;
      end
      4: begin
        hit = rng.chance(target_percent);
        offset = rng.below(target_spread);
        if (target_rank >= 0 && hit && (model.copy_rank == target_rank || model.rank_state[target_rank] == 1)) begin
          bit [4:0] bank;
          bit [16:0] row;
          bit [6:0] col;
          model.walk_address((model.copy_rank == target_rank ? model.copy_index : 0) + offset, bank, row, col);
          pend_rank = target_rank[2:0];
          pend_bank = bank;
          pend_row = row;
          pend_col = col;
          pend_half = rng.below(2);
        end else begin
          pend_rank = pick_rank();
          pend_bank = 5'(rng.below(gen_bank_limit));
          pend_row = 17'(rng.below(gen_row_limit));
          pend_col = 7'(rng.below(gen_col_limit));
          pend_half = next_half();
        end
      end
      default: begin
        hit = rng.chance(gen_reuse_percent);
        if (recent.size() > 0 && hit) begin
          key = recent[rng.below(recent.size())];
          {pend_rank, pend_bank, pend_row, pend_col, pend_half} = key;
        end else begin
          pend_rank = pick_rank();
          pend_bank = 5'(rng.below(gen_bank_limit));
          pend_row = 17'(rng.below(gen_row_limit));
          pend_col = 7'(rng.below(gen_col_limit));
          pend_half = next_half();
        end
      end
    endcase
    if (pend_write) choose_write_tag();
    if (!pend_write) pend_tag = 8'(rng.below(256));
    pend_data = rng.line();
    pend_valid = 1;
  endfunction

  function automatic void request_accepted();
    lsc_outstanding o;
    bit [32:0] key;
    key = line_key(pend_rank, pend_bank, pend_row, pend_col, pend_half);
    o = new();
    o.write = pend_write;
    o.tag = pend_tag;
    o.key = key;
    o.rank = pend_rank;
    o.expect_error = expect_error_next;
    o.expect_clean = expect_clean_next;
    expect_error_next = 0;
    expect_clean_next = 0;
    if (pend_write) begin
      write_data[pend_tag] = pend_data;
      write_tag_busy[pend_tag] = 1;
      golden[key] = pend_data;
      if (golden_bad.exists(key)) golden_bad.delete(key);
    end else begin
      o.known = !golden_bad.exists(key);
      if (golden.exists(key)) o.expected = golden[key];
      else o.expected = initial_line(pend_rank, pend_bank, pend_row, pend_col, pend_half);
    end
    ha_q.push_back(o);
    accepted_count++;
    accept_cycle = cyc;
    recent.push_back(key);
    if (recent.size() > 64) void'(recent.pop_front());
    pend_valid = 0;
  endfunction

  function automatic void completion_taken();
    lsc_outstanding o;
    if (ha_q.size() == 0) return;
    o = ha_q.pop_front();
    completed_count++;
    if (window_on) window_count++;
    if (o.expect_error && cpl_error !== 1'b1) fail($sformatf("read of tag %02x completed without cpl_error", o.tag));
    if (o.expect_clean && cpl_error !== 1'b0) fail($sformatf("read of tag %02x completed with cpl_error", o.tag));
    if (o.write) write_tag_busy[o.tag] = 0;
    else if (cpl_error) error_completions++;
    else if (o.known && !golden_unsafe[o.rank]) begin
      golden_checked++;
      if (cpl_data !== o.expected) fail($sformatf("read of tag %02x returned data that differs from the line last written (key %09x, %s, got %016x expected %016x)", o.tag, o.key, golden.exists(o.key) ? "written" : "never written", cpl_data[63:0], o.expected[63:0]));
    end
  endfunction

  // Lines that the copy did not convert, or whose write was cut by a reset, have no known contents.
  function automatic void forget_outstanding_writes();
    foreach (ha_q[i]) if (ha_q[i].write) golden_bad[ha_q[i].key] = 1;
  endfunction

  // One credit at a time on each subchannel, and none after the copy reads of
  // the held column pair, so that its copy write waits in the queue. With
  // release_at_accept set, the write gets both credits in the cycle that the
  // presented request is accepted and is picked while the request is in the skid.
  function automatic void steer_credits(ref lsc_ports_t p);
    for (int s = 0; s < 2; s++) begin
      bit held;
      held = held_pair >= 0 && model.copy_index == held_pair && model.copy_read_seen[s];
      sched.give[s] = !held && model.credits[s] == 0;
    end
    if (release_at_accept && pend_valid && p.req_ready === 1'b1) begin
      sched.give[0] = 1;
      sched.give[1] = 1;
      release_at_accept = 0;
      release_cycle = cyc;
      held_pair = -1;
    end
  endfunction

  // ONE CYCLE

  function automatic void sample_outputs(ref lsc_ports_t p);
    p.req_ready = req_ready;
    p.wd_req_valid = wd_req_valid;
    p.wd_req_tag = wd_req_tag;
    p.cpl_valid = cpl_valid;
    p.cpl_tag = cpl_tag;
    p.cpl_write = cpl_write;
    p.cpl_error = cpl_error;
    p.cpl_data = cpl_data;
    p.cmd_valid = {sch1_cmd_valid, sch0_cmd_valid};
    p.cmd_write = {sch1_cmd_write, sch0_cmd_write};
    p.cmd_rank[0] = sch0_cmd_rank;
    p.cmd_rank[1] = sch1_cmd_rank;
    p.cmd_bank[0] = sch0_cmd_bank;
    p.cmd_bank[1] = sch1_cmd_bank;
    p.cmd_row[0] = sch0_cmd_row;
    p.cmd_row[1] = sch1_cmd_row;
    p.cmd_col[0] = sch0_cmd_col;
    p.cmd_col[1] = sch1_cmd_col;
    p.cmd_bc8 = {sch1_cmd_bc8, sch0_cmd_bc8};
    p.cmd_half = {sch1_cmd_half, sch0_cmd_half};
    p.cmd_paired = {sch1_cmd_paired, sch0_cmd_paired};
    p.cmd_id[0] = sch0_cmd_id;
    p.cmd_id[1] = sch1_cmd_id;
    p.wrdata_en = {dfi1_wrdata_en, dfi0_wrdata_en};
    p.wrdata[0] = dfi0_wrdata;
    p.wrdata[1] = dfi1_wrdata;
  endfunction

  function automatic void drive_inputs(ref lsc_ports_t p);
    req_valid = p.req_valid;
    req_write = p.req_write;
    req_tag = p.req_tag;
    req_rank = p.req_rank;
    req_bank = p.req_bank;
    req_row = p.req_row;
    req_col = p.req_col;
    req_half = p.req_half;
    wd_rsp_valid = p.wd_rsp_valid;
    wd_rsp_data = p.wd_rsp_data;
    cpl_ready = p.cpl_ready;
    sch0_credit = p.credit[0];
    sch1_credit = p.credit[1];
    sch0_rd_issue = p.rd_issue[0];
    sch1_rd_issue = p.rd_issue[1];
    sch0_rd_id = p.rd_id[0];
    sch1_rd_id = p.rd_id[1];
    sch0_wr_issue = p.wr_issue[0];
    sch1_wr_issue = p.wr_issue[1];
    sch0_wr_id = p.wr_id[0];
    sch1_wr_id = p.wr_id[1];
    dfi0_rddata_valid = p.rddata_valid[0];
    dfi1_rddata_valid = p.rddata_valid[1];
    dfi0_rddata = p.rddata[0];
    dfi1_rddata = p.rddata[1];
  endfunction

  // Outputs must be quiet while the core is held in reset.
  function automatic void check_quiet(ref lsc_ports_t p);
    if (core_in_reset && cyc < core_entered_at + 4) return;
    if (p.req_ready !== 1'b0) fail("req_ready high while the core is in reset or clearing its RAMs");
    if (core_in_reset || cyc < core_last_release + 2) begin
      if (p.cpl_valid !== 1'b0) fail("cpl_valid high while the core is in reset");
      if (p.cmd_valid !== 2'b00) fail("scheduler command while the core is in reset");
      if (p.wd_req_valid !== 1'b0) fail("write pull while the core is in reset");
      if (p.wrdata_en !== 2'b00) fail("DFI write data while the core is in reset");
    end
  endfunction

  function automatic void check_controls();
    if ($isunknown({req_ready, cpl_valid, sch0_cmd_valid, sch1_cmd_valid, wd_req_valid, dfi0_wrdata_en, dfi1_wrdata_en, irq}))
      fail("control output unknown after reset");
  endfunction

  task automatic cycle_work();
    lsc_ports_t p;
    bit drawn;
    bit core_quiet;
    bit in_clear;
    cyc = cyc + 1;
    if (cyc > max_cycles) begin
      fail("watchdog: run did not finish");
      finish_run();
    end

    // resets scheduled by the run
    if (cyc == core_reset_at) begin
      rst_n = 0;
      core_entered_at = cyc;
      core_in_reset = 1;
      sched.reset_assert();
      forget_outstanding_writes();
      ha_q.delete();
      for (int t = 0; t < 256; t++) write_tag_busy[t] = 0;
      pend_valid = 0;
      model_on = 0;
      ready_check_on = 0;
      clear_done_at = -1;
      for (int i = 0; i < 3; i++) pull_valid[i] = 0;
    end
    if (cyc == core_release_at) begin
      rst_n = 1;
      core_in_reset = 0;
      core_last_release = cyc;
      model.reset();
      model_on = 1;
    end
    if (cyc == sched_release_at) sched.reset_release(cyc);
    if (cyc == axi_reset_at) begin
      valid_at_axi_reset = {axi_rvalid === 1'b1, axi_bvalid === 1'b1};
      axi_rst_n = 0;
      axi_in_reset = 1;
      axi_r_hold = 0;
      axi_b_hold = 0;
      if (axi_cur != null) begin
        axi_cur.done = 1;
        axi_cur = null;
      end
      b_wait = 0;
      r_wait = 0;
    end
    if (cyc == axi_release_at) begin
      axi_rst_n = 1;
      axi_in_reset = 0;
    end

    sample_outputs(p);
    sched.cycle = cyc;
    model.cycle = cyc;

    // RAM clear after a core reset
    core_quiet = core_in_reset || cyc < core_last_release + 2;
    if (!core_quiet && clear_done_at < 0 && req_ready === 1'b1) begin
      clear_done_at = cyc;
      if (model.trace) $display("trace: cycle %0d req_ready high after the RAM clear", cyc);
      if (cyc < core_last_release + 2 + 256) fail($sformatf("req_ready high %0d cycles after the core reset ended", cyc - core_last_release));
      ready_check_on = 1;
    end
    in_clear = !core_quiet && clear_done_at < 0;
    if (in_clear && core_last_release >= 0 && cyc > core_last_release + 2 + 256 + 16) begin
      fail("req_ready still low after the RAM clear");
      clear_done_at = cyc;
    end
    if ((core_quiet || in_clear) && cyc >= 6) check_quiet(p);
    if (!core_quiet) check_controls();

    // scheduler side
    if (!core_in_reset) begin
      sched.take(p);
      sched.capture(p);
    end
    if (sched.credit_policy == 4) steer_credits(p);
    sched.tick(p);

    // home agent: requests
    drawn = rng.chance(gen_percent);
    if (!pend_valid && gen_on && !core_in_reset && drawn) generate_request();
    p.req_valid = pend_valid && !core_in_reset;
    p.req_write = pend_write;
    p.req_tag = pend_tag;
    p.req_rank = pend_rank;
    p.req_bank = pend_bank;
    p.req_row = pend_row;
    p.req_col = pend_col;
    p.req_half = pend_half;

    // home agent: write data two cycles after each pull
    pull_valid[2] = pull_valid[1];
    pull_tag[2] = pull_tag[1];
    pull_valid[1] = pull_valid[0];
    pull_tag[1] = pull_tag[0];
    pull_valid[0] = (wd_req_valid === 1'b1) && !core_in_reset;
    pull_tag[0] = wd_req_tag;
    p.wd_rsp_valid = pull_valid[2];
    p.wd_rsp_data = '0;
    if (pull_valid[2]) begin
      if (!write_tag_busy[pull_tag[2]]) fail($sformatf("write pull of tag %02x, which has no write outstanding", pull_tag[2]));
      p.wd_rsp_data = write_data[pull_tag[2]];
    end

    // home agent: completions
    drawn = rng.chance(cpl_ready_percent);
    p.cpl_ready = cpl_ready_low ? 1'b0 : ((cpl_ready_percent >= 100) ? 1'b1 : drawn);

    drive_inputs(p);

    // ring
    drawn = ring_rng.chance(ring_percent);
    ring_in_valid = ring_on && drawn;
    for (int i = 0; i < 18; i++) ring_in_data[32 * i +: 32] = ring_rng.next();
    if (cyc >= 3) begin
      if (ring_out_valid !== ring_hist_valid[1]) fail($sformatf("ring_out_valid %b, ring_in_valid two cycles ago %b", ring_out_valid, ring_hist_valid[1]));
      else if (ring_out_valid && ring_out_data !== ring_hist_data[1]) fail("ring_out_data differs from ring_in_data two cycles ago");
      ring_checked++;
    end
    ring_hist_valid[1] = ring_hist_valid[0];
    ring_hist_data[1] = ring_hist_data[0];
    ring_hist_valid[0] = ring_in_valid;
    ring_hist_data[0] = ring_in_data;

    // AXI on the last clk cycle of each axi_clk cycle
    if (axi_clk == 1'b0) axi_step();

    // the model and the home agent see the same transfers
    if (model_on) begin
      model.step(p, cyc);
    end
    if (p.req_valid && p.req_ready === 1'b1) request_accepted();
    if (p.cpl_valid === 1'b1 && p.cpl_ready) completion_taken();
    if (cyc == accept_cycle + 1) accept_flips[0] = model.flips;
    if (cyc == accept_cycle + 2) accept_flips[1] = model.flips;

    // req_ready must be high while the counts allow a request
    if (model_on && ready_check_on && !core_quiet) begin
      int entries;
      int slots;
      model.ready_counts(entries, slots);
      slots = slots + ((p.cpl_valid === 1'b1 && p.cpl_ready) ? 1 : 0);
      ready_expected = (entries <= QUEUE_DEPTH - 6 && slots <= 58);
      ready_entries = entries;
      ready_slots = slots;
    end else begin
      ready_expected = 0;
    end
  endtask

  always @(negedge clk) begin
    if (running) begin
      if (ready_expected && req_ready !== 1'b1 && !core_in_reset)
        fail($sformatf("req_ready low with %0d queue entries and %0d slots counted, headers in flight included", ready_entries, ready_slots));
      cycle_work();
    end
  end

  // RUN HELPERS

  task automatic wait_cycles(int n);
    longint deadline;
    deadline = cyc + n;
    while (cyc < deadline) @(posedge clk);
  endtask

  task automatic wait_clear();
    while (clear_done_at < 0) @(posedge clk);
  endtask

  task automatic drain(int limit = 20000);
    longint deadline;
    gen_on = 0;
    deadline = cyc + limit;
    while ((pend_valid || ha_q.size() > 0 || !model.idle() || !sched.idle()) && cyc < deadline) @(posedge clk);
    if (cyc >= deadline) fail($sformatf("%0d requests still outstanding after %0d cycles", ha_q.size(), limit));
    wait_cycles(4);
  endtask

  task automatic power_up();
    rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    axi_drive_idle();
    axi_bready = 0;
    axi_rready = 0;
    req_valid = 0;
    wd_rsp_valid = 0;
    cpl_ready = 0;
    core_in_reset = 1;
    axi_in_reset = 1;
    running = 1;
    core_reset_at = -1;
    core_release_at = 8;
    sched_release_at = 8;
    axi_release_at = 6;
    while (cyc < 10) @(posedge clk);
    wait_clear();
  endtask

  task automatic set_threshold(bit [31:0] value);
    write_ok(REG_THRESHOLD, value);
  endtask

  task automatic set_wr_lead(int value);
    write_ok(REG_WR_LEAD, value);
  endtask

  // Presets every bank of a rank to paired with its mapped device.
  task automatic preset_paired(int rank, int dev);
    for (int b = 0; b < 32; b++) write_ok(MAP_BASE + 12'(4 * (rank * 32 + b)), {7'd0, 18'd0, 5'(dev), 2'd2});
    sched.init_paired[rank] = 1;
    sched.init_dev[rank] = dev;
  endtask

  task automatic measure(string figure, int cycles);
    int lines;
    window_count = 0;
    window_on = 1;
    wait_cycles(cycles);
    window_on = 0;
    lines = (window_count * 1000) / cycles;
    $display("FIGURE %s %0d", figure, lines);
    $display("note: %0d lines completed in a window of %0d cycles", window_count, cycles);
  endtask

  // Counters of every device with events, checked against the events that the model decoded.
  task automatic check_counters(bit [7:0] ranks);
    bit [31:0] lost;
    bit [31:0] value;
    longint counted;
    longint expected;
    wait_cycles(40);
    read_value(REG_LOST_COUNT, lost);
    counted = 0;
    expected = 0;
    for (int r = 0; r < 8; r++) begin
      if (ranks[r]) begin
        for (int d = 0; d < 20; d++) begin
          read_value(COUNTER_BASE + 12'(4 * (r * 32 + d)), value);
          counted += value;
          expected += model.events[r * 32 + d];
          if (lost[15:0] == 0 && value != model.events[r * 32 + d])
            fail($sformatf("error counter of rank %0d device %0d is %0d, %0d events were decoded", r, d, value, model.events[r * 32 + d]));
          if (value > model.events[r * 32 + d])
            fail($sformatf("error counter of rank %0d device %0d is %0d, more than the %0d events decoded", r, d, value, model.events[r * 32 + d]));
        end
      end
    end
    if (lost[15:0] != 16'hFFFF && counted + lost[15:0] != model.events_total)
      fail($sformatf("counters hold %0d and %0d events were lost, %0d events were decoded", counted, lost[15:0], model.events_total));
    $display("note: %0d error events decoded, %0d counted, %0d lost", model.events_total, counted, lost[15:0]);
  endtask

  task automatic finish_run();
    int total;
    total = bench_errors + model.errors + sched.errors;
    $display("note: run %s, %0d cycles, %0d requests accepted, %0d completed, %0d picks (%0d merged, %0d lone paired)",
             test_name, cyc, accepted_count, completed_count, model.picks, model.merges, model.lone_picks);
    $display("note: %0d reads checked against written data, %0d uncorrectable, %0d ring cycles checked, latency samples %0d",
             golden_checked, error_completions, ring_checked, model.latency_samples);
    if (model.flips > 0)
      $display("note: %0d column pairs copied, %0d copy reads passed a queued request, %0d requests accepted in the cycle of a flip",
               model.flips, model.copy_reads_passing, model.accepted_at_flip);
    if (total > 0) begin
      $display("note: %0d bench, %0d model and %0d scheduler errors", bench_errors, model.errors, sched.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // DIRECTED REQUESTS

  task automatic send_request(bit write, int rank, int bank, int row, int col, bit half, input bit expect_error = 0, input bit expect_clean = 0);
    while (pend_valid) @(posedge clk);
    pend_write = write;
    pend_rank = 3'(rank);
    pend_bank = 5'(bank);
    pend_row = 17'(row);
    pend_col = 7'(col);
    pend_half = half;
    pend_data = rng.line();
    if (write) choose_write_tag();
    else pend_tag = 8'(rng.below(256));
    expect_error_next = expect_error;
    expect_clean_next = expect_clean;
    pend_valid = 1;
    while (pend_valid) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 5000);
    longint deadline;
    deadline = cyc + limit;
    while ((pend_valid || ha_q.size() > 0 || !model.idle()) && cyc < deadline) @(posedge clk);
    if (cyc >= deadline) fail("requests not completed in time");
  endtask

  // A buddy queued between two requests to one line merges with the older one.
  task automatic merge_between(int paired_rank, int other_rank, int row);
    for (int i = 0; i < 4; i++) begin
      int bank;
      int policy;
      bank = rng.below(gen_bank_limit);
      policy = sched.credit_policy;
      sched.credit_policy = 3;
      for (int j = 0; j < 16; j++) send_request(0, other_rank, bank, row, j, j % 2);
      wait_cycles(4);
      send_request(i % 2, paired_rank, bank, row, i, i / 2);
      send_request(i % 2, paired_rank, bank, row, i, 1 - i / 2);
      send_request(i % 2, paired_rank, bank, row, i, i / 2);
      send_request(0, paired_rank, bank, row, i, 1 - i / 2);

      // the buddy's older request to its line is picked first, as a lone write
      send_request(0, paired_rank, bank, row, 8 + i, 0);
      send_request(0, paired_rank, bank, row, 8 + i, 1);
      send_request(1, paired_rank, bank, row, 8 + i, 1);
      send_request(0, paired_rank, bank, row, 8 + i, 0);
      send_request(1, paired_rank, bank, row, 8 + i, 0);
      send_request(0, paired_rank, bank, row, 8 + i, 1);
      wait_cycles(4);
      sched.credit_policy = policy;
      wait_idle();
    end
  endtask

  // Takes every credit of the block with independent reads, and lets the
  // scheduler keep the credits that it owes from then on.
  task automatic use_up_credits(int rank, int bank);
    longint deadline;
    int count [2];
    sched.credit_policy = 0;
    deadline = cyc + 200;
    while ((sched.owed[0] > 0 || sched.owed[1] > 0) && cyc < deadline) @(posedge clk);
    wait_cycles(2);
    sched.credit_policy = 3;
    count[0] = model.credits[0];
    count[1] = model.credits[1];
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < count[s]; i++) send_request(0, rank, bank, 9, i, s);
    end
    wait_idle();
    if (model.credits[0] != 0 || model.credits[1] != 0)
      fail($sformatf("%0d and %0d credits left after the reads that take them", model.credits[0], model.credits[1]));
  endtask

  // RUNS

  task automatic run_workload();
    max_cycles = 9000;
    sched.transient_percent = 20;
    void'(sched.add_fault(0, 2, 3, 16'hFFFF));
    golden_unsafe[2] = 1;
    power_up();
    set_threshold(32'hFFFF_FFFF);
    write_ok(REG_IRQ_ENABLE, 32'h1F);
    gen_style = 0;
    gen_write_percent = 30;
    gen_reuse_percent = 10;
    cpl_ready_percent = 90;
    gen_on = 1;
    wait_cycles(700);
    cpl_ready_percent = 100;
    wait_cycles(200);
    measure("independent_lines_per_kcycle", 3000);
    cpl_ready_percent = 80;
    wait_cycles(300);
    drain();
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h0000_000F, "after the workload");
  endtask

  task automatic paired_setup();
    sched.transient_percent = 10;
    void'(sched.add_fault(0, 0, 5, 16'hFFFF));
    void'(sched.add_fault(1, 1, 4, 16'hFFFF));
    power_up();
    set_threshold(32'hFFFF_FFFF);
    preset_paired(0, 5);
    preset_paired(1, 14);
    gen_ranks = 8'h03;
  endtask

  task automatic run_merged();
    max_cycles = 9000;
    sched.depth[0] = 8;
    sched.depth[1] = 8;
    paired_setup();
    gen_style = 1;
    gen_write_percent = 30;
    gen_on = 1;
    wait_cycles(500);
    measure("merged_lines_per_kcycle", 3000);
    drain();
    if (model.lone_picks * 20 > model.merges) fail($sformatf("%0d lone picks against %0d merges with buddies back to back", model.lone_picks, model.merges));
  endtask

  task automatic run_lone_paired();
    max_cycles = 9000;
    paired_setup();
    gen_style = 2;
    gen_write_percent = 30;
    gen_on = 1;
    wait_cycles(500);
    measure("lone_paired_lines_per_kcycle", 3000);
    drain();
    if (model.merges != 0) fail($sformatf("%0d merges with lone lines only", model.merges));
  endtask

  task automatic run_latency();
    max_cycles = 9000;
    void'(sched.add_fault(0, 0, 9, 16'hFFFF));
    void'(sched.add_fault(1, 4, 2, 16'hFFFF));
    power_up();
    set_threshold(32'hFFFF_FFFF);
    preset_paired(0, 9);
    for (int i = 0; i < 36; i++) begin
      bit half;
      int bank;
      int row;
      int col;
      bank = rng.below(32);
      row = rng.below(64);
      col = rng.below(128);
      half = rng.below(2);
      case (i % 3)
        0: send_request(0, 4, bank, row, col, half);
        1: send_request(0, 0, bank, row, col, half);
        default: begin
          send_request(0, 0, bank, row, col, 0);
          send_request(0, 0, bank, row, col, 1);
        end
      endcase
      wait_idle();
      wait_cycles(3);
    end
    if (model.latency_samples < 30) fail($sformatf("only %0d latency samples", model.latency_samples));
    $display("FIGURE uncontended_read_latency_cycles %0d", model.max_latency);
  endtask

  task automatic run_switch();
    bit [63:0] second;
    lsc_fault rank3_fault;
    lsc_fault second_fault;
    lsc_fault poison_fault;
    max_cycles = 30000;
    model.exact = 0;
    sched.depth[0] = 6;
    sched.depth[1] = 6;
    sched.stall_percent = 10;
    void'(sched.add_fault(1, 1, 3, 16'hFFFF));
    poison_fault = sched.add_fault(0, 1, 0, 16'h0003);
    poison_fault.bank = 3;
    poison_fault.row = 0;
    poison_fault.col = 1;
    poison_fault = sched.add_fault(0, 1, 1, 16'h0003);
    poison_fault.bank = 3;
    poison_fault.row = 0;
    poison_fault.col = 1;
    rank3_fault = sched.add_fault(0, 3, 7, 16'hFFFF);
    rank3_fault.active = 0;
    second_fault = sched.add_fault(0, 1, 5, 16'hFFFF);
    second_fault.bank = 20;
    second_fault.active = 0;
    golden_unsafe[1] = 1;
    power_up();
    write_ok(REG_COPY_ROWS, 1);
    write_ok(REG_COPY_COLUMNS, 2);
    write_ok(REG_COPY_INTERVAL, 2);
    set_threshold(6);
    write_ok(REG_IRQ_ENABLE, 32'h1F);
    gen_style = 4;
    gen_ranks = 8'b0010_1010;
    gen_row_limit = 1;
    gen_col_limit = 2;
    gen_write_percent = 25;
    target_rank = 1;
    target_percent = 50;
    gen_on = 1;

    // crossing of device 13 on rank 1
    while (model.copy_rank != 1 && cyc < 6000) @(posedge clk);
    if (model.copy_rank != 1) fail("no copy of rank 1 after the crossing of device 13");

    // the mapped device is ignored
    write_ok(REG_SWITCH, {1'b1, 20'd0, 3'd1, 3'd0, 5'd13});
    while (model.copy_rank == 1 && model.copy_index < 8) @(posedge clk);
    read_expect(REG_STATUS, {26'd0, 3'd1, 3'b100}, 32'h0000_003C, "while rank 1 is copied");

    // a crossing on rank 3 during the copy
    rank3_fault.active = 1;
    while (model.copy_rank == 1 && model.copy_index < 44) @(posedge clk);

    // a second failed device on rank 1, bank 20 is converted by now
    second_fault.active = 1;
    target_rank = 3;
    while (model.switches_done < 1 && cyc < 20000) @(posedge clk);
    for (int i = 0; i < 8; i++) send_request(0, 1, 20, 0, i % 2, i / 2 % 2, 0, 1);
    while (model.switches_done < 2 && cyc < 24000) @(posedge clk);
    if (model.switches_done < 2) fail($sformatf("%0d copies finished, expected rank 1 and then rank 3", model.switches_done));
    gen_on = 0;
    drain();

    // the poisoned line reads back uncorrectable
    send_request(0, 1, 3, 0, 1, 0, 1, 0);
    send_request(0, 1, 3, 0, 1, 1, 0, 0);
    send_request(0, 1, 20, 0, 0, 0, 0, 1);
    drain();
    merge_between(1, 5, 0);
    if (model.poisoned_lines == 0) fail("the uncorrectable copy line was not seen by the model");

    // registers after both switches
    wait_cycles(20);
    read_expect(REG_IRQ_STATUS, model.irq_expected, 32'h0000_001F, "after the switches");
    if (irq !== 1'b1) fail("irq low with enabled status bits set");
    read_expect(REG_POISON_ADDRESS, model.poison_address, 32'hFFFF_FFFF, "after the copy");
    if (!model.second_valid[1] || model.second_device[1] != 5) fail("the model recorded no second device 5 on rank 1");
    for (int r = 0; r < 8; r++) second[8 * r +: 8] = {model.second_valid[r][0], 2'b00, 5'(model.second_device[r])};
    read_expect(REG_SECOND_LO, second[31:0], 32'hFFFF_FFFF, "after device 5 of rank 1 failed");
    read_expect(REG_SECOND_HI, second[63:32], 32'hFFFF_FFFF, "");
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFC7, "after the switches");
    for (int b = 0; b < 32; b += 7) begin
      read_expect(MAP_BASE + 12'(4 * (32 + b)), {25'd0, 5'd13, 2'd2}, 32'h0000_007F, "of rank 1");
      read_expect(MAP_BASE + 12'(4 * (96 + b)), {25'd0, 5'd7, 2'd2}, 32'h0000_007F, "of rank 3");
    end
    write_ok(REG_IRQ_STATUS, 32'h1F);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h0000_001F, "after clearing");
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high after every status bit was cleared");
    check_counters(8'b0010_1010);
  endtask

  task automatic run_copy_stress();
    int index_full;
    int queued;
    int flips;
    longint low_since;
    longint deadline;
    max_cycles = 30000;
    model.exact = 0;
    sched.depth[0] = 8;
    sched.depth[1] = 8;
    power_up();
    write_ok(REG_COPY_ROWS, 1);
    write_ok(REG_COPY_COLUMNS, 1);
    write_ok(REG_COPY_INTERVAL, 400);
    gen_style = 4;
    gen_ranks = 8'b0100_0000;
    gen_row_limit = 1;
    gen_col_limit = 1;
    gen_write_percent = 30;
    target_rank = 2;
    target_percent = 0;
    target_spread = 1;
    cpl_ready_low = 1;
    write_ok(REG_SWITCH, {1'b1, 20'd0, 3'd2, 3'd0, 5'd4});
    gen_on = 1;

    // completion buffer filled first, then the queue with requests to the column pair in copy
    while (model.outstanding.size() < 62 - (QUEUE_DEPTH - 2) && cyc < 3000) @(posedge clk);
    target_percent = 100;
    low_since = -1;
    queued = 0;
    while (cyc < 6000) begin
      @(posedge clk);
      if (req_ready === 1'b1) low_since = -1;
      else if (low_since < 0) low_since = cyc;
      if (model.queue.size() > queued) queued = model.queue.size();
      if (low_since >= 0 && cyc - low_since > 100 && model.copy_rank == 2) break;
    end
    index_full = model.copy_index;
    $display("note: %0d requests outstanding, %0d queued (at most %0d), copy at column pair %0d", model.outstanding.size(),
             model.queue.size(), queued, index_full);
    if (model.outstanding.size() < 58) fail($sformatf("only %0d requests outstanding with cpl_ready low", model.outstanding.size()));
    if (queued < 16) fail($sformatf("at most %0d requests queued behind the column pair in copy", queued));
    write_ok(REG_COPY_INTERVAL, 0);
    wait_cycles(1500);
    if (model.copy_rank == 2 && model.copy_index < index_full + 4)
      fail($sformatf("copy stalled at column pair %0d with the completion buffer full", model.copy_index));
    cpl_ready_low = 0;
    while (model.switches_done < 1 && cyc < 25000) @(posedge clk);
    if (model.switches_done < 1) fail("copy of rank 2 did not finish");
    drain();
    read_expect(REG_IRQ_STATUS, 32'h2, 32'h0000_0002, "after the copy");
    read_expect(MAP_BASE + 12'(4 * (64 + 31)), {25'd0, 5'd4, 2'd2}, 32'h0000_007F, "of rank 2");

    // second copy soon after the first, of two rows, with the longest interval
    write_ok(REG_COPY_ROWS, 2);
    write_ok(REG_COPY_INTERVAL, 32'hFFFF);
    write_ok(REG_SWITCH, {1'b1, 20'd0, 3'd5, 3'd0, 5'd9});
    deadline = cyc + 400;
    while (model.copy_rank != 5 && cyc < deadline) @(posedge clk);
    if (model.copy_rank != 5) fail("the first copy reads of rank 5 waited for COPY_INTERVAL");
    flips = model.flips;
    wait_cycles(600);
    if (model.flips != flips) fail("copy write picked less than COPY_INTERVAL cycles after the copy reads");
    write_ok(REG_COPY_INTERVAL, 0);
    while (model.switches_done < 2 && cyc < 25000) @(posedge clk);
    if (model.switches_done < 2) fail("copy of rank 5 did not finish");
    drain();
    read_expect(MAP_BASE + 12'(4 * (160 + 31)), {25'd0, 5'd9, 2'd2}, 32'h0000_007F, "of rank 5");
  endtask

  // Presents a request while the completion buffer is full, lets the copy run
  // up to the write of column pair `pair` and then frees one completion slot.
  // The copy stays held after the acceptance, so that the next request is
  // presented before that write is picked.
  task automatic hold_header(bit write, int bank, int row, int pair, bit at_flip, output lsc_line line);
    bit [4:0] pair_bank;
    bit [16:0] pair_row;
    bit [6:0] pair_col;
    int flips_start;
    int flips_seen;
    int taken;
    string kind;
    longint present_cycle;
    longint deadline;

    // present
    held_pair = pair;
    pend_write = write;
    pend_rank = 3'(flips_rank);
    pend_bank = 5'(bank);
    pend_row = 17'(row);
    pend_col = 0;
    pend_half = 0;
    pend_data = rng.line();
    if (write) choose_write_tag();
    else pend_tag = 8'(rng.below(256));
    pend_valid = 1;
    @(posedge clk);
    present_cycle = cyc;
    flips_start = model.flips;

    // copy write of the pair waiting for its credits
    deadline = cyc + 4000;
    while (!(model.copy_index == pair && model.copy_read_seen[0] && model.copy_read_seen[1]) && cyc < deadline) @(posedge clk);
    if (cyc >= deadline) fail($sformatf("copy reads of column pair %0d not seen", pair));
    wait_cycles(40);
    model.walk_address(pair, pair_bank, pair_row, pair_col);
    read_expect(REG_COPY_POSITION, {pair_col, pair_row, pair_bank, 3'(flips_rank)}, 32'hFFFF_FFFF, "with the copy write held");
    read_expect(MAP_BASE + 12'(4 * (flips_rank * 32 + pair_bank)), {7'd0, 18'(pair_row), 5'(flips_device), 2'd1},
                32'hFFFF_FFFF, "of the bank in copy");
    if (pair_bank > 0)
      read_expect(MAP_BASE + 12'(4 * (flips_rank * 32 + pair_bank - 1)), {7'd0, 18'(model.copy_rows), 5'(flips_device), 2'd2},
                  32'hFFFF_FFFF, "of the bank copied last");
    if (!pend_valid) fail($sformatf("request to b%0d row %0d accepted before the copy reached column pair %0d", bank, row, pair));

    // one completion slot freed
    release_at_accept = at_flip;
    taken = completed_count;
    cpl_ready_low = 0;
    deadline = cyc + 200;
    while (completed_count == taken && cyc < deadline) @(posedge clk);
    cpl_ready_low = 1;
    while (pend_valid && cyc < deadline) @(posedge clk);
    if (pend_valid) begin
      fail($sformatf("request to b%0d row %0d not accepted after a completion", bank, row));
      return;
    end
    line = model.outstanding[model.outstanding.size() - 1];

    // flips picked up to the cycle before the earliest insertion
    while (cyc < accept_cycle + 2) @(posedge clk);
    flips_seen = accept_flips[1] - flips_start;
    kind = write ? "write" : "read";
    $display("note: %s to b%0d row %0d held from cycle %0d, accepted in cycle %0d after %0d flips",
             kind, bank, row, present_cycle, accept_cycle, flips_seen);
    if (flips_seen < 2) fail($sformatf("request to b%0d row %0d was held across %0d flips, not two", bank, row, flips_seen));
    if (at_flip && (release_cycle != accept_cycle || accept_flips[1] != accept_flips[0] + 1))
      fail($sformatf("column pair %0d not flipped in the cycle after the acceptance", pair));
  endtask

  // Checks the form of a held request's command against the mode it must
  // have taken at insertion.
  function automatic void check_held(lsc_line line, bit paired, string what);
    string sent;
    string wanted;
    if (line == null) return;
    sent = line.paired ? "paired" : "independent";
    wanted = paired ? "paired" : "independent";
    if (line.slot < 0) fail($sformatf("held %s was never picked", what));
    else if (line.paired != paired) fail($sformatf("held %s went out %s, expected %s", what, sent, wanted));
  endfunction

  task automatic run_flips();
    lsc_line converted;
    lsc_line ahead;
    lsc_line at_flip;
    longint deadline;
    max_cycles = 20000;
    model.exact = 0;
    sched.credit_policy = 4;
    power_up();

    // ring alone at several valid rates
    ring_percent = 100;
    wait_cycles(200);
    ring_percent = 10;
    wait_cycles(200);
    ring_percent = 50;

    set_threshold(32'hFFFF_FFFF);
    write_ok(REG_COPY_ROWS, 4);
    write_ok(REG_COPY_COLUMNS, 1);

    // completion buffer filled with reads of rank 0
    cpl_ready_low = 1;
    for (int i = 0; i < 62; i++) send_request(0, 0, i % 32, 5, i / 32, i % 2);
    deadline = cyc + 2000;
    while ((model.queue.size() > 0 || model.pipe.size() > 0 || !sched.idle()) && cyc < deadline) @(posedge clk);
    wait_cycles(20);
    if (model.outstanding.size() != 62) fail($sformatf("%0d requests outstanding, expected 62", model.outstanding.size()));

    // A write to row 0 is held across the flips of rows 0 and 1 and enters
    // with row 2 in copy, so the last flipped row is not its own.
    write_ok(REG_SWITCH, {1'b1, 20'd0, 3'(flips_rank), 3'd0, 5'(flips_device)});
    hold_header(1, 0, 0, 2, 0, converted);

    // A read to row 3 of bank 1 is held across the flips of b0 rows 2 and 3
    // and b1 row 0, and enters independent with b1 row 1 in copy.
    hold_header(0, 1, 3, 5, 0, ahead);

    // A read to the last row of bank 2, accepted in the cycle before that
    // row flips, is in the look-up stage when the bank is set paired.
    hold_header(0, 2, 3, 11, 1, at_flip);

    // rest of the copy
    sched.credit_policy = 0;
    cpl_ready_low = 0;
    deadline = cyc + 12000;
    while (model.switches_done < 1 && cyc < deadline) @(posedge clk);
    if (model.switches_done < 1) fail($sformatf("copy of rank %0d did not finish", flips_rank));
    drain();
    check_held(converted, 1, "write to b0 row 0");
    check_held(ahead, 0, "read to b1 row 3");
    check_held(at_flip, 1, "read to b2 row 3");

    // converted lines read back
    send_request(0, flips_rank, 0, 0, 0, 0);
    send_request(0, flips_rank, 0, 0, 0, 1);
    send_request(0, flips_rank, 1, 3, 0, 0);
    send_request(0, flips_rank, 2, 3, 0, 0);
    send_request(0, flips_rank, 2, 3, 0, 1);
    drain();

    read_expect(REG_IRQ_STATUS, 32'h3, 32'h0000_001F, "after the copy");
    read_expect(REG_COPY_POSITION, {7'd0, 17'd3, 5'd31, 3'(flips_rank)}, 32'hFFFF_FFFF, "after the copy");
    for (int b = 0; b < 32; b += 5)
      read_expect(MAP_BASE + 12'(4 * (flips_rank * 32 + b)), {7'd0, 18'd4, 5'(flips_device), 2'd2}, 32'hFFFF_FFFF, "after the copy");
  endtask

  // Ends an access to a counter-window storage word (device 20 of rank 0),
  // whose response is held, with an AXI reset of `length` axi_clk cycles. A
  // write stores `word`, and a read expects it.
  task automatic axi_reset_response(bit read, int length, bit [31:0] word);
    lsc_axi_op op;
    longint deadline;
    string kind;
    kind = read ? "read" : "write";

    // response waiting, after the previous access has ended
    wait_cycles(4);
    bready_low = 1;
    rresp_ready_percent = 0;
    op = new();
    op.kind = read ? 0 : 1;
    op.addr = COUNTER_BASE + 12'h050;
    op.data = word;
    op.start_cycle = -1;
    axi_q.push_back(op);
    deadline = cyc + 200;
    while ((read ? axi_rvalid : axi_bvalid) !== 1'b1 && cyc < deadline) @(posedge clk);
    if (cyc >= deadline) begin
      fail($sformatf("no %s response to hold before the AXI reset", kind));
      return;
    end
    wait_cycles(4);

    // The falling edge of clk that follows is right after this rising edge of
    // axi_clk, so the reset is asserted early in an axi_clk cycle.
    @(posedge axi_clk);
    axi_reset_at = cyc + 1;
    axi_release_at = axi_reset_at + 2 * length;
    while (!axi_in_reset) @(posedge clk);
    if (valid_at_axi_reset != (read ? 2'b10 : 2'b01))
      fail($sformatf("%s response not waiting as axi_rst_n fell ({RVALID, BVALID} %b)", kind, valid_at_axi_reset));
    bready_low = 0;
    rresp_ready_percent = 100;
    while (axi_in_reset) @(posedge clk);

    // no response for the ended access
    wait_cycles(80);
    if (!op.done) fail($sformatf("%s in progress at the AXI reset not ended", kind));

    // ordinary accesses
    read_expect(COUNTER_BASE + 12'h050, word, 32'hFFFF_FFFF,
                $sformatf("after a %0d-cycle AXI reset with a %s response waiting", length, kind));
    write_ok(COUNTER_BASE + 12'h054, word ^ 32'hFFFF_FFFF);
    read_expect(COUNTER_BASE + 12'h054, word ^ 32'hFFFF_FFFF, 32'hFFFF_FFFF, "after the AXI reset");
  endtask

  // Every copy write is noticed 150 cycles after it reaches the scheduler, so
  // that the last copy write of rank 3 still waits for its notice when rank 5
  // is served. Ranks 3 and 5 must be independent and the threshold out of
  // reach.
  task automatic copy_hold();
    int checked;
    int switches;
    longint last_write;
    longint deadline;
    model.exact = 0;
    write_ok(REG_COPY_ROWS, 1);
    write_ok(REG_COPY_COLUMNS, 1);
    write_ok(REG_COPY_INTERVAL, 0);

    // known data in the column pair of every bank
    for (int rank = 3; rank <= 5; rank += 2)
      for (int bank = 0; bank < 32; bank++)
        for (int half = 0; half < 2; half++) send_request(1, rank, bank, 0, 0, half);
    drain();

    // both switches requested, rank 5 pending behind rank 3
    sched.copy_write_hold = 150;
    switches = model.switches_done;
    write_ok(REG_SWITCH, {1'b1, 20'd0, 3'd3, 3'd0, 5'd6});
    write_ok(REG_SWITCH, {1'b1, 20'd0, 3'd5, 3'd0, 5'd15});
    read_expect(REG_STATUS, {16'd0, 8'h20, 2'd0, 3'd3, 3'd0}, 32'h0000_FF38, "with rank 3 served and rank 5 pending");

    // last copy write of rank 3, then the first copy read of rank 5
    deadline = cyc + 8000;
    while (model.switches_done == switches && cyc < deadline) @(posedge clk);
    last_write = cyc;
    while (model.copy_rank != 5 && cyc < deadline) @(posedge clk);
    if (model.copy_rank != 5) fail("no copy read of rank 5 after the copy of rank 3");
    else $display("note: first copy read of rank 5 %0d cycles after the last copy write of rank 3", cyc - last_write);
    deadline = cyc + 8000;
    while (model.switches_done < switches + 2 && cyc < deadline) @(posedge clk);
    if (model.switches_done < switches + 2) fail("copies of ranks 3 and 5 did not finish");
    drain();
    sched.copy_write_hold = 0;

    // copied lines read back
    checked = golden_checked;
    for (int rank = 3; rank <= 5; rank += 2)
      for (int bank = 0; bank < 32; bank++)
        for (int half = 0; half < 2; half++) send_request(0, rank, bank, 0, 0, half);
    drain();
    if (golden_checked != checked + 128)
      fail($sformatf("%0d of the 128 copied lines compared with the data written", golden_checked - checked));
    read_expect(MAP_BASE + 12'(4 * (96 + 31)), {7'd0, 18'd1, 5'd6, 2'd2}, 32'hFFFF_FFFF, "of rank 3");
    read_expect(MAP_BASE + 12'(4 * (160 + 31)), {7'd0, 18'd1, 5'd15, 2'd2}, 32'hFFFF_FFFF, "of rank 5");
  endtask

  task automatic run_resets();
    lsc_axi_op op;
    bit [31:0] data;
    bit [1:0] resp;
    longint reset_cycle;
    longint deadline;
    int cut_rank;
    int switches;
    max_cycles = 18000;
    power_up();

    // AXI resets of one and three cycles with a response waiting
    axi_reset_response(0, 1, 32'h0000_1234);
    axi_reset_response(1, 1, 32'h0000_1234);
    axi_reset_response(0, 3, 32'h0000_5678);
    axi_reset_response(1, 3, 32'h0000_5678);

    gen_style = 0;
    gen_write_percent = 30;
    cpl_ready_percent = 90;
    gen_on = 1;
    wait_cycles(400);

    // core reset alone, an access in progress
    op = new();
    op.kind = 0;
    op.addr = REG_COPY_INTERVAL;
    op.start_cycle = -1;
    axi_q.push_back(op);
    reset_cycle = cyc + 2;
    core_reset_at = reset_cycle;
    core_release_at = reset_cycle + 12;
    sched_release_at = reset_cycle + 7;
    while (!op.done) @(posedge clk);
    if (op.rresp != SLVERR) fail($sformatf("access in progress at the core reset answered %0d", op.rresp));
    if (core_in_reset) begin
      axi_read(REG_ID, data, resp);
      if (core_in_reset && resp != SLVERR) fail("register read during the core reset not answered with SLVERR");
    end
    while (core_in_reset) @(posedge clk);
    wait_cycles(4);
    axi_read(MAP_BASE + 12'h010, data, resp);
    if (clear_done_at < 0 && resp != SLVERR) fail("map window read during the RAM clear not answered with SLVERR");
    axi_write(COUNTER_BASE + 12'h020, 32'h1234, resp);
    if (clear_done_at < 0 && resp != SLVERR) fail("counter window write during the RAM clear not answered with SLVERR");
    axi_read(REG_STATUS, data, resp);
    if (clear_done_at < 0 && (resp != OKAY || data[0] != 1'b1)) fail($sformatf("STATUS during the RAM clear %08x response %0d", data, resp));
    read_expect(REG_ID, 32'h4C53_4301, 32'hFFFF_FFFF, "during the RAM clear");
    wait_clear();
    read_expect(COUNTER_BASE + 12'h020, 32'h0, 32'hFFFF_FFFF, "after the RAM clear");
    wait_cycles(500);

    // AXI reset alone
    op = new();
    op.kind = 1;
    op.addr = REG_IRQ_ENABLE;
    op.data = 32'h15;
    op.start_cycle = -1;
    axi_q.push_back(op);
    while (op.start_cycle < 0) @(posedge clk);
    wait_cycles(1);
    axi_reset_at = cyc + 1 + (cyc % 2);
    axi_release_at = axi_reset_at + 10;
    while (!axi_in_reset) @(posedge clk);

    // queued now, so that it is presented in the first axi_clk cycle after the reset
    op = new();
    op.kind = 0;
    op.addr = REG_IRQ_ENABLE;
    op.start_cycle = -1;
    axi_q.push_back(op);
    while (axi_in_reset) begin
      @(posedge clk);
      if (cyc >= axi_reset_at + 5 && (axi_awready || axi_wready || axi_arready)) fail("AXI ready high while the AXI side is in reset");
    end
    while (!op.done) @(posedge clk);
    if (op.start_cycle != axi_release_at) fail("access not presented in the first axi_clk cycle after the AXI reset");
    if (op.rresp != OKAY || (op.rdata[4:0] != 5'h00 && op.rdata[4:0] != 5'h15))
      fail($sformatf("IRQ_ENABLE after the AXI reset %08x response %0d", op.rdata, op.rresp));
    read_expect(REG_ID, 32'h4C53_4301, 32'hFFFF_FFFF, "after the AXI reset");
    wait_cycles(400);

    // core reset again, scheduler released after the block
    reset_cycle = cyc + 3;
    core_reset_at = reset_cycle;
    core_release_at = reset_cycle + 10;
    sched_release_at = reset_cycle + 16;
    while (cyc < reset_cycle - 1) @(posedge clk);
    cut_rank = -1;
    foreach (sched.q[i]) cut_rank = sched.q[i].rank;
    while (!core_in_reset) @(posedge clk);

    // a write accepted while the core is in reset
    axi_write(REG_THRESHOLD, 32'h77, resp);
    if (resp != SLVERR) fail($sformatf("register write during the core reset answered %0d", resp));
    while (core_in_reset || cyc < reset_cycle + 12) @(posedge clk);
    wait_clear();
    wait_cycles(500);
    drain();

    // switch of a rank that had picked commands cut by the reset
    if (cut_rank < 0) begin
      fail("no picked command was waiting at the scheduler when the core reset came");
    end else begin
      model.exact = 0;
      switches = model.switches_done;
      write_ok(REG_COPY_ROWS, 1);
      write_ok(REG_COPY_COLUMNS, 1);
      write_ok(REG_SWITCH, {1'b1, 20'd0, 3'(cut_rank), 3'd0, 5'd6});
      deadline = cyc + 4000;
      while (model.switches_done == switches && cyc < deadline) @(posedge clk);
      if (model.switches_done == switches) fail($sformatf("copy of rank %0d did not finish after the core reset", cut_rank));
      drain();
    end
  endtask

  task automatic run_writes();
    max_cycles = 32000;
    sched.rd_lat = 9;
    power_up();
    set_threshold(32'hFFFF_FFFF);
    preset_paired(0, 17);
    gen_ranks = 8'hFE;
    gen_style = 0;
    gen_write_percent = 100;
    cpl_ready_percent = 70;
    gen_on = 1;
    wait_cycles(1200);
    drain();

    set_wr_lead(15);
    sched.rd_lat = 16;
    gen_on = 1;
    wait_cycles(1200);

    // merged and lone paired writes
    gen_ranks = 8'h01;
    gen_style = 1;
    wait_cycles(500);
    gen_style = 2;
    wait_cycles(300);
    drain();

    // read back
    gen_ranks = 8'hFF;
    gen_style = 0;
    gen_write_percent = 0;
    gen_reuse_percent = 100;
    gen_on = 1;
    wait_cycles(600);
    drain();
    read_expect(REG_WR_LEAD, 32'd15, 32'h0000_000F, "");

    // two pending ranks with copy writes held at the scheduler
    copy_hold();
  endtask

  task automatic run_credits();
    int switches;
    longint deadline;
    max_cycles = 12000;
    sched.depth[0] = 6;
    sched.depth[1] = 6;
    sched.credit_policy = 1;
    void'(sched.add_fault(1, 0, 2, 16'hFFFF));
    power_up();
    set_threshold(32'hFFFF_FFFF);
    preset_paired(0, 12);

    // paired oldest entries among younger independent traffic
    gen_ranks = 8'b0011_0001;
    gen_style = 0;
    gen_write_percent = 20;
    gen_on = 1;
    model.paired_wait_max = 0;
    wait_cycles(1500);
    drain();
    $display("note: longest wait of an oldest ready paired entry %0d cycles", model.paired_wait_max);
    if (model.paired_wait_max > 12) fail($sformatf("oldest ready paired entry waited %0d cycles for credits", model.paired_wait_max));

    // three lines reach the completion buffer together behind an unissued write
    sched.credit_policy = 0;
    for (int i = 0; i < 8; i++) begin
      int bank;
      bank = rng.below(32);
      sched.hold_writes_until = cyc + 60;
      send_request(1, 4, bank, 1, i, 0);
      send_request(0, 0, bank, 2, i, 0);
      send_request(0, 0, bank, 2, i, 1);
      send_request(0, 5, bank, 3, i, 0);
      send_request(0, 6, bank, 3, i, 1);
      send_request(0, 5, bank, 4, i, 1);
      send_request(0, 6, bank, 4, i, 0);
      wait_idle();
    end

    merge_between(0, 4, 6);

    // credits returned in the cycle of a pick
    sched.credit_policy = 2;
    gen_on = 1;
    gen_style = 0;
    wait_cycles(1200);
    drain();

    // The buddy takes entry 16 behind its partner and 15 younger reads. The
    // credits come back after a delay that is swept, so that in one of the
    // rounds the pair is picked in the cycle right after the buddy entered.
    for (int delay = 0; delay < 8; delay++) begin
      use_up_credits(4, 30);
      send_request(0, 0, 7, 3, 40 + delay, 0);
      for (int i = 0; i < 15; i++) send_request(0, 4, 7, 3, i, i % 2);
      send_request(0, 0, 7, 3, 40 + delay, 1);
      wait_cycles(delay);
      sched.credit_policy = 0;
      wait_idle();
    end

    // Buddies in entries 3 and 9 enter behind the first copy reads of a
    // rank, which wait for credits as well, and must still merge with their
    // partners in entries 0 and 1. The second round picks one cycle later.
    model.exact = 0;
    write_ok(REG_COPY_ROWS, 1);
    write_ok(REG_COPY_COLUMNS, 1);
    for (int round = 0; round < 2; round++) begin
      switches = model.switches_done;
      use_up_credits(4, 31);
      send_request(0, 0, 11, 3 + round, 20, 0);
      send_request(0, 0, 11, 3 + round, 21, 1);
      send_request(0, 4, 11, 3 + round, 0, 0);
      write_ok(REG_SWITCH, {1'b1, 20'd0, 3'(6 + round), 3'd0, 5'd2});
      wait_cycles(200);
      send_request(0, 0, 11, 3 + round, 21, 0);
      for (int i = 1; i < 6; i++) send_request(0, 4, 11, 3 + round, i, i % 2);
      send_request(0, 0, 11, 3 + round, 20, 1);
      wait_cycles(8 + round);
      sched.credit_policy = 0;
      deadline = cyc + 3000;
      while (model.switches_done == switches && cyc < deadline) @(posedge clk);
      if (model.switches_done == switches) fail($sformatf("copy of rank %0d did not finish", 6 + round));
      drain();
    end
  endtask

  task automatic run_regs();
    bit [31:0] data;
    bit [1:0] resp;
    lsc_axi_op op;
    max_cycles = 20000;
    rresp_ready_percent = 60;
    for (int d = 0; d < 8; d++) begin
      lsc_fault f;
      f = sched.add_fault(0, 6, d, 16'(3 << (2 * d)));
      f = sched.add_fault(1, 6, d, 16'(3 << (2 * d)));
    end
    golden_unsafe[6] = 1;
    power_up();

    // reset values
    read_expect(REG_ID, 32'h4C53_4301);
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_IRQ_STATUS, 32'h0);
    read_expect(REG_IRQ_ENABLE, 32'h0);
    read_expect(REG_THRESHOLD, 32'd256);
    read_expect(REG_WR_LEAD, 32'd8, 32'h0000_000F);
    read_expect(REG_COPY_ROWS, 32'd131072, 32'h0003_FFFF);
    read_expect(REG_COPY_COLUMNS, 32'd128, 32'h0000_00FF);
    read_expect(REG_COPY_INTERVAL, 32'd0, 32'h0000_FFFF);
    read_expect(REG_SWITCH, 32'h0);
    read_expect(REG_COPY_POSITION, 32'h0);
    read_expect(REG_POISON_ADDRESS, 32'h0);
    read_expect(REG_SECOND_LO, 32'h0);
    read_expect(REG_SECOND_HI, 32'h0);
    read_expect(REG_LOST_COUNT, 32'h0);
    read_expect(MAP_BASE, 32'h0);
    read_expect(MAP_BASE + 12'h3FC, 32'h0);
    read_expect(COUNTER_BASE, 32'h0);
    read_expect(COUNTER_BASE + 12'h3FC, 32'h0);

    // read and write
    write_ok(REG_IRQ_ENABLE, 32'h1F);
    read_expect(REG_IRQ_ENABLE, 32'h1F, 32'h0000_001F);
    write_ok(REG_IRQ_ENABLE, 32'h0A);
    read_expect(REG_IRQ_ENABLE, 32'h0A, 32'h0000_001F);
    write_ok(REG_THRESHOLD, 32'h8765_4321);
    read_expect(REG_THRESHOLD, 32'h8765_4321);
    for (int v = 8; v < 16; v++) begin
      write_ok(REG_WR_LEAD, v);
      read_expect(REG_WR_LEAD, v, 32'h0000_000F);
    end
    write_ok(REG_COPY_ROWS, 1);
    read_expect(REG_COPY_ROWS, 1, 32'h0003_FFFF);
    write_ok(REG_COPY_ROWS, 131072);
    read_expect(REG_COPY_ROWS, 131072, 32'h0003_FFFF);
    write_ok(REG_COPY_ROWS, 77);
    write_ok(REG_COPY_COLUMNS, 1);
    read_expect(REG_COPY_COLUMNS, 1, 32'h0000_00FF);
    write_ok(REG_COPY_COLUMNS, 128);
    read_expect(REG_COPY_COLUMNS, 128, 32'h0000_00FF);
    write_ok(REG_COPY_COLUMNS, 3);
    write_ok(REG_COPY_INTERVAL, 32'hFFFF);
    read_expect(REG_COPY_INTERVAL, 32'hFFFF, 32'h0000_FFFF);
    write_ok(REG_COPY_INTERVAL, 5);

    // address and data in either order
    axi_write(REG_THRESHOLD, 32'h0000_1111, resp, 4'hF, 1);
    read_expect(REG_THRESHOLD, 32'h0000_1111, 32'hFFFF_FFFF, "after address first");
    axi_write(REG_THRESHOLD, 32'h0000_2222, resp, 4'hF, 2);
    read_expect(REG_THRESHOLD, 32'h0000_2222, 32'hFFFF_FFFF, "after data first");

    // SLVERR and no change
    write_err(REG_THRESHOLD, 32'hDEAD_BEEF, 4'h7);
    write_err(REG_THRESHOLD, 32'hDEAD_BEEF, 4'hE);
    write_err(REG_THRESHOLD, 32'hDEAD_BEEF, 4'h0);
    read_expect(REG_THRESHOLD, 32'h0000_2222, 32'hFFFF_FFFF, "after writes with missing strobes");
    write_err(REG_WR_LEAD, 7);
    write_err(REG_WR_LEAD, 0);
    write_err(REG_WR_LEAD, 16);
    read_expect(REG_WR_LEAD, 15, 32'h0000_000F, "after bad values");
    write_err(REG_COPY_ROWS, 0);
    write_err(REG_COPY_ROWS, 131073);
    read_expect(REG_COPY_ROWS, 77, 32'h0003_FFFF, "after bad values");
    write_err(REG_COPY_COLUMNS, 0);
    write_err(REG_COPY_COLUMNS, 129);
    write_err(REG_COPY_COLUMNS, 255);
    read_expect(REG_COPY_COLUMNS, 3, 32'h0000_00FF, "after bad values");
    write_err(REG_SWITCH, {1'b1, 20'd0, 3'd5, 3'd0, 5'd20});
    write_err(REG_SWITCH, {1'b1, 20'd0, 3'd5, 3'd0, 5'd31});
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "after rejected switches");
    write_err(REG_WR_LEAD, 12, 4'h1);
    read_expect(REG_WR_LEAD, 15, 32'h0000_000F, "after a write without all strobes");
    for (int i = 0; i < 6; i++) begin
      bit [11:0] unmapped [6];
      unmapped = '{12'h03C, 12'h040, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
      axi_read(unmapped[i], data, resp);
      if (resp != SLVERR) fail($sformatf("read of unmapped address %03x answered %0d", unmapped[i], resp));
      write_err(unmapped[i], 32'h1);
    end

    // read-only registers keep their values
    axi_write(REG_ID, 32'h0, resp);
    axi_write(REG_LOST_COUNT, 32'h55, resp);
    axi_write(REG_POISON_ADDRESS, 32'h55, resp);
    read_expect(REG_ID, 32'h4C53_4301, 32'hFFFF_FFFF, "after a write");
    read_expect(REG_LOST_COUNT, 32'h0, 32'hFFFF_FFFF, "after a write");
    read_expect(REG_POISON_ADDRESS, 32'h0, 32'hFFFF_FFFF, "after a write");

    // read and write of one register in the same cycle
    op = new();
    op.kind = 2;
    op.addr = REG_THRESHOLD;
    op.read_addr = REG_THRESHOLD;
    op.data = 32'h0000_3333;
    axi_run(op);
    if (op.rresp != OKAY || op.rdata != 32'h0000_2222) fail($sformatf("read beside a write returned %08x, expected the old value", op.rdata));
    if (op.bresp != OKAY) fail("write beside a read not answered OKAY");
    read_expect(REG_THRESHOLD, 32'h0000_3333, 32'hFFFF_FFFF, "after the read and write in one cycle");

    // map and counter windows
    write_ok(MAP_BASE + 12'(4 * (7 * 32 + 9)), {7'd0, 18'h2_0123, 5'd17, 2'd0});
    read_expect(MAP_BASE + 12'(4 * (7 * 32 + 9)), {7'd0, 18'h2_0123, 5'd17, 2'd0});
    write_ok(MAP_BASE + 12'(4 * (7 * 32 + 9)), 32'h0);
    write_ok(COUNTER_BASE + 12'(4 * (3 * 32 + 7)), 32'hCAFE_0055);
    read_expect(COUNTER_BASE + 12'(4 * (3 * 32 + 7)), 32'hCAFE_0055);
    write_ok(COUNTER_BASE + 12'(4 * (3 * 32 + 7)), 32'h0);
    read_expect(COUNTER_BASE + 12'(4 * (3 * 32 + 7)), 32'h0);

    // The mapped device 5 fails in every codeword and devices 0, 9 and 17 in
    // codewords 0, 1 and 2, so each paired line brings four keys at once.
    set_threshold(32'hFFFF_FFFF);
    void'(sched.add_fault(0, 0, 5, 16'hFFFF));
    void'(sched.add_fault(0, 0, 0, 16'h0303));
    void'(sched.add_fault(0, 0, 9, 16'h0C0C));
    void'(sched.add_fault(1, 0, 7, 16'h3030));
    preset_paired(0, 5);
    gen_ranks = 8'h01;
    gen_style = 1;
    gen_write_percent = 0;
    gen_on = 1;
    wait_cycles(300);
    drain();
    check_counters(8'h01);

    // error events from many devices at once
    set_threshold(32'hFFFF_FFFF);
    write_ok(REG_WR_LEAD, 8);
    write_ok(REG_IRQ_ENABLE, 32'h0);
    gen_ranks = 8'h40;
    gen_style = 0;
    gen_write_percent = 0;
    gen_on = 1;
    wait_cycles(200);
    drain();
    check_counters(8'h41);
    read_value(REG_LOST_COUNT, data);
    if (data[15:0] == 0) fail("no error event lost with sixteen devices failing at once");
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h0000_001F, "after lost events");
    if (irq !== 1'b0) fail("irq high with every enable clear");
    write_ok(REG_IRQ_ENABLE, 32'h10);
    wait_cycles(4);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS[4] set and enabled");
    write_ok(REG_IRQ_STATUS, 32'h0F);
    read_expect(REG_IRQ_STATUS, 32'h10, 32'h0000_001F, "after clearing other bits");
    write_ok(REG_IRQ_STATUS, 32'h10);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h0000_001F, "after clearing bit 4");
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
  endtask

  task automatic run_random();
    bit hit;
    max_cycles = 20000;
    sched.depth[0] = 2 + rng.below(19);
    sched.depth[1] = 2 + rng.below(19);
    sched.rd_lat = 4 + rng.below(9);
    sched.credit_policy = rng.below(3);
    sched.stall_percent = rng.below(16);
    sched.transient_percent = 10;
    for (int r = 0; r < 8; r++) begin
      int sub;
      int dev;
      hit = rng.chance(40);
      sub = rng.below(2);
      dev = rng.below(10);
      if (hit) begin
        void'(sched.add_fault(sub, r, dev, 16'hFFFF));
        golden_unsafe[r] = 1;
      end
    end
    golden_unsafe[7] = 1;
    void'(sched.add_fault(0, 7, 1, 16'h000F));
    void'(sched.add_fault(0, 7, 6, 16'h000C));
    power_up();
    set_threshold(32'hFFFF_FFFF);
    set_wr_lead(8 + rng.below(8));
    for (int r = 0; r < 2; r++) begin
      int f;
      hit = rng.chance(60);
      f = rng.below(20);
      if (hit) begin
        preset_paired(r, f);
        void'(sched.add_fault(f / 10, r, f % 10, 16'hFFFF));
        golden_unsafe[r] = 1;
      end
    end
    $display("note: scheduler depth %0d and %0d, read latency %0d, credit policy %0d, WR_LEAD %0d",
             sched.depth[0], sched.depth[1], sched.rd_lat, sched.credit_policy, sched.wr_lead);
    for (int phase = 0; phase < 8; phase++) begin
      gen_style = rng.below(4);
      gen_write_percent = rng.below(60);
      gen_reuse_percent = rng.below(30);
      gen_percent = 40 + rng.below(61);
      cpl_ready_percent = 50 + rng.below(51);
      pool.delete();
      for (int i = 0; i < gen_pool_size; i++) begin
        bit [2:0] rank;
        bit [4:0] bank;
        bit [16:0] row;
        bit [6:0] col;
        bit half;
        rank = 3'(rng.below(8));
        bank = 5'(rng.below(4));
        row = 17'(rng.below(2));
        col = 7'(rng.below(4));
        half = rng.below(2);
        pool.push_back(line_key(rank, bank, row, col, half));
      end
      gen_on = 1;
      for (int i = 0; i < 10; i++) begin
        lsc_axi_op op;
        int counter;
        op = new();
        op.kind = 0;
        counter = rng.below(256);
        op.addr = (i % 2) ? REG_ID : COUNTER_BASE + 12'(4 * counter);
        op.start_cycle = -1;
        axi_q.push_back(op);
        wait_cycles(30);
        if (op.done && op.addr == REG_ID && op.rdata != 32'h4C53_4301) fail("ID read during traffic");
      end
    end
    drain();
    check_counters(8'hFF);
  endtask

  task automatic run_selected();
    case (test_name)
      "workload":    run_workload();
      "merged":      run_merged();
      "lone_paired": run_lone_paired();
      "latency":     run_latency();
      "switch":      run_switch();
      "copy_stress": run_copy_stress();
      "flips":       run_flips();
      "resets":      run_resets();
      "writes":      run_writes();
      "credits":     run_credits();
      "regs":        run_regs();
      "random":      run_random();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed);
    ring_rng = new(seed + 99);
    model = new();
    model.queue_depth = QUEUE_DEPTH;
    model.trace = $test$plusargs("trace");
    model.verbose = $test$plusargs("verbose");
    sched = new(seed + 7);
    for (int r = 0; r < 8; r++) golden_unsafe[r] = 0;
    for (int t = 0; t < 256; t++) write_tag_busy[t] = 0;
    run_selected();
    finish_run();
  end

endmodule
