// Per-device error counters with a coalescing event buffer.
module lsc_err_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ev0_valid,
  input  logic [2:0]  ev0_rank,
  input  logic [19:0] ev0_devices,
  input  logic        ev1_valid,
  input  logic [2:0]  ev1_rank,
  input  logic [19:0] ev1_devices,
  input  logic        ev2_valid,
  input  logic [2:0]  ev2_rank,
  input  logic [19:0] ev2_devices,
  input  logic [31:0] cfg_threshold,
  output logic        crossing_valid,
  output logic [2:0]  crossing_rank,
  output logic [4:0]  crossing_device,
  input  logic        cnt_req_valid,
  input  logic        cnt_req_write,
  input  logic [7:0]  cnt_req_address,
  input  logic [31:0] cnt_req_wdata,
  output logic        cnt_rsp_valid,
  output logic        cnt_rsp_error,
  output logic [31:0] cnt_rsp_rdata,
  output logic        clear_busy,
  output logic        event_lost,
  output logic [15:0] lost_count
);

  // Events are numbered in the order they are taken: 0 to 9 are subchannel
  // 0's devices, 10 to 19 subchannel 1's (devices 10 to 19 of the paired
  // numbering) and 20 to 39 the paired line's devices 0 to 19.
  localparam int EVENTS  = 40;
  localparam int ENTRIES = 4;
  localparam int LEVELS  = 6;   // prefix levels, 2^6 >= EVENTS

  function automatic int event_device(input int index);
    return (index < 20) ? index : index - 20;
  endfunction

  function automatic int event_line(input int index);
    return (index < 10) ? 0 : (index < 20) ? 1 : 2;
  endfunction

  // Count of at least 1 to 4 earlier events, as a thermometer code.
  function automatic logic [4:1] count_join(input logic [4:1] earlier, input logic [4:1] later);
    logic [4:0] a;
    logic [4:0] b;
    logic [4:1] joined;
    a = {earlier, 1'b1};
    b = {later, 1'b1};
    for (int total = 1; total <= 4; total++) begin
      joined[total] = 1'b0;
      for (int part = 0; part <= total; part++) begin
        joined[total] = joined[total] | (a[part] & b[total - part]);
      end
    end
    return joined;
  endfunction

  // EVENT REGISTERS
  logic [EVENTS-1:0] events;
  logic [2:0][2:0]   event_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {ev2_devices & {20{ev2_valid}},
                 ev1_devices[9:0] & {10{ev1_valid}},
                 ev0_devices[9:0] & {10{ev0_valid}}};
    end
  end

  always_ff @(posedge clk) begin
    event_rank <= {ev2_rank, ev1_rank, ev0_rank};
  end

  // BUFFER STATE
  // Entries are kept in age order, so position 0 is the oldest.
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][2:0] entry_rank;
  logic [ENTRIES-1:0][4:0] entry_device;
  logic [ENTRIES-1:0][7:0] entry_count;

  // MATCHES
  logic [EVENTS-1:0][ENTRIES-1:0] hit_position;
  logic [EVENTS-1:0]              hit;
  logic [EVENTS-1:0]              repeated;     // same key taken earlier in this cycle
  logic [EVENTS-1:0]              repeated_later;
  logic [EVENTS-1:0]              first;

  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    localparam int DEVICE = event_device(index);
    localparam int LINE   = event_line(index);

    for (genvar position = 0; position < ENTRIES; position++) begin : g_position
      assign hit_position[index][position] = events[index]
                                           & entry_valid[position]
                                           & (entry_device[position] == DEVICE[4:0])
                                           & (entry_rank[position] == event_rank[LINE]);
    end

    assign hit[index] = |hit_position[index];

    // A paired line's device can repeat a key of an independent line.
    if (LINE == 2) begin : g_paired
      localparam int EARLIER      = DEVICE;
      localparam int EARLIER_LINE = event_line(DEVICE);
      assign repeated[index]       = events[EARLIER] & (event_rank[EARLIER_LINE] == event_rank[2]);
      assign repeated_later[index] = 1'b0;
    end else begin : g_independent
      assign repeated[index]       = 1'b0;
      assign repeated_later[index] = events[index + 20] & (event_rank[LINE] == event_rank[2]);
    end

    assign first[index] = events[index] & ~hit[index] & ~repeated[index];
  end

  // ALLOCATION ORDER
  // Parallel prefix count of new keys, saturated at four.
  logic [LEVELS:0][EVENTS-1:0][4:1] prefix;
  logic [EVENTS-1:0][4:1]           earlier_count;

  for (genvar index = 0; index < EVENTS; index++) begin : g_prefix
    assign prefix[0][index] = {3'b000, first[index]};

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      if (index >= (1 << level)) begin : g_join
        assign prefix[level + 1][index] = count_join(prefix[level][index - (1 << level)], prefix[level][index]);
      end else begin : g_pass
        assign prefix[level + 1][index] = prefix[level][index];
      end
    end

    if (index == 0) begin : g_oldest
      assign earlier_count[index] = 4'b0000;
    end else begin : g_younger
      assign earlier_count[index] = prefix[LEVELS][index - 1];
    end
  end

  // Key k of this cycle takes the k-th free position. A full buffer drops
  // the key and every repeat of it.
  logic [ENTRIES-1:0][EVENTS-1:0] select;
  logic [ENTRIES-1:0]             new_valid;
  logic [ENTRIES-1:0][2:0]        new_rank;
  logic [ENTRIES-1:0][4:0]        new_device;
  logic [ENTRIES-1:0][7:0]        new_count;
  logic [EVENTS-1:0]              taken;
  logic [EVENTS-1:0]              dropped;

  for (genvar order = 0; order < ENTRIES; order++) begin : g_order
    for (genvar index = 0; index < EVENTS; index++) begin : g_event
      logic exact;
      if (order == 0) begin : g_none
        assign exact = ~earlier_count[index][1];
      end else begin : g_some
        assign exact = earlier_count[index][order] & ~earlier_count[index][order + 1];
      end
      assign select[order][index] = first[index] & exact;
    end

    assign new_valid[order] = (|select[order]) & ~entry_valid[ENTRIES - 1 - order];

    always_comb begin
      new_rank[order]   = '0;
      new_device[order] = '0;
      new_count[order]  = 8'd1;
      for (int index = 0; index < EVENTS; index++) begin
        new_rank[order]   = new_rank[order] | ({3{select[order][index]}} & event_rank[event_line(index)]);
        new_device[order] = new_device[order] | ({5{select[order][index]}} & 5'(event_device(index)));
        new_count[order]  = new_count[order] + {7'b0, select[order][index] & repeated_later[index]};
      end
    end
  end

  always_comb begin
    for (int index = 0; index < EVENTS; index++) begin
      taken[index] = 1'b0;
      for (int order = 0; order < ENTRIES; order++) begin
        taken[index] = taken[index] | (select[order][index] & new_valid[order]);
      end
    end
    for (int index = 0; index < EVENTS; index++) begin
      dropped[index] = events[index] & ~hit[index] & ~taken[index];
      if (index >= 20) begin
        dropped[index] = dropped[index] & ~(repeated[index] & taken[event_device(index)]);
      end
    end
  end

  // INCREMENTS
  // A key can be hit at most twice a cycle: once by an independent line and
  // once by the paired line.
  logic [ENTRIES-1:0][7:0] updated_count;

  for (genvar position = 0; position < ENTRIES; position++) begin : g_increment
    logic       hit_independent;
    logic       hit_paired;
    logic [8:0] sum;

    always_comb begin
      hit_independent = 1'b0;
      hit_paired      = 1'b0;
      for (int index = 0; index < EVENTS; index++) begin
        if (index < 20) begin
          hit_independent = hit_independent | hit_position[index][position];
        end else begin
          hit_paired = hit_paired | hit_position[index][position];
        end
      end
    end

    assign sum = {1'b0, entry_count[position]} + {8'b0, hit_independent} + {8'b0, hit_paired};
    assign updated_count[position] = sum[7:0] | {8{sum[8]}};
  end

  // NEXT BUFFER STATE
  // The drained entry leaves at the end of the cycle of its read, so it
  // still takes hits in that cycle but frees no position for it.
  logic             drain;
  logic [ENTRIES:0] kept_is;   // number of entries kept, one-hot

  always_comb begin
    for (int kept = 0; kept <= ENTRIES; kept++) begin
      logic count_is;
      logic count_above;
      count_is    = (kept == 0 || entry_valid[kept - 1]) && (kept == ENTRIES || !entry_valid[kept]);
      count_above = (kept < ENTRIES) && entry_valid[kept] && (kept + 1 == ENTRIES || !entry_valid[kept + 1]);
      kept_is[kept] = drain ? count_above : count_is;
    end
  end

  for (genvar position = 0; position < ENTRIES; position++) begin : g_next
    logic       next_valid;
    logic [2:0] next_rank;
    logic [4:0] next_device;
    logic [7:0] next_count;
    logic       old_valid;
    logic [2:0] old_rank;
    logic [4:0] old_device;
    logic [7:0] old_count;

    if (position + 1 < ENTRIES) begin : g_shift
      assign old_valid  = drain ? entry_valid[position + 1] : entry_valid[position];
      assign old_rank   = drain ? entry_rank[position + 1] : entry_rank[position];
      assign old_device = drain ? entry_device[position + 1] : entry_device[position];
      assign old_count  = drain ? updated_count[position + 1] : updated_count[position];
    end else begin : g_top
      assign old_valid  = ~drain & entry_valid[position];
      assign old_rank   = entry_rank[position];
      assign old_device = entry_device[position];
      assign old_count  = updated_count[position];
    end

    always_comb begin
      next_valid  = old_valid;
      next_rank   = old_rank;
      next_device = old_device;
      next_count  = old_count;
      if (!old_valid) begin
        next_valid  = 1'b0;
        next_rank   = '0;
        next_device = '0;
        next_count  = '0;
        for (int order = 0; order <= position; order++) begin
          if (kept_is[position - order]) begin
            next_valid  = next_valid | new_valid[order];
            next_rank   = next_rank | new_rank[order];
            next_device = next_device | new_device[order];
            next_count  = next_count | new_count[order];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[position] <= 1'b0;
      end else begin
        entry_valid[position] <= next_valid;
      end
    end

    always_ff @(posedge clk) begin
      entry_rank[position]   <= next_rank;
      entry_device[position] <= next_device;
      entry_count[position]  <= next_count;
    end
  end

  // LOST EVENTS
  logic [EVENTS-1:0] dropped_held;
  logic [5:0]        dropped_number;
  logic [16:0]       lost_sum;

  always_comb begin
    dropped_number = '0;
    for (int index = 0; index < EVENTS; index++) begin
      dropped_number = dropped_number + {5'b0, dropped_held[index]};
    end
  end

  assign lost_sum = {1'b0, lost_count} + {11'b0, dropped_number};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_held <= '0;
      lost_count   <= '0;
      event_lost   <= 1'b0;
    end else begin
      dropped_held <= dropped;
      lost_count   <= lost_sum[15:0] | {16{lost_sum[16]}};
      event_lost   <= |dropped_held;
    end
  end

  // RAM PORT
  // Priority: the clear, then the write of an update, then a register access
  // that found the buffer empty or has waited 8 cycles, then the read of an
  // update. An update reads in cycle a and writes in a + 2, so two updates
  // can overlap (read, read, write, write) on distinct keys.
  logic        clearing;
  logic [7:0]  clear_address;
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wait;
  logic        access_urgent;
  logic        access_now;
  logic        read_valid;       // update read issued in the last cycle
  logic [2:0]  read_rank;
  logic [4:0]  read_device;
  logic [7:0]  read_count;
  logic        write_valid;      // update write in this cycle
  logic [2:0]  write_rank;
  logic [4:0]  write_device;
  logic [7:0]  write_count;
  logic [31:0] read_held;        // RAM output of the last cycle
  logic [32:0] write_sum;
  logic [31:0] write_value;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  assign access_urgent = (access_wait == 4'd8);
  assign access_now    = ~clearing & ~write_valid & access_pending & (~entry_valid[0] | access_urgent);
  assign drain         = ~clearing & ~write_valid & ~access_now & entry_valid[0];

  assign write_sum   = {1'b0, read_held} + {25'b0, write_count};
  assign write_value = write_sum[31:0] | {32{write_sum[32]}};

  always_comb begin
    ram_enable     = clearing | write_valid | access_now | drain;
    ram_write      = clearing | write_valid | (access_now & access_write);
    ram_address    = {entry_rank[0], entry_device[0]};
    ram_write_data = access_wdata;
    if (clearing) begin
      ram_address    = clear_address;
      ram_write_data = '0;
    end else if (write_valid) begin
      ram_address    = {write_rank, write_device};
      ram_write_data = write_value;
    end else if (access_now) begin
      ram_address = access_address;
    end
  end

  lsc_ram_sp256x32 u_counters (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    read_held    <= ram_read_data;
    read_rank    <= entry_rank[0];
    read_device  <= entry_device[0];
    read_count   <= updated_count[0];
    write_rank   <= read_rank;
    write_device <= read_device;
    write_count  <= read_count;
  end

  // CLEAR AND UPDATE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      read_valid    <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      clear_address <= clear_address + {7'b0, clearing};
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
      read_valid  <= drain;
      write_valid <= read_valid;
    end
  end

  assign clear_busy = clearing;

  // REGISTER ACCESS
  logic access_clock;
  logic access_done;

  lsc_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (cnt_req_valid),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write   <= cnt_req_write;
    access_address <= cnt_req_address;
    access_wdata   <= cnt_req_wdata;
  end

  // A response comes two cycles after the RAM access, with the read data
  // from read_held, or one cycle after a request refused during the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_wait    <= '0;
      access_done    <= 1'b0;
      cnt_rsp_valid  <= 1'b0;
      cnt_rsp_error  <= 1'b0;
    end else begin
      if (cnt_req_valid) begin
        access_pending <= ~clearing;
        access_wait    <= '0;
      end else if (access_now) begin
        access_pending <= 1'b0;
      end else if (access_pending && !access_urgent) begin
        access_wait <= access_wait + 4'd1;
      end
      access_done   <= access_now;
      cnt_rsp_valid <= access_done | (cnt_req_valid & clearing);
      cnt_rsp_error <= cnt_req_valid & clearing;
    end
  end

  assign cnt_rsp_rdata = read_held;

  // THRESHOLD CROSSING
  logic        check_valid;
  logic        check_below;
  logic [31:0] check_value;
  logic [2:0]  check_rank;
  logic [4:0]  check_device;

  always_ff @(posedge clk) begin
    check_below  <= read_held < cfg_threshold;
    check_value  <= write_value;
    check_rank   <= write_rank;
    check_device <= write_device;
    crossing_rank   <= check_rank;
    crossing_device <= check_device;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid    <= 1'b0;
      crossing_valid <= 1'b0;
    end else begin
      check_valid    <= write_valid;
      crossing_valid <= check_valid & check_below & (cfg_threshold <= check_value);
    end
  end

endmodule
