// Completion buffer that returns lines and write completions in acceptance order.
module lsc_cpl_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ALLOCATION
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  input  logic         alloc_write,
  output logic [5:0]   alloc_slot,
  output logic [6:0]   request_slots_used,

  // DECODED LINES
  input  logic         line0_valid,
  input  logic [5:0]   line0_slot,
  input  logic         line0_error,
  input  logic [511:0] line0_data,
  input  logic         line1_valid,
  input  logic [5:0]   line1_slot,
  input  logic         line1_error,
  input  logic [511:0] line1_data,
  input  logic         line2_valid,
  input  logic [5:0]   line2_slot,
  input  logic         line2_error,
  input  logic [511:0] line2_data,

  // WRITE COMPLETIONS
  input  logic         write_done0_valid,
  input  logic [5:0]   write_done0_slot,
  input  logic         write_done1_valid,
  input  logic [5:0]   write_done1_slot,

  // WRITE PATH
  output logic [511:0] slot_tags,
  input  logic         copy_read_valid,
  input  logic [5:0]   copy_read_slot,
  output logic [511:0] copy_read_data,
  output logic         copy_read_error,

  // COPY LINES
  output logic         copy_line_valid,
  output logic         copy_line_slot,
  output logic         copy_line_error,

  // COMPLETION PORT
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_tag,
  output logic         cpl_write,
  output logic         cpl_error,
  output logic [511:0] cpl_data
);

  localparam int SLOTS         = 64;
  localparam int REQUEST_SLOTS = 62;
  localparam int LANES         = 8;
  localparam int LAST_SLOT     = REQUEST_SLOTS - 1;

  logic [2:0]   line_valid;
  logic [5:0]   line_slot [3];
  logic [2:0]   line_error;
  logic [511:0] line_data [3];

  assign line_valid = {line2_valid, line1_valid, line0_valid};
  assign line_slot[0] = line0_slot;
  assign line_slot[1] = line1_slot;
  assign line_slot[2] = line2_slot;
  assign line_error = {line2_error, line1_error, line0_error};
  assign line_data[0] = line0_data;
  assign line_data[1] = line1_data;
  assign line_data[2] = line2_data;

  // STAGING AHEAD OF THE MACRO WRITE PORT
  // Every decoded line is stored, bypassed or not. An arriving line is
  // written at once only while staging is empty, and the older staged line
  // goes first. Lines that finish within L cycles used at most L+2 DFI
  // cycles, so two staged lines always leave room for the next cycle.
  logic [1:0]   stage_valid;
  logic         stage_older;
  logic [5:0]   stage_slot [2];
  logic [1:0]   stage_error;
  logic [511:0] stage_data [2];
  logic         write_stage0;
  logic         write_stage1;
  logic [2:0]   write_line;
  logic [2:0]   keep;
  logic [2:0]   first_keep;
  logic [2:0]   second_keep;
  logic         free0;
  logic         free1;
  logic [2:0]   stage_select [2];
  logic [1:0]   stage_load;

  assign write_stage0 = stage_valid[0] & (~stage_valid[1] | ~stage_older);
  assign write_stage1 = stage_valid[1] & (~stage_valid[0] | stage_older);

  assign write_line[0] = ~(|stage_valid) & line_valid[0];
  assign write_line[1] = ~(|stage_valid) & ~line_valid[0] & line_valid[1];
  assign write_line[2] = ~(|stage_valid) & ~line_valid[0] & ~line_valid[1] & line_valid[2];

  assign keep = line_valid & ~write_line;

  assign first_keep[0]  = keep[0];
  assign first_keep[1]  = keep[1] & ~keep[0];
  assign first_keep[2]  = keep[2] & ~keep[1] & ~keep[0];
  assign second_keep[0] = 1'b0;
  assign second_keep[1] = keep[1] & keep[0];
  assign second_keep[2] = keep[2] & (keep[1] ^ keep[0]);

  assign free0 = ~stage_valid[0] | write_stage0;
  assign free1 = ~stage_valid[1] | write_stage1;

  assign stage_select[0] = free0 ? first_keep : 3'b000;
  assign stage_select[1] = free1 ? (free0 ? second_keep : first_keep) : 3'b000;
  assign stage_load[0]   = |stage_select[0];
  assign stage_load[1]   = |stage_select[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
      stage_older <= 1'b0;
    end
    else begin
      stage_valid[0] <= stage_load[0] | (stage_valid[0] & ~write_stage0);
      stage_valid[1] <= stage_load[1] | (stage_valid[1] & ~write_stage1);
      if (stage_load[1]) begin
        stage_older <= 1'b0;
      end
      else if (stage_load[0]) begin
        stage_older <= stage_valid[1] & ~write_stage1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_stage
    logic [5:0] slot_q;
    logic       error_q;

    always_ff @(posedge clk) begin
      if (stage_load[e]) begin
        slot_q  <= ({6{stage_select[e][0]}} & line_slot[0]) | ({6{stage_select[e][1]}} & line_slot[1]) | ({6{stage_select[e][2]}} & line_slot[2]);
        error_q <= |(stage_select[e] & line_error);
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic        lane_clk;
      logic [63:0] lane_q;

      lsc_clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (stage_load[e]),
        .scan_en (scan_en),
        .gclk    (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= ({64{stage_select[e][0]}} & line_data[0][64*l +: 64]) | ({64{stage_select[e][1]}} & line_data[1][64*l +: 64]) | ({64{stage_select[e][2]}} & line_data[2][64*l +: 64]);
      end

      assign stage_data[e][64*l +: 64] = lane_q;
    end

    assign stage_slot[e]  = slot_q;
    assign stage_error[e] = error_q;
  end

  // Macro write port
  logic         store_valid;
  logic [5:0]   store_slot;
  logic         store_error;
  logic [511:0] store_data;

  assign store_valid = write_stage0 | write_stage1 | (|write_line);
  assign store_slot  = ({6{write_stage0}} & stage_slot[0]) | ({6{write_stage1}} & stage_slot[1]) | ({6{write_line[0]}} & line_slot[0]) | ({6{write_line[1]}} & line_slot[1]) | ({6{write_line[2]}} & line_slot[2]);
  assign store_error = (write_stage0 & stage_error[0]) | (write_stage1 & stage_error[1]) | (|(write_line & line_error));
  assign store_data  = ({512{write_stage0}} & stage_data[0]) | ({512{write_stage1}} & stage_data[1]) | ({512{write_line[0]}} & line_data[0]) | ({512{write_line[1]}} & line_data[1]) | ({512{write_line[2]}} & line_data[2]);

  // LINE DATA MACROS
  logic         read_enable;
  logic [5:0]   read_address;
  logic [511:0] read_data;

  for (genvar l = 0; l < LANES; l++) begin : g_macro
    lsc_ram_2p64x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*l +: 64]),
      .write_enable  (store_valid),
      .write_address (store_slot),
      .write_data    (store_data[64*l +: 64])
    );
  end

  // COPY LINES
  logic [1:0] copy_error;
  logic       store_copy;

  assign store_copy = store_valid & (store_slot > 6'(LAST_SLOT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_line_valid <= 1'b0;
    end
    else begin
      copy_line_valid <= store_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (store_copy) begin
      copy_line_slot               <= store_slot[0];
      copy_line_error              <= store_error;
      copy_error[store_slot[0]]    <= store_error;
    end
  end

  always_ff @(posedge clk) begin
    copy_read_error <= copy_error[copy_read_slot[0]];
  end

  assign copy_read_data = read_data;

  // SLOT ORDER
  logic [5:0]               tail;
  logic [5:0]               head;
  logic [6:0]               used;
  logic                     completed;
  logic [SLOTS-1:0]         slot_live;
  logic [SLOTS-1:0]         slot_ready;
  logic [SLOTS-1:0]         slot_error;
  logic [SLOTS-1:0]         slot_write;
  logic [7:0]               slot_tag [SLOTS];
  logic                     issue;
  logic                     bypass_accept;

  assign alloc_slot         = tail;
  assign request_slots_used = used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      used <= '0;
    end
    else begin
      if (alloc_valid) begin
        tail <= (tail == 6'(LAST_SLOT)) ? 6'd0 : tail + 6'd1;
      end
      if (issue) begin
        head <= (head == 6'(LAST_SLOT)) ? 6'd0 : head + 6'd1;
      end
      used <= used + 7'(alloc_valid) - 7'(completed);
    end
  end

  // A request slot counts as used until its completion has been taken at the
  // port, one cycle late, so at most 62 requests are ever outstanding there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 1'b0;
    end
    else begin
      completed <= cpl_valid & cpl_ready;
    end
  end

  for (genvar s = 0; s < REQUEST_SLOTS; s++) begin : g_slot
    logic       slot_clk;
    logic       allocated;
    logic       finished;
    logic       stored;
    logic       live_q;
    logic       ready_q;
    logic       error_q;
    logic       write_q;
    logic [7:0] tag_q;

    assign allocated = alloc_valid & (tail == 6'(s));
    assign stored    = store_valid & (store_slot == 6'(s));
    assign finished  = stored | (write_done0_valid & (write_done0_slot == 6'(s))) | (write_done1_valid & (write_done1_slot == 6'(s)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_q  <= 1'b0;
        ready_q <= 1'b0;
      end
      else begin
        live_q  <= allocated | (live_q & ~(issue & (head == 6'(s))));
        ready_q <= ~allocated & (ready_q | finished);
      end
    end

    always_ff @(posedge clk) begin
      if (allocated) begin
        error_q <= 1'b0;
      end
      else if (stored) begin
        error_q <= store_error;
      end
    end

    lsc_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (allocated),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_q   <= alloc_tag;
      write_q <= alloc_write;
    end

    assign slot_live[s]         = live_q;
    assign slot_ready[s]        = ready_q;
    assign slot_error[s]        = error_q;
    assign slot_write[s]        = write_q;
    assign slot_tag[s]          = tag_q;
    assign slot_tags[8*s +: 8] = tag_q;
  end

  // Copy slots
  for (genvar s = REQUEST_SLOTS; s < SLOTS; s++) begin : g_copy_slot
    assign slot_live[s]         = 1'b0;
    assign slot_ready[s]        = 1'b0;
    assign slot_error[s]        = 1'b0;
    assign slot_write[s]        = 1'b0;
    assign slot_tag[s]          = 8'd0;
    assign slot_tags[8*s +: 8] = 8'd0;
  end

  // COMPLETION ISSUE
  logic       head_live;
  logic       head_ready;
  logic       head_write;
  logic [2:0] hit;
  logic       bypass_hit;
  logic       bypass_free;
  logic       issue_bypass;
  logic       issue_write;
  logic       issue_read;

  assign head_live  = slot_live[head];
  assign head_ready = slot_ready[head];
  assign head_write = slot_write[head];

  assign hit[0] = line_valid[0] & (line_slot[0] == head);
  assign hit[1] = line_valid[1] & (line_slot[1] == head);
  assign hit[2] = line_valid[2] & (line_slot[2] == head);

  assign bypass_hit   = (|hit) & head_live & ~head_write;
  assign issue_bypass = bypass_free & bypass_hit;
  assign issue_write  = bypass_free & ~bypass_hit & head_live & head_write & head_ready;
  assign issue_read   = bypass_free & ~bypass_hit & head_live & ~head_write & head_ready & ~copy_read_valid;
  assign issue        = issue_bypass | issue_write | issue_read;

  // BYPASS STAGE
  // A macro line waiting here relies on the macro holding its read data.
  // A copy read in that time overwrites it, so the slot is read again.
  logic         bypass_valid;
  logic         bypass_stale;
  logic         bypass_meta_clk;
  logic         bypass_from_line;
  logic         bypass_from_macro;
  logic [5:0]   bypass_slot;
  logic [7:0]   bypass_tag;
  logic         bypass_write;
  logic         bypass_error;
  logic [511:0] bypass_data;
  logic [511:0] bypass_output;
  logic         reread;
  logic         skid_valid;

  assign bypass_accept = bypass_valid & ~bypass_stale & ~skid_valid;
  assign bypass_free   = ~bypass_valid | bypass_accept;
  assign reread   = bypass_valid & bypass_stale & ~copy_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      bypass_stale <= 1'b0;
    end
    else begin
      bypass_valid <= issue | (bypass_valid & ~bypass_accept);
      if (issue | reread) begin
        bypass_stale <= 1'b0;
      end
      else if (bypass_valid & bypass_from_macro & ~bypass_accept & copy_read_valid) begin
        bypass_stale <= 1'b1;
      end
    end
  end

  lsc_clock_gate u_b_meta_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (bypass_meta_clk)
  );

  always_ff @(posedge bypass_meta_clk) begin
    bypass_from_line <= issue_bypass;
    bypass_from_macro  <= issue_read;
    bypass_slot        <= head;
    bypass_tag         <= slot_tag[head];
    bypass_write       <= head_write;
    bypass_error       <= issue_bypass ? (|(hit & line_error)) : (slot_error[head] & ~head_write);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_bypass
    logic        lane_clk;
    logic [63:0] lane_q;

    lsc_clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (issue_bypass),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= ({64{hit[0]}} & line_data[0][64*l +: 64]) | ({64{hit[1]}} & line_data[1][64*l +: 64]) | ({64{hit[2]}} & line_data[2][64*l +: 64]);
    end

    assign bypass_data[64*l +: 64] = lane_q;
  end

  assign bypass_output = ({512{bypass_from_line}} & bypass_data) | ({512{bypass_from_macro}} & read_data);

  // Macro read port, copy reads first
  assign read_enable  = copy_read_valid | reread | issue_read;
  assign read_address = copy_read_valid ? copy_read_slot : (reread ? bypass_slot : head);

  // OUTPUT REGISTER AND SKID
  // Only these registers see cpl_ready. The bypass stage moves on registered
  // state alone, and an item that meets a stalled output waits in the skid.
  logic         take;
  logic         out_load;
  logic         skid_load;
  logic         out_meta_clk;
  logic         skid_meta_clk;
  logic [7:0]   skid_tag;
  logic         skid_write;
  logic         skid_error;
  logic [511:0] skid_data;

  assign take      = ~cpl_valid | cpl_ready;
  assign out_load  = take & (skid_valid | bypass_accept);
  assign skid_load = ~take & bypass_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      cpl_valid  <= ~take | skid_valid | bypass_accept;
      skid_valid <= skid_valid ? ~take : skid_load;
    end
  end

  lsc_clock_gate u_out_meta_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_meta_clk)
  );

  always_ff @(posedge out_meta_clk) begin
    cpl_tag   <= skid_valid ? skid_tag : bypass_tag;
    cpl_write <= skid_valid ? skid_write : bypass_write;
    cpl_error <= skid_valid ? skid_error : bypass_error;
  end

  lsc_clock_gate u_skid_meta_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_meta_clk)
  );

  always_ff @(posedge skid_meta_clk) begin
    skid_tag   <= bypass_tag;
    skid_write <= bypass_write;
    skid_error <= bypass_error;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_output
    logic        out_clk;
    logic        skid_clk;
    logic [63:0] out_q;
    logic [63:0] skid_q;

    lsc_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_q <= skid_valid ? skid_data[64*l +: 64] : bypass_output[64*l +: 64];
    end

    lsc_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_q <= bypass_output[64*l +: 64];
    end

    assign cpl_data[64*l +: 64]  = out_q;
    assign skid_data[64*l +: 64] = skid_q;
  end

endmodule
