// Conversion queue with header skid, map look-up, insertion and the one-cycle pick.
module lsc_req_queue #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REQUESTS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [7:0]  req_tag,
  input  logic [2:0]  req_rank,
  input  logic [4:0]  req_bank,
  input  logic [16:0] req_row,
  input  logic [6:0]  req_col,
  input  logic        req_half,

  // COMPLETION SLOTS
  output logic        alloc_valid,
  output logic [7:0]  alloc_tag,
  output logic        alloc_write,
  input  logic [5:0]  alloc_slot,
  input  logic [6:0]  request_slots_used,
  input  logic        map_clear_busy,
  input  logic        counter_clear_busy,

  // PICK
  input  logic [1:0]  credit_return,
  output logic        pick_valid,
  output logic [1:0]  pick_subchannels,
  output logic        pick_write,
  output logic [2:0]  pick_rank,
  output logic [4:0]  pick_bank,
  output logic [16:0] pick_row,
  output logic [6:0]  pick_col,
  output logic        pick_half,
  output logic        pick_bc8,
  output logic        pick_paired,
  output logic        pick_merged,
  output logic [5:0]  pick_id,
  output logic [5:0]  pick_buddy_id,
  output logic [4:0]  pick_device,
  output logic        pick_copy,

  // MAP LOOK-UP
  output logic        lookup_request,
  output logic [7:0]  lookup_address,
  input  logic        lookup_grant,
  input  logic [24:0] map_read_data,
  input  logic        map_write_valid,
  input  logic [7:0]  map_write_address,

  // SWITCH AND COPY
  input  logic [7:0]  stop_ranks,
  input  logic        copy_active,
  input  logic        copy_start,
  input  logic [2:0]  copy_rank,
  input  logic [4:0]  copy_bank,
  input  logic [16:0] copy_row,
  input  logic [6:0]  copy_column,
  input  logic        copy_next_valid,
  input  logic [4:0]  copy_next_bank,
  input  logic [16:0] copy_next_row,
  input  logic [6:0]  copy_next_column,
  input  logic [4:0]  copy_device,
  input  logic        copy_insert_valid,
  input  logic        copy_insert_half,
  input  logic        copy_insert_write
);

  localparam int REQUEST_ENTRIES = QUEUE_DEPTH - 2;
  localparam int COPY_ENTRY      = QUEUE_DEPTH - 2;
  localparam int INDEX_WIDTH     = $clog2(QUEUE_DEPTH);
  localparam int PARK_WIDTH      = $clog2(REQUEST_ENTRIES);
  localparam int COUNT_WIDTH     = $clog2(QUEUE_DEPTH + 1);
  localparam int TREE_SIZE       = 2 ** INDEX_WIDTH;

  // HEADER SKID
  logic        accept;
  logic        skid_clock;
  logic        skid_valid;
  logic        skid_write;
  logic [7:0]  skid_tag;
  logic [2:0]  skid_rank;
  logic [4:0]  skid_bank;
  logic [16:0] skid_row;
  logic [6:0]  skid_col;
  logic        skid_half;

  assign accept = req_valid & req_ready;

  lsc_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_write <= req_write;
    skid_tag   <= req_tag;
    skid_rank  <= req_rank;
    skid_bank  <= req_bank;
    skid_row   <= req_row;
    skid_col   <= req_col;
    skid_half  <= req_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= accept;
    end
  end

  // ENTRY ALLOCATION
  // A header takes its queue entry in the skid cycle and parks its payload
  // there, so a header held by the look-up stage costs no extra storage.
  logic [REQUEST_ENTRIES-1:0] occupied;
  logic [INDEX_WIDTH-1:0]     alloc_entry;

  always_comb begin
    alloc_entry = '0;
    for (int i = REQUEST_ENTRIES - 1; i >= 0; i--) begin
      if (!occupied[i]) begin
        alloc_entry = INDEX_WIDTH'(i);
      end
    end
  end

  // ENTRY PAYLOAD
  logic                   entry_write [QUEUE_DEPTH];
  logic                   entry_half  [QUEUE_DEPTH];
  logic [2:0]             entry_rank  [QUEUE_DEPTH];
  logic [4:0]             entry_bank  [QUEUE_DEPTH];
  logic [16:0]            entry_row   [QUEUE_DEPTH];
  logic [6:0]             entry_col   [QUEUE_DEPTH];
  logic [7:0]             entry_tag   [QUEUE_DEPTH];
  logic [5:0]             entry_slot  [QUEUE_DEPTH];
  logic                   insert_request;
  logic [INDEX_WIDTH-1:0] stage_entry;

  for (genvar i = 0; i < REQUEST_ENTRIES; i++) begin : g_request_entry
    logic        load;
    logic        gated_clock;
    logic        write;
    logic        half;
    logic [2:0]  rank;
    logic [4:0]  bank;
    logic [16:0] row;
    logic [6:0]  col;
    logic [7:0]  tag;
    logic [5:0]  slot;

    assign load = skid_valid & (alloc_entry == INDEX_WIDTH'(i));

    lsc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      write <= skid_write;
      half  <= skid_half;
      rank  <= skid_rank;
      bank  <= skid_bank;
      row   <= skid_row;
      col   <= skid_col;
      tag   <= skid_tag;
    end

    always_ff @(posedge clk) begin
      if (insert_request && stage_entry == INDEX_WIDTH'(i)) begin
        slot <= alloc_slot;
      end
    end

    assign entry_write[i] = write;
    assign entry_half[i]  = half;
    assign entry_rank[i]  = rank;
    assign entry_bank[i]  = bank;
    assign entry_row[i]   = row;
    assign entry_col[i]   = col;
    assign entry_tag[i]   = tag;
    assign entry_slot[i]  = slot;
  end

  // Copy entries carry slot 62 (half 0) and slot 63 (half 1).
  for (genvar h = 0; h < 2; h++) begin : g_copy_entry
    logic        load;
    logic        gated_clock;
    logic        write;
    logic [2:0]  rank;
    logic [4:0]  bank;
    logic [16:0] row;
    logic [6:0]  col;

    assign load = copy_insert_valid & (copy_insert_half == 1'(h));

    lsc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      write <= copy_insert_write;
      rank  <= copy_rank;
      bank  <= copy_bank;
      row   <= copy_row;
      col   <= copy_column;
    end

    assign entry_write[COPY_ENTRY+h] = write;
    assign entry_half[COPY_ENTRY+h]  = 1'(h);
    assign entry_rank[COPY_ENTRY+h]  = rank;
    assign entry_bank[COPY_ENTRY+h]  = bank;
    assign entry_row[COPY_ENTRY+h]   = row;
    assign entry_col[COPY_ENTRY+h]   = col;
    assign entry_tag[COPY_ENTRY+h]   = 8'd0;
    assign entry_slot[COPY_ENTRY+h]  = 6'(62 + h);
  end

  // PARKED HEADERS
  logic [INDEX_WIDTH-1:0] park_entry [2**PARK_WIDTH];
  logic [PARK_WIDTH-1:0]  park_head;
  logic [PARK_WIDTH-1:0]  park_tail;
  logic [COUNT_WIDTH-1:0] park_count;
  logic                   park_push;
  logic                   park_pop;
  logic                   source_parked;
  logic                   source_valid;
  logic [INDEX_WIDTH-1:0] source_entry;
  logic                   source_write;
  logic [7:0]             source_tag;
  logic [2:0]             source_rank;
  logic [4:0]             source_bank;
  logic [16:0]            source_row;
  logic [6:0]             source_col;
  logic                   source_half;
  logic                   advance;

  assign source_parked = (park_count != '0);
  assign source_valid  = source_parked | skid_valid;
  assign source_entry  = source_parked ? park_entry[park_head] : alloc_entry;
  assign park_push     = skid_valid & ~(advance & ~source_parked);
  assign park_pop      = advance & source_parked;

  always_comb begin
    if (source_parked) begin
      source_write = entry_write[source_entry];
      source_tag   = entry_tag[source_entry];
      source_rank  = entry_rank[source_entry];
      source_bank  = entry_bank[source_entry];
      source_row   = entry_row[source_entry];
      source_col   = entry_col[source_entry];
      source_half  = entry_half[source_entry];
    end else begin
      source_write = skid_write;
      source_tag   = skid_tag;
      source_rank  = skid_rank;
      source_bank  = skid_bank;
      source_row   = skid_row;
      source_col   = skid_col;
      source_half  = skid_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_head  <= '0;
      park_tail  <= '0;
      park_count <= '0;
    end else begin
      if (park_push) begin
        park_tail <= park_tail + 1'b1;
      end
      if (park_pop) begin
        park_head <= park_head + 1'b1;
      end
      park_count <= park_count + COUNT_WIDTH'(park_push) - COUNT_WIDTH'(park_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (park_push) begin
      park_entry[park_tail] <= alloc_entry;
    end
  end

  // MAP LOOK-UP STAGE
  // A map write to the header's {rank, bank} while it waits here makes it
  // read the map again before it may enter the queue.
  logic        stage_valid;
  logic        stage_stale;
  logic        stage_fresh;
  logic        stage_write;
  logic [7:0]  stage_tag;
  logic [2:0]  stage_rank;
  logic [4:0]  stage_bank;
  logic [16:0] stage_row;
  logic [6:0]  stage_col;
  logic        stage_half;
  logic [24:0] stage_word;
  logic        stage_reread;
  logic        write_hit;
  logic        stage_clock;
  logic        word_clock;
  logic [24:0] map_word;

  assign stage_reread   = stage_valid & stage_stale;
  assign lookup_request = stage_reread | (source_valid & (~stage_valid | ~copy_insert_valid));
  assign lookup_address = stage_reread ? {stage_rank, stage_bank} : {source_rank, source_bank};
  assign write_hit      = stage_valid & map_write_valid & (map_write_address == {stage_rank, stage_bank});
  assign insert_request = stage_valid & ~stage_stale & ~write_hit & ~copy_insert_valid;
  assign advance        = source_valid & ~stage_reread & lookup_grant & (~stage_valid | insert_request);
  assign map_word       = stage_fresh ? map_read_data : stage_word;

  lsc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_entry <= source_entry;
    stage_write <= source_write;
    stage_tag   <= source_tag;
    stage_rank  <= source_rank;
    stage_bank  <= source_bank;
    stage_row   <= source_row;
    stage_col   <= source_col;
    stage_half  <= source_half;
  end

  lsc_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (stage_fresh),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    stage_word <= map_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_stale <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      stage_fresh <= advance | (stage_reread & lookup_grant);
      if (advance) begin
        stage_valid <= 1'b1;
        stage_stale <= 1'b0;
      end else if (insert_request) begin
        stage_valid <= 1'b0;
      end else if (stage_reread && lookup_grant) begin
        stage_stale <= 1'b0;
      end else if (write_hit) begin
        stage_stale <= 1'b1;
      end
    end
  end

  assign alloc_valid = insert_request;
  assign alloc_tag   = stage_tag;
  assign alloc_write = stage_write;

  // MODE AT INSERTION
  logic [1:0]  word_mode;
  logic [4:0]  word_device;
  logic [17:0] word_pointer;
  logic        flip;
  logic        in_copy_bank;
  logic        before_copy;
  logic        at_copy;
  logic        at_next;
  logic        request_paired;
  logic        request_blocked;
  logic [4:0]  request_device;

  assign word_mode    = map_word[1:0];
  assign word_device  = map_word[6:2];
  assign word_pointer = map_word[24:7];

  assign in_copy_bank = copy_active & (stage_rank == copy_rank) & (stage_bank == copy_bank);
  assign before_copy  = (stage_row < copy_row) | ((stage_row == copy_row) & (stage_col < copy_column));
  assign at_copy      = in_copy_bank & (stage_row == copy_row) & (stage_col == copy_column);
  assign at_next      = copy_next_valid & (stage_rank == copy_rank) & (stage_bank == copy_next_bank)
                      & (stage_row == copy_next_row) & (stage_col == copy_next_column);

  // Mode 1 is copying, and any other nonzero mode is taken as paired.
  always_comb begin
    request_paired = word_mode[1];
    if (word_mode == 2'd1) begin
      if (in_copy_bank) begin
        request_paired = before_copy | (at_copy & flip);
      end else begin
        request_paired = ({1'b0, stage_row} < word_pointer);
      end
    end
  end

  // An entry inserted in the cycle of a flip is flipped with the queue.
  assign request_blocked = flip ? at_next : at_copy;
  assign request_device  = (at_copy & flip) ? copy_device : word_device;

  // INSERTION
  logic                   insert_copy;
  logic                   insert_any;
  logic [INDEX_WIDTH-1:0] insert_entry;
  logic [QUEUE_DEPTH-1:0] insert_vector;
  logic                   insert_half;
  logic [2:0]             insert_rank;
  logic [4:0]             insert_bank;
  logic [16:0]            insert_row;
  logic [6:0]             insert_col;
  logic                   insert_paired;
  logic                   insert_blocked;
  logic [4:0]             insert_device;
  logic [QUEUE_DEPTH-1:0] same_line;

  assign insert_copy  = copy_insert_valid;
  assign insert_any   = insert_request | insert_copy;
  assign insert_entry = insert_copy ? INDEX_WIDTH'(COPY_ENTRY + int'(copy_insert_half)) : stage_entry;

  always_comb begin
    if (insert_copy) begin
      insert_half    = copy_insert_half;
      insert_rank    = copy_rank;
      insert_bank    = copy_bank;
      insert_row     = copy_row;
      insert_col     = copy_column;
      insert_paired  = copy_insert_write;
      insert_blocked = 1'b0;
      insert_device  = copy_device;
    end else begin
      insert_half    = stage_half;
      insert_rank    = stage_rank;
      insert_bank    = stage_bank;
      insert_row     = stage_row;
      insert_col     = stage_col;
      insert_paired  = request_paired;
      insert_blocked = request_blocked;
      insert_device  = request_device;
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      insert_vector[i] = insert_any & (insert_entry == INDEX_WIDTH'(i));
    end
  end

  // ENTRY STATE
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_blocked;
  logic [QUEUE_DEPTH-1:0] entry_paired;
  logic [4:0]             entry_device [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] depends      [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] match_position;
  logic [QUEUE_DEPTH-1:0] match_next;
  logic [QUEUE_DEPTH-1:0] leave;
  logic [7:0]             stop_held;

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      same_line[j] = entry_valid[j] & (entry_rank[j] == insert_rank) & (entry_bank[j] == insert_bank)
                   & (entry_row[j] == insert_row) & (entry_col[j] == insert_col) & (entry_half[j] == insert_half);
    end
  end

  // Copy entries are never blocked, so only request entries are compared.
  always_comb begin
    match_position = '0;
    match_next     = '0;
    for (int i = 0; i < REQUEST_ENTRIES; i++) begin
      match_position[i] = entry_valid[i] & (entry_rank[i] == copy_rank) & (entry_bank[i] == copy_bank)
                        & (entry_row[i] == copy_row) & (entry_col[i] == copy_column);
      match_next[i]     = entry_valid[i] & copy_next_valid & (entry_rank[i] == copy_rank)
                        & (entry_bank[i] == copy_next_bank) & (entry_row[i] == copy_next_row)
                        & (entry_col[i] == copy_next_column);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_blocked <= '0;
      occupied      <= '0;
      stop_held     <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        depends[i] <= '0;
      end
    end else begin
      stop_held   <= stop_ranks;
      entry_valid <= (entry_valid & ~leave) | insert_vector;
      for (int i = 0; i < REQUEST_ENTRIES; i++) begin
        if (skid_valid && alloc_entry == INDEX_WIDTH'(i)) begin
          occupied[i] <= 1'b1;
        end else if (leave[i]) begin
          occupied[i] <= 1'b0;
        end
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        depends[i] <= (insert_vector[i] ? same_line : depends[i]) & ~leave;
        if (insert_vector[i]) begin
          entry_blocked[i] <= insert_blocked;
        end else if (flip && entry_blocked[i]) begin
          entry_blocked[i] <= 1'b0;
        end else if (flip && match_next[i]) begin
          entry_blocked[i] <= 1'b1;
        end else if (copy_start && match_position[i]) begin
          entry_blocked[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!rst_n) begin
        entry_paired[i] <= 1'b0;
      end else if (insert_vector[i]) begin
        entry_paired[i] <= insert_paired;
        entry_device[i] <= insert_device;
      end else if (flip && entry_blocked[i]) begin
        entry_paired[i] <= 1'b1;
        entry_device[i] <= copy_device;
      end
    end
  end

  // READY ENTRIES
  // A copy entry does not wait for older request entries that the copy blocks.
  logic [QUEUE_DEPTH-1:0] ready;
  logic                   copy_pair_in;

  assign copy_pair_in = entry_valid[COPY_ENTRY] & entry_valid[COPY_ENTRY+1];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i >= COPY_ENTRY) begin
        ready[i] = entry_valid[i] & ~(|(depends[i] & ~entry_blocked)) & ~stop_held[entry_rank[i]]
                 & (~entry_write[i] | copy_pair_in);
      end else begin
        ready[i] = entry_valid[i] & ~(|depends[i]) & ~entry_blocked[i] & ~stop_held[entry_rank[i]];
      end
    end
  end

  // ENTRY AGE
  logic [QUEUE_DEPTH-1:0][INDEX_WIDTH-1:0] entry_age;
  logic [COUNT_WIDTH-1:0]                  valid_count;

  function automatic logic [INDEX_WIDTH:0] oldest_of(
    input logic [QUEUE_DEPTH-1:0]                  candidates,
    input logic [QUEUE_DEPTH-1:0][INDEX_WIDTH-1:0] ages
  );
    logic [TREE_SIZE-1:0]                  padded;
    logic [2*TREE_SIZE-1:0]                node_valid;
    logic [2*TREE_SIZE-1:0][INDEX_WIDTH-1:0] node_index;
    logic [2*TREE_SIZE-1:0][INDEX_WIDTH-1:0] node_age;
    logic                                  take_right;

    padded     = TREE_SIZE'(candidates);
    node_valid = '0;
    node_index = '0;
    node_age   = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      node_valid[TREE_SIZE+i] = padded[i];
      node_index[TREE_SIZE+i] = INDEX_WIDTH'(i);
      node_age[TREE_SIZE+i]   = ages[i];
    end
    for (int n = TREE_SIZE - 1; n >= 1; n--) begin
      take_right    = node_valid[2*n+1] & (~node_valid[2*n] | (node_age[2*n+1] < node_age[2*n]));
      node_valid[n] = node_valid[2*n] | node_valid[2*n+1];
      node_index[n] = take_right ? node_index[2*n+1] : node_index[2*n];
      node_age[n]   = take_right ? node_age[2*n+1] : node_age[2*n];
    end
    return {node_valid[1], node_index[1]};
  endfunction

  // PICK
  // The oldest ready entry reserves the subchannels it lacks credits on, and
  // a younger entry may only go on a subchannel that is not reserved.
  logic [5:0]             credit_count [2];
  logic [1:0]             credits_available;
  logic [1:0]             need         [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] met;
  logic [QUEUE_DEPTH-1:0] others;
  logic                   oldest_valid;
  logic [INDEX_WIDTH-1:0] oldest_entry;
  logic                   other_valid;
  logic [INDEX_WIDTH-1:0] other_entry;
  logic                   oldest_met;
  logic [1:0]             reserved;
  logic                   pick_found;
  logic [INDEX_WIDTH-1:0] pick_entry;

  assign credits_available[0] = (credit_count[0] != 6'd0) | credit_return[0];
  assign credits_available[1] = (credit_count[1] != 6'd0) | credit_return[1];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      need[i] = entry_paired[i] ? 2'b11 : (entry_half[i] ? 2'b10 : 2'b01);
      met[i]  = ((need[i] & ~credits_available) == 2'b00);
    end
  end

  assign {oldest_valid, oldest_entry} = oldest_of(ready, entry_age);
  assign oldest_met                   = met[oldest_entry];
  assign reserved                     = oldest_met ? 2'b00 : need[oldest_entry];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      others[i] = ready[i] & met[i] & ((need[i] & reserved) == 2'b00);
    end
  end

  assign {other_valid, other_entry} = oldest_of(others, entry_age);
  assign pick_found                 = oldest_valid & (oldest_met | other_valid);
  assign pick_entry                 = oldest_met ? oldest_entry : other_entry;

  // BUDDY MERGE
  logic [QUEUE_DEPTH-1:0] buddy_match;
  logic                   pick_is_copy;
  logic                   merged;
  logic [INDEX_WIDTH-1:0] buddy_entry;

  assign pick_is_copy = (pick_entry >= INDEX_WIDTH'(COPY_ENTRY));

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      buddy_match[j] = ready[j] & entry_paired[j] & (entry_write[j] == entry_write[pick_entry])
                     & ((j >= COPY_ENTRY) == pick_is_copy) & (entry_half[j] != entry_half[pick_entry])
                     & (entry_rank[j] == entry_rank[pick_entry]) & (entry_bank[j] == entry_bank[pick_entry])
                     & (entry_row[j] == entry_row[pick_entry]) & (entry_col[j] == entry_col[pick_entry]);
    end
  end

  always_comb begin
    buddy_entry = '0;
    for (int j = QUEUE_DEPTH - 1; j >= 0; j--) begin
      if (buddy_match[j]) begin
        buddy_entry = INDEX_WIDTH'(j);
      end
    end
  end

  assign merged = pick_found & entry_paired[pick_entry] & (|buddy_match);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      leave[i] = pick_found & ((pick_entry == INDEX_WIDTH'(i)) | (merged & (buddy_entry == INDEX_WIDTH'(i))));
    end
  end

  assign flip = pick_found & pick_is_copy & entry_write[pick_entry];

  // PICK OUTPUTS
  assign pick_valid       = pick_found;
  assign pick_subchannels = pick_found ? need[pick_entry] : 2'b00;
  assign pick_write       = entry_write[pick_entry];
  assign pick_rank        = entry_rank[pick_entry];
  assign pick_bank        = entry_bank[pick_entry];
  assign pick_row         = entry_row[pick_entry];
  assign pick_col         = entry_col[pick_entry];
  assign pick_half        = entry_half[pick_entry] & ~merged;
  assign pick_paired      = entry_paired[pick_entry];
  assign pick_bc8         = entry_paired[pick_entry] & ~merged;
  assign pick_merged      = merged;
  assign pick_id          = (merged & entry_half[pick_entry]) ? entry_slot[buddy_entry] : entry_slot[pick_entry];
  assign pick_buddy_id    = entry_half[pick_entry] ? entry_slot[pick_entry] : entry_slot[buddy_entry];
  assign pick_device      = entry_paired[pick_entry] ? entry_device[pick_entry] : 5'd0;
  assign pick_copy        = pick_is_copy;

  // AGE AND CREDIT UPDATE
  logic [1:0]             leave_count;
  logic [INDEX_WIDTH-1:0] pick_age;
  logic [INDEX_WIDTH-1:0] buddy_age;
  logic [1:0]             used;

  assign leave_count = 2'(pick_found) + 2'(merged);
  assign pick_age    = entry_age[pick_entry];
  assign buddy_age   = entry_age[buddy_entry];
  assign used        = pick_found ? need[pick_entry] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_age       <= '0;
      valid_count     <= '0;
      credit_count[0] <= 6'd0;
      credit_count[1] <= 6'd0;
    end else begin
      valid_count <= valid_count - COUNT_WIDTH'(leave_count) + COUNT_WIDTH'(insert_any);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (insert_vector[i]) begin
          entry_age[i] <= INDEX_WIDTH'(valid_count - COUNT_WIDTH'(leave_count));
        end else begin
          entry_age[i] <= entry_age[i] - INDEX_WIDTH'(pick_found & (pick_age < entry_age[i]))
                                       - INDEX_WIDTH'(merged & (buddy_age < entry_age[i]));
        end
      end
      for (int n = 0; n < 2; n++) begin
        credit_count[n] <= credit_count[n] + 6'(credit_return[n]) - 6'(used[n]);
      end
    end
  end

  // REQUEST READY
  // Counts lag by a cycle and ignore this cycle's picks, which only makes
  // the limits safe. One request entry and one slot stay free for the
  // header that may arrive while req_ready is high.
  logic [COUNT_WIDTH-1:0] occupied_count;
  logic [COUNT_WIDTH:0]   entries_total;
  logic [7:0]             slots_total;

  always_comb begin
    occupied_count = '0;
    for (int i = 0; i < REQUEST_ENTRIES; i++) begin
      occupied_count = occupied_count + COUNT_WIDTH'(occupied[i]);
    end
  end

  assign entries_total = (COUNT_WIDTH+1)'(occupied_count) + (COUNT_WIDTH+1)'(skid_valid) + (COUNT_WIDTH+1)'(accept);
  assign slots_total   = 8'(request_slots_used) + 8'(skid_valid) + 8'(park_count) + 8'(stage_valid) + 8'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ~map_clear_busy & ~counter_clear_busy
                 & (entries_total < (COUNT_WIDTH+1)'(REQUEST_ENTRIES)) & (slots_total <= 8'd61);
    end
  end

endmodule
