module lsc_req_queue_tb #(
  parameter int QUEUE_DEPTH = 24
);

  localparam int SCHEDULER_SLOTS = 6;
  localparam int EVENT_SLOTS     = 512;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [7:0]  req_tag;
  logic [2:0]  req_rank;
  logic [4:0]  req_bank;
  logic [16:0] req_row;
  logic [6:0]  req_col;
  logic        req_half;
  logic        alloc_valid;
  logic [7:0]  alloc_tag;
  logic        alloc_write;
  logic [5:0]  alloc_slot;
  logic [6:0]  request_slots_used;
  logic [1:0]  credit_return;
  logic        pick_valid;
  logic [1:0]  pick_subchannels;
  logic        pick_write;
  logic [2:0]  pick_rank;
  logic [4:0]  pick_bank;
  logic [16:0] pick_row;
  logic [6:0]  pick_col;
  logic        pick_half;
  logic        pick_bc8;
  logic        pick_paired;
  logic        pick_merged;
  logic [5:0]  pick_id;
  logic [5:0]  pick_buddy_id;
  logic [4:0]  pick_device;
  logic        pick_copy;
  logic [17:0] cfg_copy_rows;
  logic [7:0]  cfg_copy_columns;
  logic [15:0] cfg_copy_interval;
  logic        sw_request_valid;
  logic [2:0]  sw_request_rank;
  logic [4:0]  sw_request_device;
  logic        crossing_valid;
  logic [2:0]  crossing_rank;
  logic [4:0]  crossing_device;
  logic        map_req_valid;
  logic        map_req_write;
  logic [7:0]  map_req_address;
  logic [31:0] map_req_wdata;
  logic        map_rsp_valid;
  logic        map_rsp_error;
  logic [31:0] map_rsp_rdata;
  logic        map_clear_busy;
  logic        counter_clear_busy;
  logic        line_valid [3];
  logic [2:0]  line_rank  [3];
  logic        write_done_valid [2];
  logic [2:0]  write_done_rank  [2];
  logic        copy_line_valid;
  logic        copy_line_slot;
  logic        copy_line_error;
  logic        copy_read_valid;
  logic [5:0]  copy_read_slot;
  logic [31:0] switch_status;
  logic [31:0] copy_position;
  logic [31:0] poison_address;
  logic [63:0] second_device;
  logic        event_crossing;
  logic        event_copy_done;
  logic        event_second_device;
  logic        event_poison;

  logic        lookup_request;
  logic [7:0]  lookup_address;
  logic        lookup_grant;
  logic [24:0] map_read_data;
  logic        map_write_valid;
  logic [7:0]  map_write_address;
  logic [7:0]  stop_ranks;
  logic        copy_active;
  logic        copy_start;
  logic [2:0]  copy_rank;
  logic [4:0]  copy_bank;
  logic [16:0] copy_row;
  logic [6:0]  copy_column;
  logic        copy_next_valid;
  logic [4:0]  copy_next_bank;
  logic [16:0] copy_next_row;
  logic [6:0]  copy_next_column;
  logic [4:0]  copy_device;
  logic        copy_insert_valid;
  logic        copy_insert_half;
  logic        copy_insert_write;

  // DUT
  lsc_req_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_write          (req_write),
    .req_tag            (req_tag),
    .req_rank           (req_rank),
    .req_bank           (req_bank),
    .req_row            (req_row),
    .req_col            (req_col),
    .req_half           (req_half),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_write        (alloc_write),
    .alloc_slot         (alloc_slot),
    .request_slots_used (request_slots_used),
    .map_clear_busy     (map_clear_busy),
    .counter_clear_busy (counter_clear_busy),
    .credit_return      (credit_return),
    .pick_valid         (pick_valid),
    .pick_subchannels   (pick_subchannels),
    .pick_write         (pick_write),
    .pick_rank          (pick_rank),
    .pick_bank          (pick_bank),
    .pick_row           (pick_row),
    .pick_col           (pick_col),
    .pick_half          (pick_half),
    .pick_bc8           (pick_bc8),
    .pick_paired        (pick_paired),
    .pick_merged        (pick_merged),
    .pick_id            (pick_id),
    .pick_buddy_id      (pick_buddy_id),
    .pick_device        (pick_device),
    .pick_copy          (pick_copy),
    .lookup_request     (lookup_request),
    .lookup_address     (lookup_address),
    .lookup_grant       (lookup_grant),
    .map_read_data      (map_read_data),
    .map_write_valid    (map_write_valid),
    .map_write_address  (map_write_address),
    .stop_ranks         (stop_ranks),
    .copy_active        (copy_active),
    .copy_start         (copy_start),
    .copy_rank          (copy_rank),
    .copy_bank          (copy_bank),
    .copy_row           (copy_row),
    .copy_column        (copy_column),
    .copy_next_valid    (copy_next_valid),
    .copy_next_bank     (copy_next_bank),
    .copy_next_row      (copy_next_row),
    .copy_next_column   (copy_next_column),
    .copy_device        (copy_device),
    .copy_insert_valid  (copy_insert_valid),
    .copy_insert_half   (copy_insert_half),
    .copy_insert_write  (copy_insert_write)
  );

  lsc_switch_seq u_switch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg_copy_rows       (cfg_copy_rows),
    .cfg_copy_columns    (cfg_copy_columns),
    .cfg_copy_interval   (cfg_copy_interval),
    .sw_request_valid    (sw_request_valid),
    .sw_request_rank     (sw_request_rank),
    .sw_request_device   (sw_request_device),
    .crossing_valid      (crossing_valid),
    .crossing_rank       (crossing_rank),
    .crossing_device     (crossing_device),
    .map_req_valid       (map_req_valid),
    .map_req_write       (map_req_write),
    .map_req_address     (map_req_address),
    .map_req_wdata       (map_req_wdata),
    .map_rsp_valid       (map_rsp_valid),
    .map_rsp_error       (map_rsp_error),
    .map_rsp_rdata       (map_rsp_rdata),
    .map_clear_busy      (map_clear_busy),
    .lookup_request      (lookup_request),
    .lookup_address      (lookup_address),
    .lookup_grant        (lookup_grant),
    .map_read_data       (map_read_data),
    .map_write_valid     (map_write_valid),
    .map_write_address   (map_write_address),
    .pick_valid          (pick_valid),
    .pick_rank           (pick_rank),
    .pick_merged         (pick_merged),
    .pick_write          (pick_write),
    .pick_copy           (pick_copy),
    .line0_valid         (line_valid[0]),
    .line0_rank          (line_rank[0]),
    .line1_valid         (line_valid[1]),
    .line1_rank          (line_rank[1]),
    .line2_valid         (line_valid[2]),
    .line2_rank          (line_rank[2]),
    .write_done0_valid   (write_done_valid[0]),
    .write_done0_rank    (write_done_rank[0]),
    .write_done1_valid   (write_done_valid[1]),
    .write_done1_rank    (write_done_rank[1]),
    .copy_line_valid     (copy_line_valid),
    .copy_line_slot      (copy_line_slot),
    .copy_line_error     (copy_line_error),
    .copy_read_valid     (copy_read_valid),
    .copy_read_slot      (copy_read_slot),
    .stop_ranks          (stop_ranks),
    .copy_active         (copy_active),
    .copy_start          (copy_start),
    .copy_rank           (copy_rank),
    .copy_bank           (copy_bank),
    .copy_row            (copy_row),
    .copy_column         (copy_column),
    .copy_next_valid     (copy_next_valid),
    .copy_next_bank      (copy_next_bank),
    .copy_next_row       (copy_next_row),
    .copy_next_column    (copy_next_column),
    .copy_device         (copy_device),
    .copy_insert_valid   (copy_insert_valid),
    .copy_insert_half    (copy_insert_half),
    .copy_insert_write   (copy_insert_write),
    .switch_status       (switch_status),
    .copy_position       (copy_position),
    .poison_address      (poison_address),
    .second_device       (second_device),
    .event_crossing      (event_crossing),
    .event_copy_done     (event_copy_done),
    .event_second_device (event_second_device),
    .event_poison        (event_poison)
  );

  // RANDOM NUMBERS
  // A local generator keeps the stimulus identical in every simulator.
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < 32'(percent);
  endfunction

  // TEST STATE
  int unsigned cycle;
  int unsigned errors;
  int unsigned traffic_cycles;
  int unsigned seed;
  int          load_percent;
  int          write_percent;
  int          credit_percent;
  logic [7:0]  next_tag;

  // Completion slots
  logic [5:0]  slot_tail;
  logic [5:0]  slot_head;
  int          slots_used;
  logic        slot_allocated [64];
  logic        slot_picked    [64];
  logic        slot_done      [64];
  logic        slot_write     [64];
  logic [2:0]  slot_rank      [64];
  logic [4:0]  slot_bank      [64];
  logic [16:0] slot_row       [64];
  logic [6:0]  slot_col       [64];
  logic        slot_half      [64];
  int          slot_sequence  [64];
  int          line_accepted  [256];
  int          line_picked    [256];

  // Scheduler and downstream events
  int          scheduler_used  [2];
  int          credits_owed    [2];
  logic        event_valid     [EVENT_SLOTS];
  int unsigned event_due       [EVENT_SLOTS];
  int          event_kind      [EVENT_SLOTS];
  logic [5:0]  event_slot      [EVENT_SLOTS];
  logic [2:0]  event_rank      [EVENT_SLOTS];
  logic [1:0]  event_subchannels [EVENT_SLOTS];

  localparam int KIND_LINE       = 0;
  localparam int KIND_WRITE_DONE = 1;
  localparam int KIND_COPY_LINE  = 2;
  localparam int KIND_COPY_READ  = 3;
  localparam int KIND_CREDIT     = 4;

  int          copies_done;
  int          picks;
  int          merges;
  int          copy_picks;
  int          poison_events;
  int          second_events;
  int          crossing_events;
  int unsigned last_pick_cycle;
  string       pending_line;
  int          rereads;
  int          lines_out [8];
  logic [2:0]  state_before;
  int          parked_most;
  int          held_by_copy;
  int          inserted_at_flip;
  logic        pending_print;
  logic        traffic_on;
  logic        drained;
  logic        stuck;

  function automatic int line_index(input logic [2:0] rank, input logic [4:0] bank, input logic [16:0] row,
                                    input logic [6:0] col, input logic half);
    return {rank[1:0], bank[0], row[1:0], col[1:0], half};
  endfunction

  function automatic void add_event(input int kind, input int unsigned due, input logic [5:0] slot,
                                    input logic [2:0] rank, input logic [1:0] subchannels);
    for (int e = 0; e < EVENT_SLOTS; e++) begin
      if (!event_valid[e]) begin
        event_valid[e]       = 1'b1;
        event_due[e]         = due;
        event_kind[e]        = kind;
        event_slot[e]        = slot;
        event_rank[e]        = rank;
        event_subchannels[e] = subchannels;
        return;
      end
    end
    $error("event list full");
  endfunction

  // MAP WINDOW ACCESS
  task automatic map_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge clk);
    map_req_valid   = 1'b1;
    map_req_write   = write;
    map_req_address = address;
    map_req_wdata   = data;
    @(negedge clk);
    map_req_valid = 1'b0;
    while (!map_rsp_valid) begin
      @(negedge clk);
    end
    rdata = map_rsp_rdata;
    if (map_rsp_error) begin
      $error("map window access to %0h answered with an error", address);
      errors++;
    end
  endtask

  // STIMULUS AND CHECKS, ONCE A CYCLE
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle              = 0;
      req_valid          <= 1'b0;
      credit_return      <= 2'b00;
      crossing_valid     <= 1'b0;
      sw_request_valid   <= 1'b0;
      copy_read_valid    <= 1'b0;
      copy_line_valid    <= 1'b0;
      for (int n = 0; n < 3; n++) begin
        line_valid[n] <= 1'b0;
      end
      for (int n = 0; n < 2; n++) begin
        write_done_valid[n] <= 1'b0;
      end
    end else begin
      cycle++;

      // Control outputs are known from the first cycle after reset.
      if ($isunknown({req_ready, pick_valid, pick_subchannels, lookup_request, lookup_grant, alloc_valid,
                      map_write_valid, stop_ranks, copy_active, copy_start, copy_insert_valid, map_rsp_valid,
                      map_clear_busy, switch_status, second_device, poison_address, event_crossing,
                      event_copy_done, event_second_device, event_poison})) begin
        $error("cycle %0d: unknown control output", cycle);
        errors++;
      end

      // Trace of the cycle that just ended, credits after it
      if (pending_print) begin
        $display("%s C %0d %0d", pending_line, u_queue.credit_count[0], u_queue.credit_count[1]);
      end
      pending_print = 1'b0;

      // Requests
      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
      end
      if ((!req_valid || req_ready) && traffic_on && cycle < traffic_cycles && chance(load_percent)) begin
        req_valid <= 1'b1;
        req_write <= chance(write_percent);
        req_tag   <= next_tag;
        req_rank  <= 3'(next_random() % 4);
        req_bank  <= 5'(next_random() % 2);
        req_row   <= 17'(next_random() % 3);
        req_col   <= 7'(next_random() % 3);
        req_half  <= 1'(next_random() % 2);
        next_tag  <= next_tag + 8'd1;
      end

      // Slot allocation at insertion
      if (alloc_valid) begin
        int index;
        if (slot_allocated[slot_tail]) begin
          $error("slot %0d allocated twice", slot_tail);
          errors++;
        end
        slot_allocated[slot_tail] = 1'b1;
        slot_picked[slot_tail]    = 1'b0;
        slot_done[slot_tail]      = 1'b0;
        slot_write[slot_tail]     = alloc_write;
        slot_rank[slot_tail]      = u_queue.stage_rank;
        slot_bank[slot_tail]      = u_queue.stage_bank;
        slot_row[slot_tail]       = u_queue.stage_row;
        slot_col[slot_tail]       = u_queue.stage_col;
        slot_half[slot_tail]      = u_queue.stage_half;
        index = line_index(u_queue.stage_rank, u_queue.stage_bank, u_queue.stage_row, u_queue.stage_col,
                           u_queue.stage_half);
        slot_sequence[slot_tail] = line_accepted[index];
        line_accepted[index]++;
        slot_tail = (slot_tail == 6'd61) ? 6'd0 : slot_tail + 6'd1;
        slots_used++;
      end

      // Picks
      if (pick_valid) begin
        picks++;
        last_pick_cycle = cycle;
        if (pick_merged) begin
          merges++;
        end
        if (pick_copy) begin
          copy_picks++;
        end
        $sformat(pending_line, "T %0d P id %0d buddy %0d merged %0b sub %b copy %0b write %0b rank %0d bank %0d row %0d col %0d half %0b bc8 %0b paired %0b device %0d",
                 cycle, pick_id, pick_merged ? pick_buddy_id : 6'd0, pick_merged, pick_subchannels, pick_copy,
                 pick_write, pick_rank, pick_bank, pick_row, pick_col, pick_half, pick_bc8, pick_paired,
                 pick_paired ? pick_device : 5'd0);
        pending_print = 1'b1;
        for (int n = 0; n < 2; n++) begin
          if (pick_subchannels[n]) begin
            scheduler_used[n]++;
            if (scheduler_used[n] > SCHEDULER_SLOTS) begin
              $error("cycle %0d: command on subchannel %0d without a credit", cycle, n);
              errors++;
            end
          end
        end
        if (pick_paired != (pick_subchannels == 2'b11) || pick_bc8 != (pick_paired && !pick_merged)) begin
          $error("cycle %0d: inconsistent command form", cycle);
          errors++;
        end
        if (stop_ranks[pick_rank] && u_switch.seq_state != 3'd0 && u_switch.seq_state != 3'd1) begin
          $error("cycle %0d: pick of stopped rank %0d", cycle, pick_rank);
          errors++;
        end
        if (!pick_copy && pick_rank == 3'd3 && (!pick_paired || pick_device != 5'd7)) begin
          $error("cycle %0d: rank 3 picked as independent or on device %0d", cycle, pick_device);
          errors++;
        end
        if (!pick_copy && pick_rank == 3'd0 && pick_bank == 5'd1
            && (pick_paired != (pick_row == 17'd0) || (pick_paired && pick_device != 5'd4))) begin
          $error("cycle %0d: rank 0 bank 1 row %0d picked in the wrong mode", cycle, pick_row);
          errors++;
        end
        check_line(pick_id, pick_merged ? 1'b0 : pick_half);
        if (pick_merged) begin
          check_line(pick_buddy_id, 1'b1);
        end
        schedule_command();
      end else if (credit_return != 2'b00) begin
        $sformat(pending_line, "T %0d -", cycle);
        pending_print = 1'b1;
      end

      // Scheduler credits and downstream events
      credit_return <= 2'b00;
      for (int n = 0; n < 2; n++) begin
        if (credits_owed[n] > 0 && chance(credit_percent)) begin
          credit_return[n] <= 1'b1;
          credits_owed[n]--;
        end
      end
      deliver_events();

      // Completions in order
      if (slot_allocated[slot_head] && slot_done[slot_head] && chance(80)) begin
        slot_allocated[slot_head] = 1'b0;
        slot_head = (slot_head == 6'd61) ? 6'd0 : slot_head + 6'd1;
        slots_used--;
      end
      request_slots_used <= 7'(slots_used);
      alloc_slot         <= slot_tail;

      // Switch requests
      crossing_valid   <= 1'b0;
      sw_request_valid <= 1'b0;
      if (cycle == 1500) begin
        crossing_valid  <= 1'b1;
        crossing_rank   <= 3'd1;
        crossing_device <= 5'd3;
      end
      if (cycle == 1502) begin
        sw_request_valid  <= 1'b1;
        sw_request_rank   <= 3'd1;
        sw_request_device <= 5'd9;
      end
      if (copy_active && cycle % 700 == 0) begin
        crossing_valid  <= 1'b1;
        crossing_rank   <= 3'd2;
        crossing_device <= 5'((cycle / 700) % 20);
      end
      if (copy_active && cycle % 900 == 0) begin
        sw_request_valid  <= 1'b1;
        sw_request_rank   <= copy_rank;
        sw_request_device <= (cycle % 1800 == 0) ? 5'd3 : 5'd12;
      end

      if (cycle > traffic_cycles && !req_valid && slots_used == 0 && !u_queue.stage_valid
          && u_switch.seq_state == 3'd0 && u_switch.pending == 8'd0 && !(|u_queue.entry_valid)) begin
        drained <= 1'b1;
      end
      if (cycle > last_pick_cycle + 3000 && |u_queue.entry_valid) begin
        stuck <= 1'b1;
      end
      if (cycle > traffic_cycles + 40000) begin
        stuck <= 1'b1;
      end

      // The map of a rank is written only after its picked lines finished.
      if (u_switch.seq_state == 3'd3 && state_before != 3'd3 && lines_out[u_switch.active_rank] != 0) begin
        $error("cycle %0d: map update of rank %0d with %0d lines outstanding", cycle, u_switch.active_rank,
               lines_out[u_switch.active_rank]);
        errors++;
      end
      state_before = u_switch.seq_state;

      if (u_queue.stage_reread && lookup_grant) begin
        rereads++;
      end
      if (int'(u_queue.park_count) > parked_most) begin
        parked_most = int'(u_queue.park_count);
      end
      if (u_queue.stage_valid && copy_insert_valid) begin
        held_by_copy++;
      end
      if (u_queue.insert_request && u_queue.flip) begin
        inserted_at_flip++;
      end

      if (event_copy_done) begin
        copies_done++;
      end
      if (event_poison) begin
        poison_events++;
      end
      if (event_second_device) begin
        second_events++;
      end
      if (event_crossing) begin
        crossing_events++;
      end
    end
  end

  // A picked line must be the allocated request in order on its line.
  function automatic void check_line(input logic [5:0] slot, input logic half);
    int index;
    if (slot >= 6'd62) begin
      return;
    end
    if (!slot_allocated[slot] || slot_picked[slot]) begin
      $error("cycle %0d: slot %0d picked but not waiting", cycle, slot);
      errors++;
      return;
    end
    slot_picked[slot] = 1'b1;
    if (slot_rank[slot] != pick_rank || slot_bank[slot] != pick_bank || slot_row[slot] != pick_row
        || slot_col[slot] != pick_col || slot_write[slot] != pick_write
        || (!pick_merged && slot_half[slot] != half) || (pick_merged && slot_half[slot] != half)) begin
      $error("cycle %0d: slot %0d picked with another address", cycle, slot);
      errors++;
    end
    index = line_index(slot_rank[slot], slot_bank[slot], slot_row[slot], slot_col[slot], slot_half[slot]);
    if (slot_sequence[slot] != line_picked[index]) begin
      $error("cycle %0d: slot %0d overtakes an older request to its line", cycle, slot);
      errors++;
    end
    line_picked[index]++;
  endfunction

  // The command finishes after a random service time. Its lines then decode
  // or go out, and its scheduler slots return as credits.
  function automatic void schedule_command();
    int unsigned due;
    due = cycle + 6 + (next_random() % 24);
    lines_out[pick_rank] += pick_merged ? 2 : 1;
    add_event(KIND_CREDIT, due, 6'd0, pick_rank, pick_subchannels);
    if (pick_write) begin
      if (pick_copy) begin
        add_event(KIND_COPY_READ, due - 3, 6'd62, pick_rank, 2'b00);
        add_event(KIND_COPY_READ, due - 2, 6'd63, pick_rank, 2'b00);
      end
      add_event(KIND_WRITE_DONE, due + 2, pick_id, pick_rank, 2'b00);
      if (pick_merged) begin
        add_event(KIND_WRITE_DONE, due + 3, pick_buddy_id, pick_rank, 2'b00);
      end
    end else begin
      add_event(KIND_LINE, due + 4, pick_id, pick_rank, 2'b00);
      if (pick_merged) begin
        add_event(KIND_LINE, due + 5, pick_buddy_id, pick_rank, 2'b00);
      end
    end
  endfunction

  function automatic void deliver_events();
    int lines;
    int writes;
    logic copy_line_sent;
    logic copy_read_sent;
    lines          = 0;
    writes         = 0;
    copy_line_sent = 1'b0;
    copy_read_sent = 1'b0;
    for (int n = 0; n < 3; n++) begin
      line_valid[n] <= 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      write_done_valid[n] <= 1'b0;
    end
    copy_line_valid <= 1'b0;
    copy_read_valid <= 1'b0;
    for (int e = 0; e < EVENT_SLOTS; e++) begin
      if (event_valid[e] && event_due[e] <= cycle) begin
        case (event_kind[e])
          KIND_CREDIT: begin
            for (int n = 0; n < 2; n++) begin
              if (event_subchannels[e][n]) begin
                scheduler_used[n]--;
                credits_owed[n]++;
              end
            end
            event_valid[e] = 1'b0;
          end
          KIND_LINE: begin
            if (lines < 3) begin
              lines_out[event_rank[e]]--;
              line_valid[lines] <= 1'b1;
              line_rank[lines]  <= event_rank[e];
              lines++;
              event_valid[e] = 1'b0;
              if (event_slot[e] >= 6'd62) begin
                add_event(KIND_COPY_LINE, cycle + 2, event_slot[e], event_rank[e], 2'b00);
              end else begin
                slot_done[event_slot[e]] = 1'b1;
              end
            end
          end
          KIND_WRITE_DONE: begin
            if (writes < 2) begin
              lines_out[event_rank[e]]--;
              write_done_valid[writes] <= 1'b1;
              write_done_rank[writes]  <= event_rank[e];
              writes++;
              event_valid[e] = 1'b0;
              if (event_slot[e] < 6'd62) begin
                slot_done[event_slot[e]] = 1'b1;
              end
            end
          end
          KIND_COPY_LINE: begin
            if (!copy_line_sent) begin
              copy_line_valid <= 1'b1;
              copy_line_slot  <= event_slot[e][0];
              copy_line_error <= (next_random() % 16) == 0;
              copy_line_sent  = 1'b1;
              event_valid[e]  = 1'b0;
            end
          end
          default: begin
            if (!copy_read_sent) begin
              copy_read_valid <= 1'b1;
              copy_read_slot  <= event_slot[e];
              copy_read_sent  = 1'b1;
              event_valid[e]  = 1'b0;
            end
          end
        endcase
      end
    end
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] rdata;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = 6000;
    end
    random_state   = {32'h9E3779B9, seed} ^ 64'h5851F42D4C957F2D;
    void'(next_random());
    load_percent   = 40 + int'(next_random() % 55);
    write_percent  = 20 + int'(next_random() % 40);
    credit_percent = 30 + int'(next_random() % 70);
    $display("SEED %0d load %0d write %0d credit %0d", seed, load_percent, write_percent, credit_percent);

    errors             = 0;
    next_tag           = 8'd0;
    slot_tail          = 6'd0;
    slot_head          = 6'd0;
    slots_used         = 0;
    pending_print      = 1'b0;
    traffic_on         = 1'b0;
    drained            = 1'b0;
    stuck              = 1'b0;
    copies_done        = 0;
    rereads            = 0;
    parked_most        = 0;
    held_by_copy       = 0;
    inserted_at_flip   = 0;
    picks              = 0;
    merges             = 0;
    copy_picks         = 0;
    poison_events      = 0;
    second_events      = 0;
    crossing_events    = 0;
    last_pick_cycle    = 0;
    request_slots_used = 7'd0;
    alloc_slot         = 6'd0;
    counter_clear_busy = 1'b0;
    map_req_valid      = 1'b0;
    map_req_write      = 1'b0;
    map_req_address    = 8'd0;
    map_req_wdata      = 32'd0;
    cfg_copy_rows      = 18'(1 + seed % 2);
    cfg_copy_columns   = 8'(2 + seed % 3);
    cfg_copy_interval  = 16'(seed % 4);
    for (int s = 0; s < 64; s++) begin
      slot_allocated[s] = 1'b0;
      slot_picked[s]    = 1'b0;
      slot_done[s]      = 1'b0;
    end
    for (int l = 0; l < 256; l++) begin
      line_accepted[l] = 0;
      line_picked[l]   = 0;
    end
    for (int e = 0; e < EVENT_SLOTS; e++) begin
      event_valid[e] = 1'b0;
    end
    for (int r = 0; r < 8; r++) begin
      lines_out[r] = 0;
    end
    state_before = 3'd0;
    for (int n = 0; n < 2; n++) begin
      scheduler_used[n] = 0;
      credits_owed[n]   = SCHEDULER_SLOTS;
    end

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    while (map_clear_busy) begin
      @(negedge clk);
    end

    // Rank 3 is paired on device 7. Bank 1 of rank 0 copies with its
    // pointer at row 1, so its row 0 is paired on device 4.
    for (int b = 0; b < 32; b++) begin
      map_access(1'b1, {3'd3, 5'(b)}, {7'd0, 18'd0, 5'd7, 2'd2}, rdata);
    end
    map_access(1'b1, {3'd0, 5'd1}, {7'd0, 18'd1, 5'd4, 2'd1}, rdata);
    map_access(1'b0, {3'd3, 5'd9}, 32'd0, rdata);
    if (rdata != {7'd0, 18'd0, 5'd7, 2'd2}) begin
      $error("map word read back as %0h", rdata);
      errors++;
    end

    @(negedge clk);
    traffic_on = 1'b1;

    // Rewrites of rank 3's words in mid-traffic make waiting headers read
    // the map again. The words keep their value.
    fork
      begin
        logic [31:0] unused;
        for (int k = 0; k < 400; k++) begin
          repeat (7 + (k * 13) % 23) begin
            @(negedge clk);
          end
          map_access(1'b1, {3'd3, 5'(k % 2)}, {7'd0, 18'd0, 5'd7, 2'd2}, unused);
        end
      end
    join_none

    @(negedge clk);
    while (!drained && !stuck) begin
      @(negedge clk);
    end
    if (stuck) begin
      $error("no pick for 3000 cycles with entries waiting, or no drain");
      errors++;
    end
    repeat (4) @(posedge clk);

    // Ranks 1 and 2 must end paired on their first failed devices.
    for (int b = 0; b < 32; b++) begin
      map_access(1'b0, {3'd1, 5'(b)}, 32'd0, rdata);
      if (rdata[24:0] != {cfg_copy_rows, 5'd3, 2'd2}) begin
        $error("rank 1 bank %0d map word %0h after its copy", b, rdata);
        errors++;
      end
    end
    map_access(1'b0, {3'd2, 5'd0}, 32'd0, rdata);
    if (rdata[1:0] != 2'd2) begin
      $error("rank 2 not paired after its copy, map word %0h", rdata);
      errors++;
    end
    if (!drained) begin
      $error("queue not drained");
      errors++;
    end
    if (copies_done != 2) begin
      $error("%0d copies done, 2 expected", copies_done);
      errors++;
    end
    if (second_device[15] != 1'b1 || (second_device[12:8] != 5'd9 && second_device[12:8] != 5'd12)) begin
      $error("second device of rank 1 reads %0h", second_device[15:8]);
      errors++;
    end

    $display("SUMMARY cycles %0d picks %0d merges %0d copy_picks %0d copies %0d crossings %0d second %0d poison %0d",
             cycle, picks, merges, copy_picks, copies_done, crossing_events, second_events, poison_events);
    $display("COVERAGE rereads %0d parked_most %0d held_by_copy %0d inserted_at_flip %0d second_device %h",
             rereads, parked_most, held_by_copy, inserted_at_flip, second_device);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

endmodule
