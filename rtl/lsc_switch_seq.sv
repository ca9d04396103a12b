// Mode switch sequencer with the background copy and the failed-device map.
module lsc_switch_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic [17:0] cfg_copy_rows,
  input  logic [7:0]  cfg_copy_columns,
  input  logic [15:0] cfg_copy_interval,

  // SWITCH REQUESTS
  input  logic        sw_request_valid,
  input  logic [2:0]  sw_request_rank,
  input  logic [4:0]  sw_request_device,
  input  logic        crossing_valid,
  input  logic [2:0]  crossing_rank,
  input  logic [4:0]  crossing_device,

  // MAP WINDOW
  input  logic        map_req_valid,
  input  logic        map_req_write,
  input  logic [7:0]  map_req_address,
  input  logic [31:0] map_req_wdata,
  output logic        map_rsp_valid,
  output logic        map_rsp_error,
  output logic [31:0] map_rsp_rdata,
  output logic        map_clear_busy,

  // MAP LOOK-UP
  input  logic        lookup_request,
  input  logic [7:0]  lookup_address,
  output logic        lookup_grant,
  output logic [24:0] map_read_data,
  output logic        map_write_valid,
  output logic [7:0]  map_write_address,

  // PICKS
  input  logic        pick_valid,
  input  logic [2:0]  pick_rank,
  input  logic        pick_merged,
  input  logic        pick_write,
  input  logic        pick_copy,

  // FINISHED LINES
  input  logic        line0_valid,
  input  logic [2:0]  line0_rank,
  input  logic        line1_valid,
  input  logic [2:0]  line1_rank,
  input  logic        line2_valid,
  input  logic [2:0]  line2_rank,
  input  logic        write_done0_valid,
  input  logic [2:0]  write_done0_rank,
  input  logic        write_done1_valid,
  input  logic [2:0]  write_done1_rank,
  input  logic        copy_line_valid,
  input  logic        copy_line_slot,
  input  logic        copy_line_error,
  input  logic        copy_read_valid,
  input  logic [5:0]  copy_read_slot,

  // STOP AND COPY STATE
  output logic [7:0]  stop_ranks,
  output logic        copy_active,
  output logic        copy_start,
  output logic [2:0]  copy_rank,
  output logic [4:0]  copy_bank,
  output logic [16:0] copy_row,
  output logic [6:0]  copy_column,
  output logic        copy_next_valid,
  output logic [4:0]  copy_next_bank,
  output logic [16:0] copy_next_row,
  output logic [6:0]  copy_next_column,
  output logic [4:0]  copy_device,
  output logic        copy_insert_valid,
  output logic        copy_insert_half,
  output logic        copy_insert_write,

  // STATUS AND EVENTS
  output logic [31:0] switch_status,
  output logic [31:0] copy_position,
  output logic [31:0] poison_address,
  output logic [63:0] second_device,
  output logic        event_crossing,
  output logic        event_copy_done,
  output logic        event_second_device,
  output logic        event_poison
);

  localparam logic [1:0] MODE_INDEPENDENT = 2'd0;
  localparam logic [1:0] MODE_COPYING     = 2'd1;
  localparam logic [1:0] MODE_PAIRED      = 2'd2;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_STOP,
    SEQ_DRAIN,
    SEQ_UPDATE,
    SEQ_COPY
  } seq_state_t;

  typedef enum logic [2:0] {
    COPY_WAIT_READS,
    COPY_READ_SECOND,
    COPY_WAIT_LINES,
    COPY_WRITE_SECOND,
    COPY_WAIT_FLIP
  } copy_step_t;

  seq_state_t  seq_state;
  copy_step_t  copy_step;
  logic [2:0]  active_rank;
  logic [4:0]  active_device;
  logic        switching;

  assign switching = (seq_state == SEQ_STOP) | (seq_state == SEQ_DRAIN) | (seq_state == SEQ_UPDATE);

  // RAM CLEAR
  logic       clear_busy;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign map_clear_busy = clear_busy;

  // REGISTER WINDOW REQUEST
  logic        window_pending;
  logic        window_write;
  logic [7:0]  window_address;
  logic [31:0] window_wdata;
  logic [3:0]  window_wait;
  logic        window_forced;
  logic        window_clock;
  logic        window_load;

  assign window_load   = map_req_valid & ~clear_busy;
  assign window_forced = window_wait[3];

  lsc_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_load),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_write   <= map_req_write;
    window_address <= map_req_address;
    window_wdata   <= map_req_wdata;
  end

  // SECOND DEVICE AND CROSSING HOLD REGISTERS
  logic       hold_crossing_valid;
  logic [2:0] hold_crossing_rank;
  logic [4:0] hold_crossing_device;
  logic       hold_switch_valid;
  logic [2:0] hold_switch_rank;
  logic [4:0] hold_switch_device;
  logic       handler_request;
  logic [2:0] handler_rank;
  logic [4:0] handler_device;

  assign handler_request = hold_crossing_valid | hold_switch_valid;
  assign handler_rank    = hold_crossing_valid ? hold_crossing_rank : hold_switch_rank;
  assign handler_device  = hold_crossing_valid ? hold_crossing_device : hold_switch_device;

  // MAP PORT ARBITRATION
  // The copy's map write goes in the cycle right after its flip. A header in
  // the look-up register that read the old word then sees the write and reads
  // again, so no header enters with a row pointer or mode from before the flip.
  logic        flip_write_valid;
  logic [7:0]  flip_write_address;
  logic [31:0] flip_write_data;
  logic        flip_write_last;
  logic [4:0]  update_bank;
  logic        grant_flip;
  logic        grant_handler;
  logic        grant_window;
  logic        grant_update;
  logic        port_taken;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  always_comb begin
    grant_flip    = 1'b0;
    grant_handler = 1'b0;
    grant_window  = 1'b0;
    grant_update  = 1'b0;
    lookup_grant  = 1'b0;
    port_taken    = clear_busy;
    if (!port_taken && flip_write_valid) begin
      grant_flip = 1'b1;
      port_taken = 1'b1;
    end
    if (!port_taken && handler_request) begin
      grant_handler = 1'b1;
      port_taken    = 1'b1;
    end
    if (!port_taken && window_pending && window_forced) begin
      grant_window = 1'b1;
      port_taken   = 1'b1;
    end
    if (!port_taken && seq_state == SEQ_UPDATE) begin
      grant_update = 1'b1;
      port_taken   = 1'b1;
    end
    if (!port_taken && lookup_request) begin
      lookup_grant = 1'b1;
      port_taken   = 1'b1;
    end
    if (!port_taken && window_pending) begin
      grant_window = 1'b1;
      port_taken   = 1'b1;
    end
  end

  always_comb begin
    ram_enable     = clear_busy | grant_flip | grant_handler | grant_window | grant_update | lookup_grant;
    ram_write      = 1'b0;
    ram_address    = lookup_address;
    ram_write_data = '0;
    if (clear_busy) begin
      ram_write   = 1'b1;
      ram_address = clear_address;
    end else if (grant_flip) begin
      ram_write      = 1'b1;
      ram_address    = flip_write_address;
      ram_write_data = flip_write_data;
    end else if (grant_handler) begin
      ram_address = {handler_rank, 5'd0};
    end else if (grant_update) begin
      ram_write      = 1'b1;
      ram_address    = {active_rank, update_bank};
      ram_write_data = {7'd0, 18'd0, active_device, MODE_COPYING};
    end else if (grant_window) begin
      ram_write      = window_write;
      ram_address    = window_address;
      ram_write_data = window_wdata;
    end
  end

  lsc_ram_sp256x32 u_map_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  assign map_read_data     = ram_read_data[24:0];
  assign map_write_valid   = ram_enable & ram_write;
  assign map_write_address = ram_address;

  // REGISTER WINDOW RESPONSE
  logic window_read_done;
  logic rsp_clock;
  logic rsp_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_pending   <= 1'b0;
      window_wait      <= 4'd0;
      window_read_done <= 1'b0;
      map_rsp_valid    <= 1'b0;
      map_rsp_error    <= 1'b0;
    end else begin
      window_read_done <= grant_window & ~window_write;
      map_rsp_valid    <= (map_req_valid & clear_busy) | (grant_window & window_write) | window_read_done;
      map_rsp_error    <= map_req_valid & clear_busy;
      if (window_load) begin
        window_pending <= 1'b1;
        window_wait    <= 4'd0;
      end else if (grant_window) begin
        window_pending <= 1'b0;
      end else if (window_pending && !window_forced) begin
        window_wait <= window_wait + 4'd1;
      end
    end
  end

  assign rsp_load = window_read_done | (map_req_valid & clear_busy) | (grant_window & window_write);

  lsc_clock_gate u_rsp_gate (
    .clk     (clk),
    .enable  (rsp_load),
    .scan_en (scan_en),
    .gclk    (rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    map_rsp_rdata <= window_read_done ? ram_read_data : 32'd0;
  end

  // SWITCH REQUEST HANDLER
  logic       decide_valid;
  logic [2:0] decide_rank;
  logic [4:0] decide_device;
  logic [1:0] decide_mode;
  logic [4:0] decide_mapped;
  logic [7:0] pending;
  logic [4:0] pending_device [8];
  logic       rank_pending;
  logic       rank_switching;
  logic       rank_converted;
  logic       record_pending;
  logic       record_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_crossing_valid <= 1'b0;
      hold_switch_valid   <= 1'b0;
      decide_valid        <= 1'b0;
    end else begin
      decide_valid <= grant_handler;
      if (crossing_valid) begin
        hold_crossing_valid <= 1'b1;
      end else if (grant_handler && hold_crossing_valid) begin
        hold_crossing_valid <= 1'b0;
      end
      if (sw_request_valid) begin
        hold_switch_valid <= 1'b1;
      end else if (grant_handler && !hold_crossing_valid) begin
        hold_switch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_valid) begin
      hold_crossing_rank   <= crossing_rank;
      hold_crossing_device <= crossing_device;
    end
    if (sw_request_valid) begin
      hold_switch_rank   <= sw_request_rank;
      hold_switch_device <= sw_request_device;
    end
    if (grant_handler) begin
      decide_rank   <= handler_rank;
      decide_device <= handler_device;
    end
  end

  // Bank 0 of a rank tells whether it is converted and which device it maps,
  // unless the rank is still waiting for its switch or being switched.
  assign rank_pending   = pending[decide_rank];
  assign rank_switching = switching & (active_rank == decide_rank);
  assign decide_mode    = ram_read_data[1:0];
  assign rank_converted = rank_pending | rank_switching | (decide_mode != MODE_INDEPENDENT);
  assign record_pending = decide_valid & ~rank_converted;
  assign record_second  = decide_valid & rank_converted & (decide_device != decide_mapped);

  always_comb begin
    if (rank_pending) begin
      decide_mapped = pending_device[decide_rank];
    end else if (rank_switching) begin
      decide_mapped = active_device;
    end else begin
      decide_mapped = ram_read_data[6:2];
    end
  end

  // SECOND FAILED DEVICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_device <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (record_second && decide_rank == 3'(r)) begin
          second_device[8*r +: 8] <= {1'b1, 2'b00, decide_device};
        end
      end
    end
  end

  // OUTSTANDING LINES PER RANK
  // Picks and finished lines are counted one cycle after they happen.
  logic       picked_valid;
  logic [2:0] picked_rank;
  logic       picked_two;
  logic [4:0] done_valid;
  logic [2:0] done_rank [5];
  logic [6:0] outstanding [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      done_valid   <= 5'd0;
    end else begin
      picked_valid <= pick_valid;
      done_valid   <= {write_done1_valid, write_done0_valid, line2_valid, line1_valid, line0_valid};
    end
  end

  always_ff @(posedge clk) begin
    picked_rank  <= pick_rank;
    picked_two   <= pick_merged;
    done_rank[0] <= line0_rank;
    done_rank[1] <= line1_rank;
    done_rank[2] <= line2_rank;
    done_rank[3] <= write_done0_rank;
    done_rank[4] <= write_done1_rank;
  end

  for (genvar r = 0; r < 8; r++) begin : g_outstanding
    logic [6:0] increment;
    logic [6:0] decrement;

    assign increment = (picked_valid && picked_rank == 3'(r)) ? (picked_two ? 7'd2 : 7'd1) : 7'd0;
    assign decrement = 7'(done_valid[0] && done_rank[0] == 3'(r))
                     + 7'(done_valid[1] && done_rank[1] == 3'(r))
                     + 7'(done_valid[2] && done_rank[2] == 3'(r))
                     + 7'(done_valid[3] && done_rank[3] == 3'(r))
                     + 7'(done_valid[4] && done_rank[4] == 3'(r));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[r] <= 7'd0;
      end else begin
        outstanding[r] <= outstanding[r] + increment - decrement;
      end
    end
  end

  // COPY POSITION ARITHMETIC
  logic [4:0]  successor_bank;
  logic [16:0] successor_row;
  logic [6:0]  successor_column;
  logic        successor_valid;
  logic [4:0]  from_bank;
  logic [16:0] from_row;
  logic [6:0]  from_column;
  logic        position_last_column;
  logic        position_last_row;

  // The last row and column numbers are registered, because the copy size is
  // held constant while a copy runs.
  logic [16:0] last_row;
  logic [6:0]  last_column;

  always_ff @(posedge clk) begin
    last_row    <= 17'(cfg_copy_rows - 18'd1);
    last_column <= 7'(cfg_copy_columns - 8'd1);
  end

  // The successor is taken of the next column pair at a flip and of the
  // first column pair at the start.
  assign from_bank   = (seq_state == SEQ_COPY) ? copy_next_bank : 5'd0;
  assign from_row    = (seq_state == SEQ_COPY) ? copy_next_row : 17'd0;
  assign from_column = (seq_state == SEQ_COPY) ? copy_next_column : 7'd0;

  always_comb begin
    successor_valid  = 1'b1;
    successor_bank   = from_bank;
    successor_row    = from_row;
    successor_column = from_column + 7'd1;
    if (from_column == last_column) begin
      successor_column = 7'd0;
      successor_row    = from_row + 17'd1;
      if (from_row == last_row) begin
        successor_row  = 17'd0;
        successor_bank = from_bank + 5'd1;
        if (from_bank == 5'd31) begin
          successor_valid = 1'b0;
        end
      end
    end
  end

  assign position_last_column = (copy_column == last_column);
  assign position_last_row    = (copy_row == last_row);

  // SEQUENCER
  logic        flip;
  logic        start_copy;
  logic        service_start;
  logic [2:0]  service_rank;
  logic [1:0]  stop_wait;
  logic [15:0] since_insert;
  logic [16:0] since_next;
  logic        interval_met;
  logic [1:0]  lines_in;
  logic [1:0]  slots_read;
  logic        position_load;
  logic        position_clock;

  assign flip = pick_valid & pick_copy & pick_write & (seq_state == SEQ_COPY) & (copy_step == COPY_WAIT_FLIP);

  always_comb begin
    service_rank = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (pending[r]) begin
        service_rank = 3'(r);
      end
    end
  end

  assign service_start = (seq_state == SEQ_IDLE) & (|pending);
  assign start_copy    = grant_update & (update_bank == 5'd31);

  // An insertion in this cycle restarts the interval count in the next one.
  assign since_next   = copy_insert_valid ? 17'd1 : ({1'b0, since_insert} + 17'd1);
  assign interval_met = since_next >= {1'b0, cfg_copy_interval};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state         <= SEQ_IDLE;
      copy_step         <= COPY_WAIT_READS;
      stop_ranks        <= 8'd0;
      stop_wait         <= 2'd0;
      update_bank       <= 5'd0;
      copy_active       <= 1'b0;
      copy_start        <= 1'b0;
      copy_insert_valid <= 1'b0;
      copy_insert_half  <= 1'b0;
      copy_insert_write <= 1'b0;
      since_insert      <= 16'hFFFF;
      lines_in          <= 2'b00;
      slots_read        <= 2'b11;
      flip_write_valid  <= 1'b0;
      flip_write_last   <= 1'b0;
    end else begin
      copy_start        <= start_copy;
      copy_insert_valid <= 1'b0;
      flip_write_valid  <= 1'b0;
      flip_write_last   <= 1'b0;

      if (since_next[16]) begin
        since_insert <= 16'hFFFF;
      end else begin
        since_insert <= since_next[15:0];
      end

      if (copy_line_valid) begin
        lines_in[copy_line_slot] <= 1'b1;
      end
      if (copy_read_valid && copy_read_slot[5:1] == 5'b11111) begin
        slots_read[copy_read_slot[0]] <= 1'b1;
      end

      case (seq_state)
        SEQ_IDLE: begin
          if (service_start) begin
            seq_state               <= SEQ_STOP;
            stop_ranks[service_rank] <= 1'b1;
            stop_wait               <= 2'd0;
          end
        end

        // The queue registers the stop, and a pick reaches the counters one
        // cycle after it is made, so the count is trusted from the third cycle.
        SEQ_STOP: begin
          stop_wait <= stop_wait + 2'd1;
          if (stop_wait == 2'd2) begin
            seq_state <= SEQ_DRAIN;
          end
        end

        SEQ_DRAIN: begin
          if (outstanding[active_rank] == 7'd0) begin
            seq_state   <= SEQ_UPDATE;
            update_bank <= 5'd0;
          end
        end

        SEQ_UPDATE: begin
          if (grant_update) begin
            update_bank <= update_bank + 5'd1;
          end
          // slots_read carries over, since the previous copy's last write
          // may not yet have read its data from slots 62 and 63.
          if (start_copy) begin
            seq_state    <= SEQ_COPY;
            copy_step    <= COPY_WAIT_READS;
            copy_active  <= 1'b1;
            stop_ranks   <= 8'd0;
            since_insert <= 16'hFFFF;
          end
        end

        SEQ_COPY: begin
          case (copy_step)
            COPY_WAIT_READS: begin
              if (slots_read == 2'b11 && interval_met) begin
                copy_insert_valid <= 1'b1;
                copy_insert_half  <= 1'b0;
                copy_insert_write <= 1'b0;
                copy_step         <= COPY_READ_SECOND;
              end
            end

            COPY_READ_SECOND: begin
              copy_insert_valid <= 1'b1;
              copy_insert_half  <= 1'b1;
              copy_insert_write <= 1'b0;
              copy_step         <= COPY_WAIT_LINES;
              lines_in          <= 2'b00;
            end

            COPY_WAIT_LINES: begin
              if (lines_in == 2'b11 && interval_met) begin
                copy_insert_valid <= 1'b1;
                copy_insert_half  <= 1'b0;
                copy_insert_write <= 1'b1;
                copy_step         <= COPY_WRITE_SECOND;
              end
            end

            COPY_WRITE_SECOND: begin
              copy_insert_valid <= 1'b1;
              copy_insert_half  <= 1'b1;
              copy_insert_write <= 1'b1;
              copy_step         <= COPY_WAIT_FLIP;
              slots_read        <= 2'b00;
            end

            default: begin
              if (flip) begin
                copy_step <= COPY_WAIT_READS;
                if (position_last_column) begin
                  flip_write_valid <= 1'b1;
                end
                if (!copy_next_valid) begin
                  flip_write_last <= 1'b1;
                  copy_active     <= 1'b0;
                  seq_state       <= SEQ_IDLE;
                end
              end
            end
          endcase
        end

        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // ACTIVE RANK AND DEVICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_rank   <= 3'd0;
      active_device <= 5'd0;
    end else if (service_start) begin
      active_rank   <= service_rank;
      active_device <= pending_device[service_rank];
    end
  end

  assign copy_device = active_device;

  // PENDING RANKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (record_pending && decide_rank == 3'(r)) begin
          pending[r] <= 1'b1;
        end else if (service_start && service_rank == 3'(r)) begin
          pending[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_pending) begin
      pending_device[decide_rank] <= decide_device;
    end
  end

  // COPY POSITION
  // The position is a register that software reads, so it is reset too.
  assign position_load = start_copy | flip | ~rst_n;

  lsc_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (position_load),
    .scan_en (scan_en),
    .gclk    (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (!rst_n) begin
      copy_rank   <= 3'd0;
      copy_bank   <= 5'd0;
      copy_row    <= 17'd0;
      copy_column <= 7'd0;
    end else if (start_copy) begin
      copy_rank   <= active_rank;
      copy_bank   <= 5'd0;
      copy_row    <= 17'd0;
      copy_column <= 7'd0;
    end else if (copy_next_valid) begin
      copy_bank   <= copy_next_bank;
      copy_row    <= copy_next_row;
      copy_column <= copy_next_column;
    end
    copy_next_valid  <= successor_valid;
    copy_next_bank   <= successor_bank;
    copy_next_row    <= successor_row;
    copy_next_column <= successor_column;
  end

  // A row's last flip writes the next row as the pointer, and the last flip
  // of a bank makes it paired with the pointer past the copied rows.
  always_ff @(posedge position_clock) begin
    flip_write_address <= {copy_rank, copy_bank};
    if (position_last_row) begin
      flip_write_data <= {7'd0, cfg_copy_rows, active_device, MODE_PAIRED};
    end else begin
      flip_write_data <= {7'd0, {1'b0, copy_next_row}, active_device, MODE_COPYING};
    end
  end

  assign copy_position = {copy_column, copy_row, copy_bank, copy_rank};

  // POISONED COPY LINES
  logic poison_clock;
  logic poison_load;

  assign poison_load = copy_line_valid & copy_line_error;

  lsc_clock_gate u_poison_gate (
    .clk     (clk),
    .enable  (poison_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (poison_clock)
  );

  always_ff @(posedge poison_clock) begin
    if (!rst_n) begin
      poison_address <= 32'd0;
    end else begin
      poison_address <= copy_position;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_crossing      <= 1'b0;
      event_second_device <= 1'b0;
      event_poison        <= 1'b0;
      event_copy_done     <= 1'b0;
    end else begin
      event_crossing      <= record_pending;
      event_second_device <= record_second;
      event_poison        <= poison_load;
      event_copy_done     <= grant_flip & flip_write_last;
    end
  end

  // STATUS
  assign switch_status = {16'd0, pending, 2'b00, (switching | copy_active) ? active_rank : 3'd0, copy_active, switching, 1'b0};

endmodule
