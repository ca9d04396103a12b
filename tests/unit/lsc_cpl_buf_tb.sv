module lsc_cpl_buf_tb;

  localparam int SLOTS = 64;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         alloc_valid;
  logic [7:0]   alloc_tag;
  logic         alloc_write;
  logic [5:0]   alloc_slot;
  logic [6:0]   request_slots_used;
  logic         line_valid [3];
  logic [5:0]   line_slot [3];
  logic         line_error [3];
  logic [511:0] line_data [3];
  logic         write_done0_valid;
  logic [5:0]   write_done0_slot;
  logic         write_done1_valid;
  logic [5:0]   write_done1_slot;
  logic [511:0] slot_tags;
  logic         copy_read_valid;
  logic [5:0]   copy_read_slot;
  logic [511:0] copy_read_data;
  logic         copy_read_error;
  logic         copy_line_valid;
  logic         copy_line_slot;
  logic         copy_line_error;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [7:0]   cpl_tag;
  logic         cpl_write;
  logic         cpl_error;
  logic [511:0] cpl_data;

  always #0.625 clk = ~clk;

  lsc_cpl_buf dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_write        (alloc_write),
    .alloc_slot         (alloc_slot),
    .request_slots_used (request_slots_used),
    .line0_valid        (line_valid[0]),
    .line0_slot         (line_slot[0]),
    .line0_error        (line_error[0]),
    .line0_data         (line_data[0]),
    .line1_valid        (line_valid[1]),
    .line1_slot         (line_slot[1]),
    .line1_error        (line_error[1]),
    .line1_data         (line_data[1]),
    .line2_valid        (line_valid[2]),
    .line2_slot         (line_slot[2]),
    .line2_error        (line_error[2]),
    .line2_data         (line_data[2]),
    .write_done0_valid  (write_done0_valid),
    .write_done0_slot   (write_done0_slot),
    .write_done1_valid  (write_done1_valid),
    .write_done1_slot   (write_done1_slot),
    .slot_tags          (slot_tags),
    .copy_read_valid    (copy_read_valid),
    .copy_read_slot     (copy_read_slot),
    .copy_read_data     (copy_read_data),
    .copy_read_error    (copy_read_error),
    .copy_line_valid    (copy_line_valid),
    .copy_line_slot     (copy_line_slot),
    .copy_line_error    (copy_line_error),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_tag            (cpl_tag),
    .cpl_write          (cpl_write),
    .cpl_error          (cpl_error),
    .cpl_data           (cpl_data)
  );

  // REFERENCE STATE
  int unsigned  cycle;
  int unsigned  errors;
  int unsigned  completed;
  int unsigned  copies_checked;
  int unsigned  order [$];
  int unsigned  sequence_number;
  int unsigned  slot_sequence [SLOTS];
  logic [511:0] copy_data [2];
  logic         copy_error [2];
  logic [5:0]   ref_slot [int unsigned];
  logic [7:0]   ref_tag [int unsigned];
  logic         ref_write [int unsigned];
  logic         ref_error [int unsigned];
  logic [511:0] ref_data [int unsigned];

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endtask

  // COMPLETION CHECK
  logic         held_valid;
  logic [7:0]   held_tag;
  logic         held_write;
  logic         held_error;
  logic [511:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(cpl_valid && cpl_tag == held_tag && cpl_write == held_write && cpl_error == held_error && cpl_data == held_data)) begin
        fail("completion changed while stalled");
      end
      held_valid <= cpl_valid & ~cpl_ready;
      held_tag   <= cpl_tag;
      held_write <= cpl_write;
      held_error <= cpl_error;
      held_data  <= cpl_data;
      if (cpl_valid && cpl_ready) begin
        if (order.size() == 0) begin
          fail("completion with nothing outstanding");
        end
        else begin
          int unsigned entry;
          entry = order.pop_front();
          if (cpl_tag !== ref_tag[entry] || cpl_write !== ref_write[entry]) begin
            fail($sformatf("slot %0d: tag %h write %b, expected %h %b", ref_slot[entry], cpl_tag, cpl_write, ref_tag[entry], ref_write[entry]));
          end
          else if (ref_write[entry] && (cpl_data !== '0 || cpl_error !== 1'b0)) begin
            fail($sformatf("slot %0d: write completion with data or error", ref_slot[entry]));
          end
          else if (!ref_write[entry] && (cpl_data !== ref_data[entry] || cpl_error !== ref_error[entry])) begin
            fail($sformatf("slot %0d: wrong read data or error", ref_slot[entry]));
          end
          ref_slot.delete(entry);
          ref_tag.delete(entry);
          ref_write.delete(entry);
          ref_error.delete(entry);
          ref_data.delete(entry);
          completed++;
        end
      end
    end
    else begin
      held_valid <= 1'b0;
    end
  end

  // STORAGE DELAY
  // Every line must be in its macro slot two cycles after it arrives, or
  // its slot must already have left the buffer.
  logic [2:0] arrived [3];
  logic [5:0] arrived_slot [3][3];

  always @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      int unsigned slot;
      slot = arrived_slot[port][2];
      if (rst_n && arrived[port][2] && slot < 62 && dut.slot_live[slot] && !dut.slot_ready[slot]) begin
        fail($sformatf("line for slot %0d not stored two cycles after it arrived", slot));
      end
      arrived[port]         <= {arrived[port][1:0], line_valid[port]};
      arrived_slot[port][0] <= line_slot[port];
      arrived_slot[port][1] <= arrived_slot[port][0];
      arrived_slot[port][2] <= arrived_slot[port][1];
    end
  end

  // DRIVING HELPERS
  task automatic idle_inputs();
    alloc_valid       = 1'b0;
    alloc_tag         = '0;
    alloc_write       = 1'b0;
    write_done0_valid = 1'b0;
    write_done0_slot  = '0;
    write_done1_valid = 1'b0;
    write_done1_slot  = '0;
    copy_read_valid   = 1'b0;
    copy_read_slot    = '0;
    for (int port = 0; port < 3; port++) begin
      line_valid[port] = 1'b0;
      line_slot[port]  = '0;
      line_error[port] = 1'b0;
      line_data[port]  = '0;
    end
  endtask

  task automatic step();
    @(posedge clk);
    cycle++;
    #0.1;
    idle_inputs();
  endtask

  function automatic int unsigned allocate(input logic write);
    int unsigned slot;
    slot        = alloc_slot;
    alloc_valid = 1'b1;
    alloc_write = write;
    alloc_tag   = 8'($urandom());
    sequence_number++;
    slot_sequence[slot]        = sequence_number;
    ref_slot[sequence_number]  = 6'(slot);
    ref_tag[sequence_number]   = alloc_tag;
    ref_write[sequence_number] = write;
    order.push_back(sequence_number);
    return slot;
  endfunction

  function automatic void send_line(input int port, input int unsigned slot, input logic error);
    line_valid[port] = 1'b1;
    line_slot[port]  = 6'(slot);
    line_error[port] = error;
    line_data[port]  = random_line();
    if (slot >= 62) begin
      copy_data[slot - 62]  = line_data[port];
      copy_error[slot - 62] = error;
    end
    else begin
      ref_data[slot_sequence[slot]]  = line_data[port];
      ref_error[slot_sequence[slot]] = error;
    end
  endfunction

  task automatic drain(input int unsigned limit);
    int unsigned waited;
    waited    = 0;
    cpl_ready = 1'b1;
    while (order.size() != 0 && waited < limit) begin
      step();
      waited++;
    end
    if (order.size() != 0) begin
      fail($sformatf("%0d completions missing", order.size()));
    end
  endtask

  // DIRECTED: LATENCY OF THE OLDEST LINE
  task automatic latency_case();
    int unsigned slot;
    int unsigned sent;
    cpl_ready = 1'b1;
    slot = allocate(1'b0);
    step();
    step();
    send_line(0, slot, 1'b0);
    sent = cycle;
    while (!cpl_valid && cycle < sent + 10) begin
      step();
    end
    if (cycle - sent != 2) begin
      fail($sformatf("oldest line took %0d cycles to cpl_valid, expected 2", cycle - sent));
    end
    drain(20);
  endtask

  // DIRECTED: THREE LINES IN ONE CYCLE BEHIND AN UNFINISHED WRITE
  // DFI cycles: a lone paired line, independent lines on both subchannels,
  // a merged pair, then independent lines again. Lines leave decode in
  // groups of three, one and three.
  task automatic three_lines_case();
    int unsigned write_slot;
    int unsigned read_slot [7];
    cpl_ready  = 1'b1;
    write_slot = allocate(1'b1);
    step();
    for (int index = 0; index < 7; index++) begin
      read_slot[index] = allocate(1'b0);
      step();
    end
    send_line(2, read_slot[0], 1'b0);
    send_line(0, read_slot[1], 1'b1);
    send_line(1, read_slot[2], 1'b0);
    step();
    step();
    step();
    send_line(2, read_slot[3], 1'b0);
    step();
    send_line(2, read_slot[4], 1'b1);
    send_line(0, read_slot[5], 1'b0);
    send_line(1, read_slot[6], 1'b0);
    step();
    step();
    write_done1_valid = 1'b1;
    write_done1_slot  = 6'(write_slot);
    step();
    drain(40);
  endtask

  // RANDOM TRAFFIC
  // DFI occupancy is modelled so that each subchannel carries at most half
  // a line a cycle. Independent lines leave decode 4 cycles after their
  // first DFI cycle, paired lines 5 cycles after theirs.
  int unsigned  pending_reads [$];
  int unsigned  pending_writes [$];
  int unsigned  busy_until [2];
  int           arrival_slot [3][$];
  int unsigned  arrival_cycle [3][$];
  int           copy_state [2];
  int unsigned  copy_wait [2];
  logic         copy_expect_valid;
  int unsigned  copy_expect_slot;

  function automatic int unsigned take_random(ref int unsigned list [$]);
    int unsigned index;
    int unsigned value;
    index = $urandom_range(list.size() - 1);
    value = list[index];
    list.delete(index);
    return value;
  endfunction

  function automatic void schedule(input int port, input int slot, input int unsigned when);
    arrival_slot[port].push_back(slot);
    arrival_cycle[port].push_back(when);
  endfunction

  task automatic random_case(input int unsigned cycles, input int unsigned ready_percent);
    int unsigned stop;
    int          new_slot;
    logic        new_write;
    busy_until[0] = cycle;
    busy_until[1] = cycle;
    copy_state[0] = 0;
    copy_state[1] = 0;
    stop = cycle + cycles;
    while ((cycle < stop || order.size() != 0 || arrival_cycle[0].size() != 0 || arrival_cycle[1].size() != 0 || arrival_cycle[2].size() != 0) && cycle < stop + 3000) begin
      cpl_ready = ($urandom_range(99) < ready_percent);

      // Allocation, as the queue would, from the registered count
      new_slot = -1;
      if (cycle < stop && request_slots_used < 7'd62 && $urandom_range(99) < 70) begin
        new_write = ($urandom_range(99) < 30);
        new_slot  = allocate(new_write);
      end

      // DFI data cycles
      if (busy_until[0] <= cycle && busy_until[1] <= cycle && pending_reads.size() != 0 && $urandom_range(99) < 30) begin
        schedule(2, take_random(pending_reads), cycle + 5);
        if (pending_reads.size() != 0 && $urandom_range(1) == 1) begin
          schedule(2, take_random(pending_reads), cycle + 6);
          busy_until[0] = cycle + 2;
          busy_until[1] = cycle + 2;
        end
        else begin
          busy_until[0] = cycle + 1;
          busy_until[1] = cycle + 1;
        end
      end
      for (int sub = 0; sub < 2; sub++) begin
        if (busy_until[sub] <= cycle) begin
          if (cycle < stop && copy_state[sub] == 0 && $urandom_range(99) < 3) begin
            schedule(sub, 62 + sub, cycle + 4);
            busy_until[sub] = cycle + 2;
            copy_state[sub] = 1;
          end
          else if (pending_reads.size() != 0 && $urandom_range(99) < 60) begin
            schedule(sub, take_random(pending_reads), cycle + 4);
            busy_until[sub] = cycle + 2;
          end
        end
      end

      // Lines leaving decode
      for (int port = 0; port < 3; port++) begin
        if (arrival_cycle[port].size() != 0 && arrival_cycle[port][0] == cycle) begin
          void'(arrival_cycle[port].pop_front());
          send_line(port, arrival_slot[port].pop_front(), ($urandom_range(99) < 10));
        end
      end

      // Write lines sent
      if (pending_writes.size() != 0 && $urandom_range(99) < 25) begin
        write_done0_valid = 1'b1;
        write_done0_slot  = 6'(take_random(pending_writes));
      end
      if (pending_writes.size() != 0 && $urandom_range(99) < 25) begin
        write_done1_valid = 1'b1;
        write_done1_slot  = 6'(take_random(pending_writes));
      end

      // Copy reads of stored copy lines
      for (int sub = 0; sub < 2; sub++) begin
        if (copy_state[sub] == 2 && !copy_read_valid && cycle >= copy_wait[sub]) begin
          copy_read_valid   = 1'b1;
          copy_read_slot    = 6'(62 + sub);
          copy_state[sub]   = 0;
        end
      end

      // A new slot is served from the next cycle on
      if (new_slot >= 0 && new_write) begin
        pending_writes.push_back(new_slot);
      end
      else if (new_slot >= 0) begin
        pending_reads.push_back(new_slot);
      end

      step();

      if (copy_expect_valid) begin
        if (copy_read_data !== copy_data[copy_expect_slot - 62] || copy_read_error !== copy_error[copy_expect_slot - 62]) begin
          fail($sformatf("copy read of slot %0d returned wrong data", copy_expect_slot));
        end
        copies_checked++;
      end
    end
    if (order.size() != 0) begin
      fail($sformatf("%0d completions missing", order.size()));
      order.delete();
    end
  endtask

  always @(posedge clk) begin
    copy_expect_valid <= copy_read_valid;
    copy_expect_slot  <= copy_read_slot;
    if (rst_n && copy_line_valid) begin
      int unsigned slot;
      slot = 62 + copy_line_slot;
      if (copy_line_error !== copy_error[copy_line_slot]) begin
        fail($sformatf("copy line of slot %0d announced with the wrong error", slot));
      end
      copy_state[copy_line_slot] = 2;
      copy_wait[copy_line_slot]  = cycle + $urandom_range(6);
    end
  end

  // SEQUENCE
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    idle_inputs();
    cpl_ready = 1'b1;
    rst_n     = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();

    latency_case();
    three_lines_case();
    random_case(4000, 100);
    random_case(4000, 60);
    random_case(4000, 15);

    $display("FIGURE completions %0d", completed);
    $display("FIGURE copy_reads %0d", copies_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("lsc_cpl_buf bench failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
