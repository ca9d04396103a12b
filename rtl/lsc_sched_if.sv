// Scheduler link with the command registers, slot table and read return.
module lsc_sched_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PICK
  input  logic         pick_valid,
  input  logic [1:0]   pick_subchannels,
  input  logic         pick_write,
  input  logic [2:0]   pick_rank,
  input  logic [4:0]   pick_bank,
  input  logic [16:0]  pick_row,
  input  logic [6:0]   pick_col,
  input  logic         pick_half,
  input  logic         pick_bc8,
  input  logic         pick_paired,
  input  logic         pick_merged,
  input  logic [5:0]   pick_id,
  input  logic [5:0]   pick_buddy_id,
  input  logic [4:0]   pick_device,
  input  logic         pick_copy,
  output logic [1:0]   credit_return,

  // SCHEDULER LINK, SUBCHANNEL 0
  output logic         sch0_cmd_valid,
  output logic         sch0_cmd_write,
  output logic [2:0]   sch0_cmd_rank,
  output logic [4:0]   sch0_cmd_bank,
  output logic [16:0]  sch0_cmd_row,
  output logic [6:0]   sch0_cmd_col,
  output logic         sch0_cmd_bc8,
  output logic         sch0_cmd_half,
  output logic         sch0_cmd_paired,
  output logic [5:0]   sch0_cmd_id,
  input  logic         sch0_credit,
  input  logic         sch0_rd_issue,
  input  logic [5:0]   sch0_rd_id,
  input  logic         sch0_wr_issue,
  input  logic [5:0]   sch0_wr_id,

  // SCHEDULER LINK, SUBCHANNEL 1
  output logic         sch1_cmd_valid,
  output logic         sch1_cmd_write,
  output logic [2:0]   sch1_cmd_rank,
  output logic [4:0]   sch1_cmd_bank,
  output logic [16:0]  sch1_cmd_row,
  output logic [6:0]   sch1_cmd_col,
  output logic         sch1_cmd_bc8,
  output logic         sch1_cmd_half,
  output logic         sch1_cmd_paired,
  output logic [5:0]   sch1_cmd_id,
  input  logic         sch1_credit,
  input  logic         sch1_rd_issue,
  input  logic [5:0]   sch1_rd_id,
  input  logic         sch1_wr_issue,
  input  logic [5:0]   sch1_wr_id,

  // DFI READ DATA
  input  logic [319:0] dfi0_rddata,
  input  logic         dfi0_rddata_valid,
  input  logic [319:0] dfi1_rddata,
  input  logic         dfi1_rddata_valid,

  // READ RETURN
  output logic         rd0_valid,
  output logic         rd0_second,
  output logic [5:0]   rd0_slot,
  output logic [2:0]   rd0_rank,
  output logic [319:0] rd0_data,
  output logic         rd1_valid,
  output logic         rd1_second,
  output logic [5:0]   rd1_slot,
  output logic [2:0]   rd1_rank,
  output logic [319:0] rd1_data,
  output logic         rdp_valid,
  output logic [5:0]   rdp_slot,
  output logic [2:0]   rdp_rank,
  output logic [4:0]   rdp_device,
  output logic [639:0] rdp_data,

  // WRITE NOTICES
  output logic         wn0_valid,
  output logic [5:0]   wn0_id,
  output logic         wn0_paired,
  output logic         wn0_merged,
  output logic [5:0]   wn0_buddy_id,
  output logic [4:0]   wn0_device,
  output logic [2:0]   wn0_rank,
  output logic         wn0_copy,
  output logic         wn1_valid,
  output logic [5:0]   wn1_id,
  output logic [2:0]   wn1_rank,
  output logic         wn1_copy
);

  localparam int SLOTS = 64;

  typedef struct packed {
    logic       write;
    logic       paired;
    logic       merged;
    logic       half;
    logic       copy;
    logic [5:0] buddy_id;
    logic [4:0] device;
    logic [2:0] rank;
  } slot_entry_t;

  // COMMAND REGISTERS
  // One payload register feeds both links. A link's fields are meaningful
  // only while its valid is high.
  logic        command_clk;
  logic        command_new;
  logic        command_write;
  logic [2:0]  command_rank;
  logic [4:0]  command_bank;
  logic [16:0] command_row;
  logic [6:0]  command_col;
  logic        command_bc8;
  logic        command_half;
  logic        command_paired;
  logic        command_merged;
  logic [5:0]  command_id;
  logic [5:0]  command_buddy_id;
  logic [4:0]  command_device;
  logic        command_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch0_cmd_valid <= 1'b0;
      sch1_cmd_valid <= 1'b0;
      credit_return  <= 2'b00;
    end
    else begin
      sch0_cmd_valid <= pick_valid & pick_subchannels[0];
      sch1_cmd_valid <= pick_valid & pick_subchannels[1];
      credit_return  <= {sch1_credit, sch0_credit};
    end
  end

  lsc_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (pick_valid),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write    <= pick_write;
    command_rank     <= pick_rank;
    command_bank     <= pick_bank;
    command_row      <= pick_row;
    command_col      <= pick_col;
    command_bc8      <= pick_bc8;
    command_half     <= pick_half;
    command_paired   <= pick_paired;
    command_merged   <= pick_merged;
    command_id       <= pick_id;
    command_buddy_id <= pick_buddy_id;
    command_device   <= pick_device;
    command_copy     <= pick_copy;
  end

  assign command_new = sch0_cmd_valid | sch1_cmd_valid;

  assign sch0_cmd_write  = command_write;
  assign sch0_cmd_rank   = command_rank;
  assign sch0_cmd_bank   = command_bank;
  assign sch0_cmd_row    = command_row;
  assign sch0_cmd_col    = command_col;
  assign sch0_cmd_bc8    = command_bc8;
  assign sch0_cmd_half   = command_half;
  assign sch0_cmd_paired = command_paired;
  assign sch0_cmd_id     = command_id;

  assign sch1_cmd_write  = command_write;
  assign sch1_cmd_rank   = command_rank;
  assign sch1_cmd_bank   = command_bank;
  assign sch1_cmd_row    = command_row;
  assign sch1_cmd_col    = command_col;
  assign sch1_cmd_bc8    = command_bc8;
  assign sch1_cmd_half   = command_half;
  assign sch1_cmd_paired = command_paired;
  assign sch1_cmd_id     = command_id;

  // SLOT TABLE
  // An entry is written in the cycle its command is at the port, so it is
  // in place before any issue notice for it can be looked up.
  slot_entry_t      command_entry;
  slot_entry_t      slot_table [SLOTS];
  logic [SLOTS-1:0] table_load;
  logic [SLOTS-1:0] slot_issued;
  logic [SLOTS-1:0] slot_pending [2];

  assign command_entry.write    = command_write;
  assign command_entry.paired   = command_paired;
  assign command_entry.merged   = command_merged;
  assign command_entry.half     = command_half;
  assign command_entry.copy     = command_copy;
  assign command_entry.buddy_id = command_buddy_id;
  assign command_entry.device   = command_device;
  assign command_entry.rank     = command_rank;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        entry_clk;
    slot_entry_t entry;

    assign table_load[s] = command_new & (command_id == 6'(s));

    lsc_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (table_load[s]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= command_entry;
    end

    assign slot_table[s] = entry;
  end

  // ISSUE NOTICE REGISTERS
  logic [1:0] read_notice;
  logic [5:0] read_notice_id [2];
  logic [1:0] write_notice;
  logic [5:0] write_notice_id [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_notice  <= 2'b00;
      write_notice <= 2'b00;
    end
    else begin
      read_notice  <= {sch1_rd_issue, sch0_rd_issue};
      write_notice <= {sch1_wr_issue, sch0_wr_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_notice_id[0]  <= sch0_rd_id;
    read_notice_id[1]  <= sch1_rd_id;
    write_notice_id[0] <= sch0_wr_id;
    write_notice_id[1] <= sch1_wr_id;
  end

  // WRITE NOTICES
  // A paired write is announced on wn0 only. Its entry is freed with the
  // notice, because the write path takes everything it needs from wn0.
  slot_entry_t write_entry [2];

  assign write_entry[0] = slot_table[write_notice_id[0]];
  assign write_entry[1] = slot_table[write_notice_id[1]];

  assign wn0_valid    = write_notice[0] & slot_issued[write_notice_id[0]] & write_entry[0].write & (write_entry[0].paired | ~write_entry[0].half);
  assign wn0_id       = write_notice_id[0];
  assign wn0_paired   = write_entry[0].paired;
  assign wn0_merged   = write_entry[0].merged;
  assign wn0_buddy_id = write_entry[0].buddy_id;
  assign wn0_device   = write_entry[0].device;
  assign wn0_rank     = write_entry[0].rank;
  assign wn0_copy     = write_entry[0].copy;

  assign wn1_valid = write_notice[1] & slot_issued[write_notice_id[1]] & write_entry[1].write & ~write_entry[1].paired & write_entry[1].half;
  assign wn1_id    = write_notice_id[1];
  assign wn1_rank  = write_entry[1].rank;
  assign wn1_copy  = write_entry[1].copy;

  // READ NOTICES
  // Only the first notice of an issued read on a subchannel that it uses
  // is taken.
  slot_entry_t read_entry [2];
  logic [1:0]  read_accept;

  for (genvar n = 0; n < 2; n++) begin : g_notice
    assign read_entry[n]  = slot_table[read_notice_id[n]];
    assign read_accept[n] = read_notice[n] & slot_issued[read_notice_id[n]] & ~read_entry[n].write & (read_entry[n].paired | (read_entry[n].half == 1'(n))) & ~slot_pending[n][read_notice_id[n]];
  end

  // READ RETURN
  // The head command of each subchannel sits in registers, so a DFI cycle
  // leaves the input register together with its slot. Data comes at least
  // 4 cycles after its notice, which leaves time to pass the FIFO.
  logic [319:0] dfi_data [2];
  logic [1:0]   dfi_valid;
  logic [319:0] data [2];
  logic [1:0]   data_valid;
  logic [1:0]   head_valid;
  logic [5:0]   head_id [2];
  logic [5:0]   head_slot [2];
  logic [1:0]   head_paired;
  logic [2:0]   head_rank [2];
  logic [4:0]   head_device;
  logic [1:0]   phase;
  logic [1:0]   pop;

  assign dfi_data[0]  = dfi0_rddata;
  assign dfi_data[1]  = dfi1_rddata;
  assign dfi_valid[0] = dfi0_rddata_valid;
  assign dfi_valid[1] = dfi1_rddata_valid;

  for (genvar n = 0; n < 2; n++) begin : g_return
    logic         data_clk;
    logic         head_clk;
    logic         data_valid_q;
    logic [319:0] data_q;
    logic         phase_q;
    logic [5:0]   fifo [SLOTS];
    logic [5:0]   write_pointer;
    logic [5:0]   read_pointer;
    logic [6:0]   waiting;
    logic         consume;
    logic         last;
    logic         load;
    logic         advance;
    logic [5:0]   next_id;
    logic         next_paired;
    logic         next_merged;
    logic [2:0]   next_rank;
    logic [5:0]   next_buddy_id;
    logic         head_valid_q;
    logic [5:0]   head_id_q;
    logic [5:0]   head_slot_q;
    logic         head_paired_q;
    logic         head_merged_q;
    logic [2:0]   head_rank_q;
    logic [5:0]   head_buddy_id_q;

    // DFI input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid_q <= 1'b0;
      end
      else begin
        data_valid_q <= dfi_valid[n];
      end
    end

    lsc_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (dfi_valid[n]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= dfi_data[n];
    end

    // Data cycles of the head command
    assign consume = data_valid_q & head_valid_q;
    assign last    = consume & (phase_q | (head_paired_q & ~head_merged_q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_q <= 1'b0;
      end
      else if (consume) begin
        phase_q <= ~last;
      end
    end

    // Id FIFO behind the head, one entry a slot, so it never overflows
    assign load       = (~head_valid_q | last) & (waiting != 7'd0);
    assign next_id       = fifo[read_pointer];
    assign next_paired   = slot_table[next_id].paired;
    assign next_merged   = slot_table[next_id].merged;
    assign next_rank     = slot_table[next_id].rank;
    assign next_buddy_id = slot_table[next_id].buddy_id;

    always_ff @(posedge clk) begin
      if (read_accept[n]) begin
        fifo[write_pointer] <= read_notice_id[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        waiting       <= '0;
        head_valid_q  <= 1'b0;
      end
      else begin
        write_pointer <= write_pointer + 6'(read_accept[n]);
        read_pointer  <= read_pointer + 6'(load);
        waiting       <= waiting + 7'(read_accept[n]) - 7'(load);
        head_valid_q  <= load | (head_valid_q & ~last);
      end
    end

    // Head command
    lsc_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_id_q       <= next_id;
      head_paired_q   <= next_paired;
      head_merged_q   <= next_merged;
      head_rank_q     <= next_rank;
      head_buddy_id_q <= next_buddy_id;
    end

    // The slot of the coming data cycle: the buddy's once the first line of
    // a merged pair has passed.
    assign advance = consume & ~last & head_merged_q;

    always_ff @(posedge clk) begin
      if (load) begin
        head_slot_q <= next_id;
      end
      else if (advance) begin
        head_slot_q <= head_buddy_id_q;
      end
    end

    assign data_valid[n]  = data_valid_q;
    assign data[n]        = data_q;
    assign phase[n]       = phase_q;
    assign pop[n]         = last;
    assign head_valid[n]  = head_valid_q;
    assign head_id[n]     = head_id_q;
    assign head_slot[n]   = head_slot_q;
    assign head_paired[n] = head_paired_q;
    assign head_rank[n]   = head_rank_q;

    // Paired lines are steered from subchannel 0, whose head also keeps the
    // mapped device.
    if (n == 0) begin : g_device
      logic [4:0] head_device_q;

      always_ff @(posedge head_clk) begin
        head_device_q <= slot_table[next_id].device;
      end

      assign head_device = head_device_q;
    end
  end

  assign rd0_valid  = data_valid[0] & head_valid[0] & ~head_paired[0];
  assign rd0_second = phase[0];
  assign rd0_slot   = head_slot[0];
  assign rd0_rank   = head_rank[0];
  assign rd0_data   = data[0];

  assign rd1_valid  = data_valid[1] & head_valid[1] & ~head_paired[1];
  assign rd1_second = phase[1];
  assign rd1_slot   = head_slot[1];
  assign rd1_rank   = head_rank[1];
  assign rd1_data   = data[1];

  assign rdp_valid  = data_valid[0] & head_valid[0] & head_paired[0];
  assign rdp_slot   = head_slot[0];
  assign rdp_rank   = head_rank[0];
  assign rdp_device = head_device;
  assign rdp_data   = {data[1], data[0]};

  // SLOT STATE
  // A read entry is freed when the last subchannel that announced it has
  // taken its data, and a write entry with its notice. A new command for
  // the slot takes precedence.
  logic [SLOTS-1:0] issued_next;
  logic [SLOTS-1:0] pending_next [2];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] popped;
      logic       write_free;
      logic       read_free;

      popped[0]          = pop[0] & (head_id[0] == 6'(s));
      popped[1]          = pop[1] & (head_id[1] == 6'(s));
      pending_next[0][s] = (read_accept[0] & (read_notice_id[0] == 6'(s))) | (slot_pending[0][s] & ~popped[0]);
      pending_next[1][s] = (read_accept[1] & (read_notice_id[1] == 6'(s))) | (slot_pending[1][s] & ~popped[1]);
      write_free         = (wn0_valid & (wn0_id == 6'(s))) | (wn1_valid & (wn1_id == 6'(s)));
      read_free          = (popped[0] | popped[1]) & ~pending_next[0][s] & ~pending_next[1][s];
      issued_next[s]     = slot_issued[s] & ~write_free & ~read_free;
      if (table_load[s]) begin
        issued_next[s]     = 1'b1;
        pending_next[0][s] = 1'b0;
        pending_next[1][s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_issued     <= '0;
      slot_pending[0] <= '0;
      slot_pending[1] <= '0;
    end
    else begin
      slot_issued     <= issued_next;
      slot_pending[0] <= pending_next[0];
      slot_pending[1] <= pending_next[1];
    end
  end

endmodule
