// Conversion queue with header skid, map look-up, insertion and the one-cycle pick.
module lsc_req_queue #(
  parameter int QUEUE_DEPTH = 24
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
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [QUEUE_DEPTH-1:0] entry_half;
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
  // Every skid header is pushed. When the queue of parked headers is empty
  // and the skid header moves on at once, it is pushed and popped together.
  logic [INDEX_WIDTH-1:0] park_entry [2**PARK_WIDTH];
  logic [PARK_WIDTH-1:0]  park_head;
  logic [PARK_WIDTH-1:0]  park_tail;
  logic [COUNT_WIDTH-1:0] park_count;
  logic                   park_push;
  logic                   park_pop;
  logic [INDEX_WIDTH-1:0] parked_entry;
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
  assign parked_entry  = park_entry[park_head];
  assign source_entry  = source_parked ? parked_entry : alloc_entry;
  assign park_push     = skid_valid;
  assign park_pop      = advance;

  always_comb begin
    if (source_parked) begin
      source_write = 1'b0;
      source_tag   = '0;
      source_rank  = '0;
      source_bank  = '0;
      source_row   = '0;
      source_col   = '0;
      source_half  = 1'b0;
      for (int i = 0; i < REQUEST_ENTRIES; i++) begin
        if (parked_entry == INDEX_WIDTH'(i)) begin
          source_write = entry_write[i];
          source_tag   = entry_tag[i];
          source_rank  = entry_rank[i];
          source_bank  = entry_bank[i];
          source_row   = entry_row[i];
          source_col   = entry_col[i];
          source_half  = entry_half[i];
        end
      end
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
  logic                   insert_write;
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
      insert_write   = copy_insert_write;
      insert_half    = copy_insert_half;
      insert_rank    = copy_rank;
      insert_bank    = copy_bank;
      insert_row     = copy_row;
      insert_col     = copy_column;
      insert_paired  = copy_insert_write;
      insert_blocked = 1'b0;
      insert_device  = copy_device;
    end else begin
      insert_write   = stage_write;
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
  logic [QUEUE_DEPTH-1:0] entry_copy;
  logic [QUEUE_DEPTH-1:0] match_position;
  logic [QUEUE_DEPTH-1:0] match_next;
  logic [QUEUE_DEPTH-1:0] leave;
  logic [QUEUE_DEPTH-1:0] same_pair;

  assign entry_copy = {2'b11, {REQUEST_ENTRIES{1'b0}}};

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      same_pair[j] = (entry_rank[j] == insert_rank) & (entry_bank[j] == insert_bank)
                   & (entry_row[j] == insert_row) & (entry_col[j] == insert_col);
      same_line[j] = entry_valid[j] & same_pair[j] & (entry_half[j] == insert_half);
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

  // AGE AND COLUMN PAIR MATRICES
  // One flop a pair of entries holds which of the two was inserted first and
  // another whether both are in one column pair. Both are written when either
  // entry is inserted and are read only while both are valid.
  logic [QUEUE_DEPTH-1:0] older      [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] pair_match [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_matrix_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_matrix_column
      if (i < j) begin : g_stored
        logic first;
        logic together;

        always_ff @(posedge clk) begin
          if (insert_vector[i]) begin
            first    <= 1'b0;
            together <= same_pair[j];
          end else if (insert_vector[j]) begin
            first    <= 1'b1;
            together <= same_pair[i];
          end
        end

        assign older[i][j]      = ~first;
        assign older[j][i]      = first;
        assign pair_match[i][j] = together;
        assign pair_match[j][i] = together;
      end else if (i == j) begin : g_diagonal
        assign older[i][i]      = 1'b0;
        assign pair_match[i][i] = 1'b0;
      end
    end
  end

  // Same line and buddy relations of the queued entries
  logic [QUEUE_DEPTH-1:0] line_before [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] buddy       [QUEUE_DEPTH];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        line_before[i][j] = pair_match[i][j] & (entry_half[i] == entry_half[j]) & older[i][j];
        buddy[i][j]       = pair_match[i][j] & (entry_half[i] != entry_half[j])
                          & (entry_write[i] == entry_write[j]) & (entry_copy[i] == entry_copy[j]);
      end
    end
  end

  // PICK
  // Readiness, the oldest ready entry and the oldest ready independent entry
  // of each half are registers, computed for the next cycle with this cycle's
  // pick. The pick itself only chooses among them by the credits.
  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] oldest;
  logic [QUEUE_DEPTH-1:0] oldest_half0;
  logic [QUEUE_DEPTH-1:0] oldest_half1;
  logic [QUEUE_DEPTH-1:0] has_buddy;
  logic [5:0]             credit_count [2];
  logic [1:0]             credit_nonzero;
  logic [1:0]             credits_available;
  logic                   oldest_paired;
  logic                   oldest_independent0;
  logic                   oldest_independent1;
  logic                   take_oldest;
  logic                   take_half0;
  logic                   take_half1;
  logic                   merged;
  logic [QUEUE_DEPTH-1:0] buddy_pick;

  assign credits_available = credit_nonzero | credit_return;

  assign oldest_paired       = |(oldest & entry_paired);
  assign oldest_independent0 = |(oldest & ~entry_paired & ~entry_half);
  assign oldest_independent1 = |(oldest & ~entry_paired & entry_half);

  // The oldest ready entry reserves the subchannels it lacks credits on, so
  // the only other pick is an independent entry of the other half.
  assign take_oldest = (oldest_paired & credits_available[0] & credits_available[1])
                     | (oldest_independent0 & credits_available[0])
                     | (oldest_independent1 & credits_available[1]);
  assign take_half1  = oldest_independent0 & ~credits_available[0] & credits_available[1] & (|oldest_half1);
  assign take_half0  = oldest_independent1 & ~credits_available[1] & credits_available[0] & (|oldest_half0);
  assign merged      = take_oldest & oldest_paired & (|(oldest & has_buddy));

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      buddy_pick[j] = 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        buddy_pick[j] = buddy_pick[j] | (oldest[i] & buddy[i][j]);
      end
      buddy_pick[j] = buddy_pick[j] & ready[j] & entry_paired[j] & oldest_paired;
    end
  end

  assign leave = ({QUEUE_DEPTH{take_oldest}} & (oldest | buddy_pick))
               | ({QUEUE_DEPTH{take_half0}} & oldest_half0)
               | ({QUEUE_DEPTH{take_half1}} & oldest_half1);

  assign flip = take_oldest & ((oldest[COPY_ENTRY] & entry_write[COPY_ENTRY])
                             | (oldest[COPY_ENTRY+1] & entry_write[COPY_ENTRY+1]));

  // PICK OUTPUTS
  // Each candidate's fields are selected by its one-hot vector, and the
  // credits then choose among the candidates.
  logic        oldest_write;
  logic [2:0]  oldest_rank;
  logic [4:0]  oldest_bank;
  logic [16:0] oldest_row;
  logic [6:0]  oldest_col;
  logic        oldest_half;
  logic [5:0]  oldest_slot;
  logic [4:0]  oldest_device;
  logic        half0_write;
  logic [2:0]  half0_rank;
  logic [4:0]  half0_bank;
  logic [16:0] half0_row;
  logic [6:0]  half0_col;
  logic [5:0]  half0_slot;
  logic        half1_write;
  logic [2:0]  half1_rank;
  logic [4:0]  half1_bank;
  logic [16:0] half1_row;
  logic [6:0]  half1_col;
  logic [5:0]  half1_slot;
  logic [5:0]  buddy_slot;

  always_comb begin
    oldest_write  = 1'b0;
    oldest_rank   = '0;
    oldest_bank   = '0;
    oldest_row    = '0;
    oldest_col    = '0;
    oldest_half   = 1'b0;
    oldest_slot   = '0;
    oldest_device = '0;
    half0_write   = 1'b0;
    half0_rank    = '0;
    half0_bank    = '0;
    half0_row     = '0;
    half0_col     = '0;
    half0_slot    = '0;
    half1_write   = 1'b0;
    half1_rank    = '0;
    half1_bank    = '0;
    half1_row     = '0;
    half1_col     = '0;
    half1_slot    = '0;
    buddy_slot    = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      oldest_write  = oldest_write | (oldest[i] & entry_write[i]);
      oldest_rank   = oldest_rank | ({3{oldest[i]}} & entry_rank[i]);
      oldest_bank   = oldest_bank | ({5{oldest[i]}} & entry_bank[i]);
      oldest_row    = oldest_row | ({17{oldest[i]}} & entry_row[i]);
      oldest_col    = oldest_col | ({7{oldest[i]}} & entry_col[i]);
      oldest_half   = oldest_half | (oldest[i] & entry_half[i]);
      oldest_slot   = oldest_slot | ({6{oldest[i]}} & entry_slot[i]);
      oldest_device = oldest_device | ({5{oldest[i]}} & entry_device[i]);
      half0_write   = half0_write | (oldest_half0[i] & entry_write[i]);
      half0_rank    = half0_rank | ({3{oldest_half0[i]}} & entry_rank[i]);
      half0_bank    = half0_bank | ({5{oldest_half0[i]}} & entry_bank[i]);
      half0_row     = half0_row | ({17{oldest_half0[i]}} & entry_row[i]);
      half0_col     = half0_col | ({7{oldest_half0[i]}} & entry_col[i]);
      half0_slot    = half0_slot | ({6{oldest_half0[i]}} & entry_slot[i]);
      half1_write   = half1_write | (oldest_half1[i] & entry_write[i]);
      half1_rank    = half1_rank | ({3{oldest_half1[i]}} & entry_rank[i]);
      half1_bank    = half1_bank | ({5{oldest_half1[i]}} & entry_bank[i]);
      half1_row     = half1_row | ({17{oldest_half1[i]}} & entry_row[i]);
      half1_col     = half1_col | ({7{oldest_half1[i]}} & entry_col[i]);
      half1_slot    = half1_slot | ({6{oldest_half1[i]}} & entry_slot[i]);
      buddy_slot    = buddy_slot | ({6{buddy_pick[i]}} & entry_slot[i]);
    end
  end

  assign pick_valid          = take_oldest | take_half0 | take_half1;
  assign pick_subchannels[0] = (take_oldest & (oldest_paired | oldest_independent0)) | take_half0;
  assign pick_subchannels[1] = (take_oldest & (oldest_paired | oldest_independent1)) | take_half1;
  assign pick_write          = (take_oldest & oldest_write) | (take_half0 & half0_write) | (take_half1 & half1_write);
  assign pick_rank           = ({3{take_oldest}} & oldest_rank) | ({3{take_half0}} & half0_rank)
                             | ({3{take_half1}} & half1_rank);
  assign pick_bank           = ({5{take_oldest}} & oldest_bank) | ({5{take_half0}} & half0_bank)
                             | ({5{take_half1}} & half1_bank);
  assign pick_row            = ({17{take_oldest}} & oldest_row) | ({17{take_half0}} & half0_row)
                             | ({17{take_half1}} & half1_row);
  assign pick_col            = ({7{take_oldest}} & oldest_col) | ({7{take_half0}} & half0_col)
                             | ({7{take_half1}} & half1_col);
  assign pick_half           = (take_oldest & oldest_half & ~merged) | take_half1;
  assign pick_paired         = take_oldest & oldest_paired;
  assign pick_bc8            = take_oldest & oldest_paired & ~merged;
  assign pick_merged         = merged;
  assign pick_id             = (merged & oldest_half) ? buddy_slot
                             : (({6{take_oldest}} & oldest_slot) | ({6{take_half0}} & half0_slot)
                               | ({6{take_half1}} & half1_slot));
  assign pick_buddy_id       = oldest_half ? oldest_slot : buddy_slot;
  assign pick_device         = {5{take_oldest & oldest_paired}} & oldest_device;
  assign pick_copy           = (take_oldest & (oldest[COPY_ENTRY] | oldest[COPY_ENTRY+1]))
                             | (take_half0 & oldest_half0[COPY_ENTRY]) | (take_half1 & oldest_half1[COPY_ENTRY+1]);

  // NEXT ENTRY STATE
  // Queued entries and the inserted entry are computed apart. The inserted
  // entry is the youngest, so it never changes which queued entry is oldest,
  // and its late map word reaches only its own bits.
  logic [QUEUE_DEPTH-1:0] valid_next;
  logic [QUEUE_DEPTH-1:0] blocked_next;
  logic [QUEUE_DEPTH-1:0] paired_next;
  logic [QUEUE_DEPTH-1:0] keep_blocked;
  logic [QUEUE_DEPTH-1:0] keep_paired;
  logic [QUEUE_DEPTH-1:0] keep_ready;
  logic [QUEUE_DEPTH-1:0] keep_half0;
  logic [QUEUE_DEPTH-1:0] keep_half1;
  logic [QUEUE_DEPTH-1:0] insert_buddy;
  logic [QUEUE_DEPTH-1:0] ready_next;
  logic [QUEUE_DEPTH-1:0] oldest_next;
  logic [QUEUE_DEPTH-1:0] oldest_half0_next;
  logic [QUEUE_DEPTH-1:0] oldest_half1_next;
  logic [QUEUE_DEPTH-1:0] has_buddy_next;
  logic                   copy_pair_next;
  logic                   insert_ready;
  logic                   insert_stop;
  logic                   insert_waits;

  assign valid_next     = (entry_valid & ~leave) | insert_vector;
  assign copy_pair_next = valid_next[COPY_ENTRY] & valid_next[COPY_ENTRY+1];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (flip && entry_blocked[i]) begin
        keep_blocked[i] = 1'b0;
        keep_paired[i]  = 1'b1;
      end else begin
        keep_blocked[i] = entry_blocked[i] | (flip & match_next[i]) | (copy_start & match_position[i]);
        keep_paired[i]  = entry_paired[i];
      end
      blocked_next[i] = insert_vector[i] ? insert_blocked : keep_blocked[i];
      paired_next[i]  = insert_vector[i] ? insert_paired : keep_paired[i];
    end
  end

  // An entry waits for older entries to its line that stay queued. A copy
  // entry does not wait for request entries that the copy blocks.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      keep_ready[i] = entry_valid[i] & ~leave[i] & ~keep_blocked[i] & ~stop_ranks[entry_rank[i]]
                    & ~(|(line_before[i] & entry_valid & ~leave & ~(entry_copy[i] ? keep_blocked : '0)))
                    & (~(entry_copy[i] & entry_write[i]) | copy_pair_next);
      keep_half0[i] = keep_ready[i] & ~keep_paired[i] & ~entry_half[i];
      keep_half1[i] = keep_ready[i] & ~keep_paired[i] & entry_half[i];
      insert_buddy[i] = same_pair[i] & (entry_half[i] != insert_half) & (entry_write[i] == insert_write)
                      & (entry_copy[i] == insert_copy);
    end
  end

  assign insert_stop  = stop_ranks[insert_rank];
  assign insert_waits = |(same_line & ~leave & ~(insert_copy ? keep_blocked : '0));
  assign insert_ready = ~insert_waits & ~insert_blocked & ~insert_stop
                      & (~(insert_copy & copy_insert_write) | copy_pair_next);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (insert_vector[i]) begin
        ready_next[i]        = insert_ready;
        oldest_next[i]       = insert_ready & ~(|keep_ready);
        oldest_half0_next[i] = insert_ready & ~insert_paired & ~insert_half & ~(|keep_half0);
        oldest_half1_next[i] = insert_ready & ~insert_paired & insert_half & ~(|keep_half1);
        has_buddy_next[i]    = |(insert_buddy & keep_ready & keep_paired);
      end else begin
        ready_next[i]        = keep_ready[i];
        oldest_next[i]       = keep_ready[i] & ~(|(keep_ready & older[i]));
        oldest_half0_next[i] = keep_half0[i] & ~(|(keep_half0 & older[i]));
        oldest_half1_next[i] = keep_half1[i] & ~(|(keep_half1 & older[i]));
        has_buddy_next[i]    = (|(buddy[i] & keep_ready & keep_paired))
                             | (insert_any & insert_buddy[i] & insert_ready & insert_paired);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_blocked <= '0;
      entry_paired  <= '0;
      ready         <= '0;
      oldest        <= '0;
      oldest_half0  <= '0;
      oldest_half1  <= '0;
      has_buddy     <= '0;
      occupied      <= '0;
    end else begin
      entry_valid   <= valid_next;
      entry_blocked <= blocked_next;
      entry_paired  <= paired_next;
      ready         <= ready_next;
      oldest        <= oldest_next;
      oldest_half0  <= oldest_half0_next;
      oldest_half1  <= oldest_half1_next;
      has_buddy     <= has_buddy_next;
      for (int i = 0; i < REQUEST_ENTRIES; i++) begin
        if (skid_valid && alloc_entry == INDEX_WIDTH'(i)) begin
          occupied[i] <= 1'b1;
        end else if (leave[i]) begin
          occupied[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (insert_vector[i]) begin
        entry_device[i] <= insert_device;
      end else if (flip && entry_blocked[i]) begin
        entry_device[i] <= copy_device;
      end
    end
  end

  // CREDITS
  logic [1:0] used;
  logic [5:0] credit_next [2];

  assign used[0] = (take_oldest & (oldest_paired | oldest_independent0)) | take_half0;
  assign used[1] = (take_oldest & (oldest_paired | oldest_independent1)) | take_half1;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      credit_next[n] = credit_count[n] + 6'(credit_return[n]) - 6'(used[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count[0] <= 6'd0;
      credit_count[1] <= 6'd0;
      credit_nonzero  <= 2'b00;
    end else begin
      for (int n = 0; n < 2; n++) begin
        credit_count[n]   <= credit_next[n];
        credit_nonzero[n] <= (credit_next[n] != 6'd0);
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
