// Write path: data pull, line staging, encoders and DFI write registers.
module lsc_wr_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_wr_lead,
  input  logic         wn0_valid,
  input  logic [5:0]   wn0_id,
  input  logic         wn0_paired,
  input  logic         wn0_merged,
  input  logic [5:0]   wn0_buddy_id,
  input  logic [4:0]   wn0_device,
  input  logic [2:0]   wn0_rank,
  input  logic         wn0_copy,
  input  logic         wn1_valid,
  input  logic [5:0]   wn1_id,
  input  logic [2:0]   wn1_rank,
  input  logic         wn1_copy,
  input  logic [511:0] slot_tags,
  output logic         wd_req_valid,
  output logic [7:0]   wd_req_tag,
  input  logic         wd_rsp_valid,
  input  logic [511:0] wd_rsp_data,
  output logic         copy_read_valid,
  output logic [5:0]   copy_read_slot,
  input  logic [511:0] copy_read_data,
  input  logic         copy_read_error,
  output logic [319:0] dfi0_wrdata,
  output logic         dfi0_wrdata_en,
  output logic [319:0] dfi1_wrdata,
  output logic         dfi1_wrdata_en,
  output logic         write_done0_valid,
  output logic [5:0]   write_done0_slot,
  output logic [2:0]   write_done0_rank,
  output logic         write_done1_valid,
  output logic [5:0]   write_done1_slot,
  output logic [2:0]   write_done1_rank
);

  // Stage s of the notice pipeline is present in cycle p + s - PULL, where p
  // is D - 6 and D is the first DFI cycle of the command. A notice enters at
  // stage 16 - WR_LEAD, which delays it by WR_LEAD - 7 cycles.
  localparam int PULL   = 8;    // first pull request is loaded
  localparam int SECOND = 9;    // second pull of the same notice
  localparam int COPY_A = 10;   // copy read of the first line
  localparam int COPY_B = 11;   // copy read of the buddy line
  localparam int STAGE  = 12;   // first line moves into staging
  localparam int SEND_A = 13;   // first DFI cycle is encoded
  localparam int SEND_B = 14;   // second DFI cycle is encoded
  localparam int LAST   = 15;   // completion of the second DFI cycle

  typedef struct packed {
    logic       paired;
    logic       merged;
    logic       copy;
    logic [5:0] id;
    logic [5:0] buddy_id;
    logic [4:0] device;
    logic [2:0] rank;
  } notice0_t;

  typedef struct packed {
    logic [5:0] id;
    logic [2:0] rank;
  } notice1_t;

  // NOTICE PIPELINE
  notice0_t            arrival0;
  notice1_t            arrival1;
  logic [LAST:1]       valid0;
  logic [LAST:1]       valid1;
  notice0_t [LAST:1]   notice0;
  notice1_t [LAST:1]   notice1;

  assign arrival0 = '{paired: wn0_paired, merged: wn0_merged, copy: wn0_copy, id: wn0_id,
                      buddy_id: wn0_buddy_id, device: wn0_device, rank: wn0_rank};
  assign arrival1 = '{id: wn1_id, rank: wn1_rank};

  for (genvar stage = 1; stage <= LAST; stage++) begin : g_stage
    logic     enter;
    logic     next_valid0;
    logic     next_valid1;
    notice0_t next_notice0;
    notice1_t next_notice1;
    logic     stage_clock;
    notice0_t held0;
    notice1_t held1;

    if (stage <= PULL) begin : g_entry
      assign enter = (cfg_wr_lead == 4'(16 - stage));
    end else begin : g_shift
      assign enter = 1'b0;
    end

    if (stage == 1) begin : g_first
      assign next_valid0  = wn0_valid & enter;
      assign next_valid1  = wn1_valid & enter;
      assign next_notice0 = arrival0;
      assign next_notice1 = arrival1;
    end else begin : g_later
      assign next_valid0  = (wn0_valid & enter) | valid0[stage - 1];
      assign next_valid1  = (wn1_valid & enter) | valid1[stage - 1];
      assign next_notice0 = (wn0_valid & enter) ? arrival0 : notice0[stage - 1];
      assign next_notice1 = (wn1_valid & enter) ? arrival1 : notice1[stage - 1];
    end

    lsc_clock_gate u_gate (
      .clk     (clk),
      .enable  (next_valid0 | next_valid1),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      held0 <= next_notice0;
      held1 <= next_notice1;
    end

    assign notice0[stage] = held0;
    assign notice1[stage] = held1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid0[stage] <= 1'b0;
        valid1[stage] <= 1'b0;
      end else begin
        valid0[stage] <= next_valid0;
        valid1[stage] <= next_valid1;
      end
    end
  end

  // PULL REQUESTS
  // With two lines on one notice the second is pulled a cycle later. That is
  // on time for a merged buddy, and for subchannel 1 its first half is then
  // encoded straight from the response register.
  logic       first_pull;
  logic [5:0] first_slot;
  logic       second_pull;
  logic [5:0] second_slot;
  logic [5:0] pull_slot;

  assign first_pull  = (valid0[PULL] & ~notice0[PULL].copy) | valid1[PULL];
  assign first_slot  = (valid0[PULL] & ~notice0[PULL].copy) ? notice0[PULL].id : notice1[PULL].id;
  assign second_pull = valid0[SECOND] & ~notice0[SECOND].copy & (notice0[SECOND].merged | valid1[SECOND]);
  assign second_slot = notice0[SECOND].merged ? notice0[SECOND].buddy_id : notice1[SECOND].id;
  assign pull_slot   = second_pull ? second_slot : first_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_req_valid <= 1'b0;
    end else begin
      wd_req_valid <= first_pull | second_pull;
    end
  end

  always_ff @(posedge clk) begin
    wd_req_tag <= slot_tags[8*pull_slot +: 8];
  end

  // COPY READS
  logic copy_first;
  logic copy_second;

  assign copy_first  = valid0[COPY_A] & notice0[COPY_A].copy;
  assign copy_second = valid0[COPY_B] & notice0[COPY_B].copy & notice0[COPY_B].merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_read_valid <= 1'b0;
    end else begin
      copy_read_valid <= copy_first | copy_second;
    end
  end

  always_ff @(posedge clk) begin
    copy_read_slot <= copy_second ? notice0[COPY_B].buddy_id : notice0[COPY_A].id;
  end

  // RESPONSE REGISTER
  logic         response_clock;
  logic [511:0] response;

  lsc_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (wd_rsp_valid),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response <= wd_rsp_data;
  end

  // STAGING
  // Staging 0 holds lines of subchannel 0 and paired lines, staging 1 lines
  // of subchannel 1. Each line stays until its last DFI cycle is encoded.
  logic         staging0_load;
  logic         staging0_copy;
  logic         staging0_clock;
  logic [511:0] staging0;
  logic         staging0_poison;
  logic         late1;
  logic         staging1_load;
  logic         staging1_clock;
  logic [511:0] staging1;

  assign staging0_load = valid0[STAGE] | (valid0[SEND_A] & notice0[SEND_A].merged);
  assign staging0_copy = valid0[STAGE] ? notice0[STAGE].copy : notice0[SEND_A].copy;

  lsc_clock_gate u_staging0_gate (
    .clk     (clk),
    .enable  (staging0_load),
    .scan_en (scan_en),
    .gclk    (staging0_clock)
  );

  always_ff @(posedge staging0_clock) begin
    staging0        <= staging0_copy ? copy_read_data : response;
    staging0_poison <= staging0_copy & copy_read_error;
  end

  assign late1         = valid0[SEND_A] & valid1[SEND_A];
  assign staging1_load = (valid1[STAGE] & ~valid0[STAGE]) | late1;

  lsc_clock_gate u_staging1_gate (
    .clk     (clk),
    .enable  (staging1_load),
    .scan_en (scan_en),
    .gclk    (staging1_clock)
  );

  always_ff @(posedge staging1_clock) begin
    staging1 <= response;
  end

  // ENCODERS
  logic         send0_first;
  logic         send0_second;
  logic         send0;
  logic         send_paired;
  logic [4:0]   send_device;
  logic         send1_first;
  logic         send1_second;
  logic         send1;
  logic [255:0] half0;
  logic [255:0] half1;
  logic [319:0] beats0;
  logic [319:0] beats1;
  logic [639:0] beats_paired;

  assign send0_first  = valid0[SEND_A];
  assign send0_second = valid0[SEND_B] & (~notice0[SEND_B].paired | notice0[SEND_B].merged);
  assign send0        = send0_first | send0_second;
  assign send_paired  = send0_second ? notice0[SEND_B].paired : notice0[SEND_A].paired;
  assign send_device  = send0_second ? notice0[SEND_B].device : notice0[SEND_A].device;
  assign send1_first  = valid1[SEND_A];
  assign send1_second = valid1[SEND_B];
  assign send1        = (send0 & send_paired) | send1_first | send1_second;

  assign half0 = send0_second ? staging0[511:256] : staging0[255:0];

  always_comb begin
    if (send1_second) begin
      half1 = staging1[511:256];
    end else if (late1) begin
      half1 = response[255:0];
    end else begin
      half1 = staging1[255:0];
    end
  end

  lsc_enc_ind u_encode0 (
    .data  (half0),
    .beats (beats0)
  );

  lsc_enc_ind u_encode1 (
    .data  (half1),
    .beats (beats1)
  );

  lsc_enc_pair u_encode_paired (
    .data   (staging0),
    .poison (staging0_poison),
    .device (send_device),
    .beats  (beats_paired)
  );

  // DFI WRITE REGISTERS
  // The data holds its last value while the enable is low.
  logic dfi0_clock;
  logic dfi1_clock;

  lsc_clock_gate u_dfi0_gate (
    .clk     (clk),
    .enable  (send0),
    .scan_en (scan_en),
    .gclk    (dfi0_clock)
  );

  lsc_clock_gate u_dfi1_gate (
    .clk     (clk),
    .enable  (send1),
    .scan_en (scan_en),
    .gclk    (dfi1_clock)
  );

  always_ff @(posedge dfi0_clock) begin
    dfi0_wrdata <= send_paired ? beats_paired[319:0] : beats0;
  end

  always_ff @(posedge dfi1_clock) begin
    dfi1_wrdata <= (send0 & send_paired) ? beats_paired[639:320] : beats1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi0_wrdata_en <= 1'b0;
      dfi1_wrdata_en <= 1'b0;
    end else begin
      dfi0_wrdata_en <= send0;
      dfi1_wrdata_en <= send1;
    end
  end

  // WRITE COMPLETIONS
  // A line completes in the cycle after its last DFI cycle: a paired line
  // or the first of a merged pair after SEND_A, the rest after SEND_B.
  logic done0_first;
  logic done0_second;

  assign done0_first  = valid0[SEND_B] & notice0[SEND_B].paired;
  assign done0_second = valid0[LAST] & (~notice0[LAST].paired | notice0[LAST].merged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done0_valid <= 1'b0;
      write_done1_valid <= 1'b0;
    end else begin
      write_done0_valid <= done0_first | done0_second;
      write_done1_valid <= valid1[LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (done0_second) begin
      write_done0_slot <= notice0[LAST].merged ? notice0[LAST].buddy_id : notice0[LAST].id;
      write_done0_rank <= notice0[LAST].rank;
    end else begin
      write_done0_slot <= notice0[SEND_B].id;
      write_done0_rank <= notice0[SEND_B].rank;
    end
    write_done1_slot <= notice1[LAST].id;
    write_done1_rank <= notice1[LAST].rank;
  end

endmodule
