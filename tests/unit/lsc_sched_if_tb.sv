module lsc_sched_if_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         pick_valid;
  logic [1:0]   pick_subchannels;
  logic         pick_write;
  logic [2:0]   pick_rank;
  logic [4:0]   pick_bank;
  logic [16:0]  pick_row;
  logic [6:0]   pick_col;
  logic         pick_half;
  logic         pick_bc8;
  logic         pick_paired;
  logic         pick_merged;
  logic [5:0]   pick_id;
  logic [5:0]   pick_buddy_id;
  logic [4:0]   pick_device;
  logic         pick_copy;
  logic [1:0]   credit_return;
  logic         cmd_valid [2];
  logic         cmd_write [2];
  logic [2:0]   cmd_rank [2];
  logic [4:0]   cmd_bank [2];
  logic [16:0]  cmd_row [2];
  logic [6:0]   cmd_col [2];
  logic         cmd_bc8 [2];
  logic         cmd_half [2];
  logic         cmd_paired [2];
  logic [5:0]   cmd_id [2];
  logic         credit [2];
  logic         rd_issue [2];
  logic [5:0]   rd_id [2];
  logic         wr_issue [2];
  logic [5:0]   wr_id [2];
  logic [319:0] dfi_rddata [2];
  logic         dfi_rddata_valid [2];
  logic         rd_valid [2];
  logic         rd_second [2];
  logic [5:0]   rd_slot [2];
  logic [2:0]   rd_rank [2];
  logic [319:0] rd_data [2];
  logic         rdp_valid;
  logic [5:0]   rdp_slot;
  logic [2:0]   rdp_rank;
  logic [4:0]   rdp_device;
  logic [639:0] rdp_data;
  logic         wn0_valid;
  logic [5:0]   wn0_id;
  logic         wn0_paired;
  logic         wn0_merged;
  logic [5:0]   wn0_buddy_id;
  logic [4:0]   wn0_device;
  logic [2:0]   wn0_rank;
  logic         wn0_copy;
  logic         wn1_valid;
  logic [5:0]   wn1_id;
  logic [2:0]   wn1_rank;
  logic         wn1_copy;

  always #0.625 clk = ~clk;

  lsc_sched_if dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .pick_valid        (pick_valid),
    .pick_subchannels  (pick_subchannels),
    .pick_write        (pick_write),
    .pick_rank         (pick_rank),
    .pick_bank         (pick_bank),
    .pick_row          (pick_row),
    .pick_col          (pick_col),
    .pick_half         (pick_half),
    .pick_bc8          (pick_bc8),
    .pick_paired       (pick_paired),
    .pick_merged       (pick_merged),
    .pick_id           (pick_id),
    .pick_buddy_id     (pick_buddy_id),
    .pick_device       (pick_device),
    .pick_copy         (pick_copy),
    .credit_return     (credit_return),
    .sch0_cmd_valid    (cmd_valid[0]),
    .sch0_cmd_write    (cmd_write[0]),
    .sch0_cmd_rank     (cmd_rank[0]),
    .sch0_cmd_bank     (cmd_bank[0]),
    .sch0_cmd_row      (cmd_row[0]),
    .sch0_cmd_col      (cmd_col[0]),
    .sch0_cmd_bc8      (cmd_bc8[0]),
    .sch0_cmd_half     (cmd_half[0]),
    .sch0_cmd_paired   (cmd_paired[0]),
    .sch0_cmd_id       (cmd_id[0]),
    .sch0_credit       (credit[0]),
    .sch0_rd_issue     (rd_issue[0]),
    .sch0_rd_id        (rd_id[0]),
    .sch0_wr_issue     (wr_issue[0]),
    .sch0_wr_id        (wr_id[0]),
    .sch1_cmd_valid    (cmd_valid[1]),
    .sch1_cmd_write    (cmd_write[1]),
    .sch1_cmd_rank     (cmd_rank[1]),
    .sch1_cmd_bank     (cmd_bank[1]),
    .sch1_cmd_row      (cmd_row[1]),
    .sch1_cmd_col      (cmd_col[1]),
    .sch1_cmd_bc8      (cmd_bc8[1]),
    .sch1_cmd_half     (cmd_half[1]),
    .sch1_cmd_paired   (cmd_paired[1]),
    .sch1_cmd_id       (cmd_id[1]),
    .sch1_credit       (credit[1]),
    .sch1_rd_issue     (rd_issue[1]),
    .sch1_rd_id        (rd_id[1]),
    .sch1_wr_issue     (wr_issue[1]),
    .sch1_wr_id        (wr_id[1]),
    .dfi0_rddata       (dfi_rddata[0]),
    .dfi0_rddata_valid (dfi_rddata_valid[0]),
    .dfi1_rddata       (dfi_rddata[1]),
    .dfi1_rddata_valid (dfi_rddata_valid[1]),
    .rd0_valid         (rd_valid[0]),
    .rd0_second        (rd_second[0]),
    .rd0_slot          (rd_slot[0]),
    .rd0_rank          (rd_rank[0]),
    .rd0_data          (rd_data[0]),
    .rd1_valid         (rd_valid[1]),
    .rd1_second        (rd_second[1]),
    .rd1_slot          (rd_slot[1]),
    .rd1_rank          (rd_rank[1]),
    .rd1_data          (rd_data[1]),
    .rdp_valid         (rdp_valid),
    .rdp_slot          (rdp_slot),
    .rdp_rank          (rdp_rank),
    .rdp_device        (rdp_device),
    .rdp_data          (rdp_data),
    .wn0_valid         (wn0_valid),
    .wn0_id            (wn0_id),
    .wn0_paired        (wn0_paired),
    .wn0_merged        (wn0_merged),
    .wn0_buddy_id      (wn0_buddy_id),
    .wn0_device        (wn0_device),
    .wn0_rank          (wn0_rank),
    .wn0_copy          (wn0_copy),
    .wn1_valid         (wn1_valid),
    .wn1_id            (wn1_id),
    .wn1_rank          (wn1_rank),
    .wn1_copy          (wn1_copy)
  );

  // COMMANDS OF THE BENCH
  typedef struct {
    logic       write;
    logic       paired;
    logic       merged;
    logic       half;
    logic       copy;
    logic [5:0] id;
    logic [5:0] buddy_id;
    logic [4:0] device;
    logic [2:0] rank;
    logic [4:0] bank;
    logic [16:0] row;
    logic [6:0] col;
    int unsigned picked_at;
    int unsigned noticed;
  } command_t;

  // Expected outputs a cycle: a read line half on rd0 or rd1, a paired line
  // on rdp, a write notice on wn0 or wn1
  typedef struct {
    logic        valid;
    logic        second;
    logic [5:0]  slot;
    logic [2:0]  rank;
    logic [4:0]  device;
    logic [5:0]  buddy_id;
    logic        paired;
    logic        merged;
    logic        copy;
  } expect_t;

  int unsigned cycle;
  int unsigned errors;
  int unsigned lines_checked;
  int unsigned notices_checked;
  logic [63:0] id_busy;
  command_t    picked [$];
  command_t    announced [$];
  int unsigned free_at [64];
  expect_t     expect_rd [2][int unsigned];
  expect_t     expect_rdp [int unsigned];
  expect_t     expect_wn [2][int unsigned];
  logic [319:0] sent_data [2][int unsigned];
  int unsigned busy_until [2];
  logic [1:0]  credit_seen;
  command_t    current_pick;
  int unsigned stale_write_at;
  logic [5:0]  stale_write_id;

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [319:0] random_beats();
    logic [319:0] value;
    for (int word = 0; word < 10; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic int free_id();
    int start;
    start = $urandom_range(63);
    for (int offset = 0; offset < 64; offset++) begin
      int id;
      id = (start + offset) % 64;
      if (!id_busy[id] && free_at[id] <= cycle) begin
        return id;
      end
    end
    return -1;
  endfunction

  task automatic idle_inputs();
    pick_valid       = 1'b0;
    pick_subchannels = '0;
    pick_write       = 1'b0;
    pick_rank        = '0;
    pick_bank        = '0;
    pick_row         = '0;
    pick_col         = '0;
    pick_half        = 1'b0;
    pick_bc8         = 1'b0;
    pick_paired      = 1'b0;
    pick_merged      = 1'b0;
    pick_id          = '0;
    pick_buddy_id    = '0;
    pick_device      = '0;
    pick_copy        = 1'b0;
    for (int sub = 0; sub < 2; sub++) begin
      credit[sub]           = 1'b0;
      rd_issue[sub]         = 1'b0;
      rd_id[sub]            = '0;
      wr_issue[sub]         = 1'b0;
      wr_id[sub]            = '0;
      dfi_rddata_valid[sub] = 1'b0;
      dfi_rddata[sub]       = '0;
    end
  endtask

  // OUTPUT CHECKS
  // Inputs change just after an edge, so the outputs of cycle c are seen
  // just before the edge that ends it.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int sub = 0; sub < 2; sub++) begin
        expect_t want;
        want = '{default: 0};
        if (expect_rd[sub].exists(cycle)) begin
          want = expect_rd[sub][cycle];
        end
        if (rd_valid[sub] !== want.valid) begin
          fail($sformatf("rd%0d_valid %b, expected %b", sub, rd_valid[sub], want.valid));
        end
        else if (want.valid && (rd_slot[sub] !== want.slot || rd_rank[sub] !== want.rank || rd_second[sub] !== want.second || rd_data[sub] !== sent_data[sub][cycle - 1])) begin
          fail($sformatf("rd%0d: slot %0d rank %0d second %b, expected %0d %0d %b or wrong data", sub, rd_slot[sub], rd_rank[sub], rd_second[sub], want.slot, want.rank, want.second));
        end
        else if (want.valid) begin
          lines_checked++;
        end
        if (expect_rd[sub].exists(cycle)) begin
          expect_rd[sub].delete(cycle);
        end
      end

      begin
        expect_t want;
        want = '{default: 0};
        if (expect_rdp.exists(cycle)) begin
          want = expect_rdp[cycle];
        end
        if (rdp_valid !== want.valid) begin
          fail($sformatf("rdp_valid %b, expected %b", rdp_valid, want.valid));
        end
        else if (want.valid && (rdp_slot !== want.slot || rdp_rank !== want.rank || rdp_device !== want.device || rdp_data !== {sent_data[1][cycle - 1], sent_data[0][cycle - 1]})) begin
          fail($sformatf("rdp: slot %0d rank %0d device %0d, expected %0d %0d %0d or wrong data", rdp_slot, rdp_rank, rdp_device, want.slot, want.rank, want.device));
        end
        else if (want.valid) begin
          lines_checked++;
        end
        if (expect_rdp.exists(cycle)) begin
          expect_rdp.delete(cycle);
        end
      end

      begin
        expect_t want;
        want = '{default: 0};
        if (expect_wn[0].exists(cycle)) begin
          want = expect_wn[0][cycle];
        end
        if (wn0_valid !== want.valid) begin
          fail($sformatf("wn0_valid %b, expected %b", wn0_valid, want.valid));
        end
        else if (want.valid && (wn0_id !== want.slot || wn0_rank !== want.rank || wn0_paired !== want.paired || wn0_merged !== want.merged || wn0_copy !== want.copy || (want.paired && wn0_device !== want.device) || (want.merged && wn0_buddy_id !== want.buddy_id))) begin
          fail($sformatf("wn0 fields wrong for id %0d", want.slot));
        end
        else if (want.valid) begin
          notices_checked++;
        end
        if (expect_wn[0].exists(cycle)) begin
          expect_wn[0].delete(cycle);
        end
        want = '{default: 0};
        if (expect_wn[1].exists(cycle)) begin
          want = expect_wn[1][cycle];
        end
        if (wn1_valid !== want.valid) begin
          fail($sformatf("wn1_valid %b, expected %b", wn1_valid, want.valid));
        end
        else if (want.valid && (wn1_id !== want.slot || wn1_rank !== want.rank || wn1_copy !== want.copy)) begin
          fail($sformatf("wn1 fields wrong for id %0d", want.slot));
        end
        else if (want.valid) begin
          notices_checked++;
        end
        if (expect_wn[1].exists(cycle)) begin
          expect_wn[1].delete(cycle);
        end
      end

      if (credit_return !== credit_seen) begin
        fail($sformatf("credit_return %b, expected %b", credit_return, credit_seen));
      end
    end
  end

  // PICKS
  task automatic pick_random();
    command_t command;
    int       id;
    int       buddy;
    int       kind;
    id = free_id();
    if (id < 0) begin
      return;
    end
    id_busy[id] = 1'b1;
    buddy = free_id();
    kind  = $urandom_range(3);
    command.write    = ($urandom_range(99) < 35);
    command.paired   = (kind >= 2);
    command.merged   = (kind == 3) && (buddy >= 0);
    command.half     = command.merged ? 1'b0 : 1'($urandom());
    command.copy     = ($urandom_range(99) < 10);
    command.id       = 6'(id);
    command.buddy_id = command.merged ? 6'(buddy) : 6'($urandom());
    command.device   = command.paired ? 5'($urandom_range(19)) : 5'd0;
    command.rank     = 3'($urandom());
    command.bank     = 5'($urandom());
    command.row      = 17'($urandom());
    command.col      = 7'($urandom());
    command.picked_at = cycle;
    command.noticed   = 0;
    if (command.merged) begin
      id_busy[buddy] = 1'b1;
    end

    pick_valid       = 1'b1;
    pick_subchannels = command.paired ? 2'b11 : (command.half ? 2'b10 : 2'b01);
    pick_write       = command.write;
    pick_rank        = command.rank;
    pick_bank        = command.bank;
    pick_row         = command.row;
    pick_col         = command.col;
    pick_half        = command.half;
    pick_bc8         = command.paired & ~command.merged;
    pick_paired      = command.paired;
    pick_merged      = command.merged;
    pick_id          = command.id;
    pick_buddy_id    = command.buddy_id;
    pick_device      = command.device;
    pick_copy        = command.copy;
    picked.push_back(command);
    current_pick = command;
  endtask

  // Command registers: the pick of cycle p is at the port in p + 1
  logic     last_pick_valid;
  command_t last_pick;

  always @(posedge clk) begin
    last_pick_valid <= pick_valid;
    last_pick       <= current_pick;
    credit_seen     <= {credit[1], credit[0]};
  end

  always @(negedge clk) begin
    if (rst_n && last_pick_valid) begin
      for (int sub = 0; sub < 2; sub++) begin
        logic uses;
        uses = last_pick.paired | (last_pick.half == 1'(sub));
        if (cmd_valid[sub] !== uses) begin
          fail($sformatf("sch%0d_cmd_valid %b, expected %b", sub, cmd_valid[sub], uses));
        end
        else if (uses && (cmd_write[sub] !== last_pick.write || cmd_rank[sub] !== last_pick.rank || cmd_bank[sub] !== last_pick.bank || cmd_row[sub] !== last_pick.row || cmd_col[sub] !== last_pick.col || cmd_bc8[sub] !== (last_pick.paired & ~last_pick.merged) || cmd_half[sub] !== last_pick.half || cmd_paired[sub] !== last_pick.paired || cmd_id[sub] !== last_pick.id)) begin
          fail($sformatf("sch%0d command fields wrong for id %0d", sub, last_pick.id));
        end
      end
    end
    else if (rst_n && (cmd_valid[0] || cmd_valid[1])) begin
      fail("command without a pick");
    end
  end

  // SCHEDULER AND DRAM
  // Notices go out one to three cycles after the command reached the port.
  // Read data follows at least 4 cycles after the notice, in notice order
  // on each subchannel, with a paired command in the same cycles on both.
  task automatic scheduler_cycle();
    logic [1:0] notice_taken;
    logic [1:0] sub_blocked;
    logic [1:0] write_taken;
    notice_taken = 2'b00;
    write_taken  = 2'b00;

    // Notices, oldest first
    for (int index = 0; index < picked.size(); index++) begin
      command_t command;
      logic [1:0] uses;
      command = picked[index];
      uses = command.paired ? 2'b11 : (command.half ? 2'b10 : 2'b01);
      if (command.picked_at + 2 > cycle) begin
        continue;
      end
      if (command.write) begin
        if ((write_taken & uses) == 2'b00 && $urandom_range(99) < 50) begin
          expect_t want;
          want = '{valid: 1'b1, second: 1'b0, slot: command.id, rank: command.rank, device: command.device, buddy_id: command.buddy_id, paired: command.paired, merged: command.merged, copy: command.copy};
          for (int sub = 0; sub < 2; sub++) begin
            if (uses[sub]) begin
              wr_issue[sub] = 1'b1;
              wr_id[sub]    = command.id;
            end
          end
          expect_wn[command.paired ? 0 : int'(command.half)][cycle + 1] = want;
          write_taken = write_taken | uses;
          stale_write_at = cycle + 2;
          stale_write_id = command.id;
          free_at[command.id] = cycle + 3;
          id_busy[command.id] = 1'b0;
          if (command.merged) begin
            free_at[command.buddy_id] = cycle + 3;
            id_busy[command.buddy_id] = 1'b0;
          end
          picked.delete(index);
          index--;
        end
        else begin
          write_taken = write_taken | uses;
        end
      end
      else begin
        if ((notice_taken & uses) == 2'b00 && $urandom_range(99) < 50) begin
          for (int sub = 0; sub < 2; sub++) begin
            if (uses[sub]) begin
              rd_issue[sub] = 1'b1;
              rd_id[sub]    = command.id;
            end
          end
          command.noticed = cycle;
          announced.push_back(command);
          notice_taken = notice_taken | uses;
          picked.delete(index);
          index--;
        end
        else begin
          notice_taken = notice_taken | uses;
        end
      end
    end

    // A repeated write notice, after the first has freed the entry
    if (stale_write_at == cycle && !wr_issue[0] && $urandom_range(99) < 50) begin
      wr_issue[0] = 1'b1;
      wr_id[0]    = stale_write_id;
    end

    // A notice for an id that is not in the table, which must be ignored
    if (!rd_issue[0] && $urandom_range(99) < 5) begin
      int id;
      id = free_id();
      if (id >= 0) begin
        rd_issue[0] = 1'b1;
        rd_id[0]    = 6'(id);
      end
    end

    // Data, oldest notice first
    sub_blocked = 2'b00;
    for (int index = 0; index < announced.size(); index++) begin
      command_t   command;
      logic [1:0] uses;
      int unsigned length;
      command = announced[index];
      uses    = command.paired ? 2'b11 : (command.half ? 2'b10 : 2'b01);
      length  = (command.paired && !command.merged) ? 1 : 2;
      if ((sub_blocked & uses) != 2'b00) begin
        sub_blocked = sub_blocked | uses;
        continue;
      end
      if (cycle >= command.noticed + 4 && (!uses[0] || busy_until[0] <= cycle) && (!uses[1] || busy_until[1] <= cycle) && $urandom_range(99) < 70) begin
        for (int beat = 0; beat < int'(length); beat++) begin
          int unsigned when;
          when = cycle + beat;
          for (int sub = 0; sub < 2; sub++) begin
            if (uses[sub]) begin
              sent_data[sub][when] = random_beats();
              busy_until[sub]      = cycle + length;
            end
          end
          if (command.paired) begin
            expect_rdp[when + 1] = '{valid: 1'b1, second: 1'b0, slot: (beat == 1) ? command.buddy_id : command.id, rank: command.rank, device: command.device, buddy_id: command.buddy_id, paired: 1'b1, merged: command.merged, copy: command.copy};
          end
          else begin
            expect_rd[command.half][when + 1] = '{valid: 1'b1, second: 1'(beat), slot: command.id, rank: command.rank, device: 5'd0, buddy_id: 6'd0, paired: 1'b0, merged: 1'b0, copy: command.copy};
          end
        end
        free_at[command.id] = cycle + length + 3;
        id_busy[command.id] = 1'b0;
        if (command.merged) begin
          free_at[command.buddy_id] = cycle + length + 3;
          id_busy[command.buddy_id] = 1'b0;
        end
        announced.delete(index);
        index--;
      end
      else begin
        sub_blocked = sub_blocked | uses;
      end
    end
  endtask

  // DFI data scheduled for this cycle, and stray data on an idle subchannel
  task automatic drive_dfi();
    for (int sub = 0; sub < 2; sub++) begin
      if (sent_data[sub].exists(cycle)) begin
        dfi_rddata_valid[sub] = 1'b1;
        dfi_rddata[sub]       = sent_data[sub][cycle];
      end
      else if (busy_until[sub] <= cycle && !has_announced(sub) && $urandom_range(99) < 5) begin
        dfi_rddata_valid[sub] = 1'b1;
        dfi_rddata[sub]       = random_beats();
      end
    end
  endtask

  function automatic logic has_announced(input int sub);
    foreach (announced[index]) begin
      if (announced[index].paired || announced[index].half == 1'(sub)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run(input int unsigned cycles, input int unsigned pick_percent);
    int unsigned stop;
    stop = cycle + cycles;
    while ((cycle < stop || picked.size() != 0 || announced.size() != 0) && cycle < stop + 2000) begin
      if (cycle < stop && $urandom_range(99) < pick_percent) begin
        pick_random();
      end
      credit[0] = ($urandom_range(99) < 30);
      credit[1] = ($urandom_range(99) < 30);
      scheduler_cycle();
      drive_dfi();
      @(posedge clk);
      cycle++;
      #0.1;
      idle_inputs();
    end
    if (picked.size() != 0 || announced.size() != 0) begin
      fail("commands left over");
    end
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    id_busy         = '0;
    busy_until[0]   = 0;
    busy_until[1]   = 0;
    last_pick_valid = 1'b0;
    credit_seen     = 2'b00;
    stale_write_at  = 0;
    for (int id = 0; id < 64; id++) begin
      free_at[id] = 0;
    end
    idle_inputs();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    cycle = 3;
    #0.1;
    rst_n = 1'b1;

    run(3000, 30);
    run(3000, 80);

    $display("FIGURE lines_checked %0d", lines_checked);
    $display("FIGURE write_notices_checked %0d", notices_checked);
    if (errors == 0 && lines_checked > 1000 && notices_checked > 500) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("lsc_sched_if bench failed");
    end
    $finish;
  end

  initial begin
    #50000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
