module lsc_wr_path_tb;

  import lsc_rs_model_pkg::*;

  localparam int PHASE_CYCLES = 2000;

  logic clk;
  logic rst_n;
  int   errors;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DESIGN UNDER TEST
  logic [3:0]   cfg_wr_lead;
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
  logic [511:0] slot_tags;
  logic         wd_req_valid;
  logic [7:0]   wd_req_tag;
  logic         wd_rsp_valid;
  logic [511:0] wd_rsp_data;
  logic         copy_read_valid;
  logic [5:0]   copy_read_slot;
  logic [511:0] copy_read_data;
  logic         copy_read_error;
  logic [319:0] dfi0_wrdata;
  logic         dfi0_wrdata_en;
  logic [319:0] dfi1_wrdata;
  logic         dfi1_wrdata_en;
  logic         write_done0_valid;
  logic [5:0]   write_done0_slot;
  logic [2:0]   write_done0_rank;
  logic         write_done1_valid;
  logic [5:0]   write_done1_slot;
  logic [2:0]   write_done1_rank;

  lsc_wr_path u_write (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg_wr_lead       (cfg_wr_lead),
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
    .wn1_copy          (wn1_copy),
    .slot_tags         (slot_tags),
    .wd_req_valid      (wd_req_valid),
    .wd_req_tag        (wd_req_tag),
    .wd_rsp_valid      (wd_rsp_valid),
    .wd_rsp_data       (wd_rsp_data),
    .copy_read_valid   (copy_read_valid),
    .copy_read_slot    (copy_read_slot),
    .copy_read_data    (copy_read_data),
    .copy_read_error   (copy_read_error),
    .dfi0_wrdata       (dfi0_wrdata),
    .dfi0_wrdata_en    (dfi0_wrdata_en),
    .dfi1_wrdata       (dfi1_wrdata),
    .dfi1_wrdata_en    (dfi1_wrdata_en),
    .write_done0_valid (write_done0_valid),
    .write_done0_slot  (write_done0_slot),
    .write_done0_rank  (write_done0_rank),
    .write_done1_valid (write_done1_valid),
    .write_done1_slot  (write_done1_slot),
    .write_done1_rank  (write_done1_rank)
  );

  // EXPECTATIONS BY CYCLE
  typedef struct {
    logic [7:0]   tag;
    logic [511:0] data;
  } pull_t;

  typedef struct {
    logic [5:0]   slot;
    logic [511:0] data;
    logic         error;
  } copy_t;

  typedef struct {
    logic         paired;
    logic [511:0] data;
    int           half;
    logic [19:0]  poisoned;
  } send_t;

  typedef struct {
    logic [5:0] slot;
    logic [2:0] rank;
  } done_t;

  pull_t        expected_pull [int];
  copy_t        expected_copy [int];
  send_t        expected_send0 [int];
  send_t        expected_send1 [int];
  done_t        expected_done0 [int];
  done_t        expected_done1 [int];
  logic [511:0] response_data [int];
  copy_t        copy_response [int];
  logic         busy0 [int];
  logic         busy1 [int];
  int           sent_lines [5];   // independent 0, independent 1, lone, merged, copy

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic logic [7:0] tag_of(input logic [5:0] slot);
    return slot_tags[8*slot +: 8];
  endfunction

  function automatic logic bus_free(input logic [1:0] buses, input int first);
    for (int dfi = first; dfi < first + 2; dfi++) begin
      if (buses[0] && busy0.exists(dfi)) begin
        return 1'b0;
      end
      if (buses[1] && busy1.exists(dfi)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic occupy(input logic [1:0] buses, input int first);
    for (int dfi = first; dfi < first + 2; dfi++) begin
      if (buses[0]) begin
        busy0[dfi] = 1'b1;
      end
      if (buses[1]) begin
        busy1[dfi] = 1'b1;
      end
    end
  endtask

  function automatic send_t independent_send(input logic [511:0] data, input int half);
    send_t send;
    send.paired   = 1'b0;
    send.data     = data;
    send.half     = half;
    send.poisoned = '0;
    return send;
  endfunction

  function automatic send_t paired_send(input logic [511:0] data, input logic [19:0] poisoned);
    send_t send;
    send.paired   = 1'b1;
    send.data     = data;
    send.half     = 0;
    send.poisoned = poisoned;
    return send;
  endfunction

  // TRAFFIC
  // Each cycle a notice is tried on each port, with a kind drawn by weight,
  // and issued when its DFI cycles are free on the buses it uses. The notice
  // of cycle n has its first DFI cycle at D = n - 1 + WR_LEAD.
  logic generating;
  int   weight_independent;
  int   weight_lone;
  int   weight_merged;
  int   weight_copy;
  int   weight_idle;

  task automatic drive_notices();
    int          first_dfi;
    int          draw;
    logic        pulled0;
    logic [511:0] line_a;
    logic [511:0] line_b;

    wn0_valid    = 1'b0;
    wn1_valid    = 1'b0;
    wn0_id       = 6'($urandom);
    wn0_buddy_id = 6'($urandom);
    wn0_paired   = 1'($urandom);
    wn0_merged   = 1'($urandom);
    wn0_copy     = 1'($urandom);
    wn0_device   = 5'($urandom);
    wn0_rank     = 3'($urandom);
    wn1_id       = 6'($urandom);
    wn1_rank     = 3'($urandom);
    wn1_copy     = 1'b0;
    if (!generating) begin
      return;
    end

    first_dfi = cycle - 1 + int'(cfg_wr_lead);
    pulled0   = 1'b0;
    draw      = $urandom % (weight_independent + weight_lone + weight_merged + weight_copy + weight_idle);
    line_a    = random_line();
    line_b    = random_line();

    if (draw < weight_independent) begin
      if (bus_free(2'b01, first_dfi)) begin
        occupy(2'b01, first_dfi);
        wn0_valid  = 1'b1;
        wn0_paired = 1'b0;
        wn0_merged = 1'b0;
        wn0_copy   = 1'b0;
        wn0_id     = 6'($urandom % 62);
        expected_pull[first_dfi - 5]  = '{tag: tag_of(wn0_id), data: line_a};
        expected_send0[first_dfi]     = independent_send(line_a, 0);
        expected_send0[first_dfi + 1] = independent_send(line_a, 1);
        expected_done0[first_dfi + 2] = '{slot: wn0_id, rank: wn0_rank};
        pulled0 = 1'b1;
        sent_lines[0]++;
      end
    end else if (draw < weight_independent + weight_lone + weight_merged + weight_copy) begin
      if (bus_free(2'b11, first_dfi)) begin
        occupy(2'b11, first_dfi);
        wn0_valid  = 1'b1;
        wn0_paired = 1'b1;
        wn0_device = 5'($urandom % 20);
        if (draw < weight_independent + weight_lone) begin
          wn0_merged = 1'b0;
          wn0_copy   = 1'b0;
          wn0_id     = 6'($urandom % 62);
          expected_pull[first_dfi - 5]  = '{tag: tag_of(wn0_id), data: line_a};
          expected_send0[first_dfi]     = paired_send(line_a, '0);
          expected_send1[first_dfi]     = paired_send(line_a, '0);
          expected_done0[first_dfi + 1] = '{slot: wn0_id, rank: wn0_rank};
          sent_lines[2]++;
        end else if (draw < weight_independent + weight_lone + weight_merged) begin
          wn0_merged   = 1'b1;
          wn0_copy     = 1'b0;
          wn0_id       = 6'($urandom % 62);
          wn0_buddy_id = 6'((int'(wn0_id) + 1 + $urandom % 61) % 62);
          expected_pull[first_dfi - 5]  = '{tag: tag_of(wn0_id), data: line_a};
          expected_pull[first_dfi - 4]  = '{tag: tag_of(wn0_buddy_id), data: line_b};
          expected_send0[first_dfi]     = paired_send(line_a, '0);
          expected_send1[first_dfi]     = paired_send(line_a, '0);
          expected_send0[first_dfi + 1] = paired_send(line_b, '0);
          expected_send1[first_dfi + 1] = paired_send(line_b, '0);
          expected_done0[first_dfi + 1] = '{slot: wn0_id, rank: wn0_rank};
          expected_done0[first_dfi + 2] = '{slot: wn0_buddy_id, rank: wn0_rank};
          sent_lines[3] += 2;
        end else begin
          logic error_a;
          logic error_b;
          error_a      = ($urandom % 3 == 0);
          error_b      = ($urandom % 3 == 0);
          wn0_merged   = 1'b1;
          wn0_copy     = 1'b1;
          wn0_id       = 6'd62;
          wn0_buddy_id = 6'd63;
          expected_copy[first_dfi - 3]  = '{slot: 6'd62, data: line_a, error: error_a};
          expected_copy[first_dfi - 2]  = '{slot: 6'd63, data: line_b, error: error_b};
          expected_send0[first_dfi]     = paired_send(line_a, error_a ? poison_devices(int'(wn0_device)) : '0);
          expected_send1[first_dfi]     = expected_send0[first_dfi];
          expected_send0[first_dfi + 1] = paired_send(line_b, error_b ? poison_devices(int'(wn0_device)) : '0);
          expected_send1[first_dfi + 1] = expected_send0[first_dfi + 1];
          expected_done0[first_dfi + 1] = '{slot: 6'd62, rank: wn0_rank};
          expected_done0[first_dfi + 2] = '{slot: 6'd63, rank: wn0_rank};
          sent_lines[4] += 2;
        end
      end
    end

    draw = $urandom % (weight_independent + weight_idle);
    if (draw < weight_independent && bus_free(2'b10, first_dfi)) begin
      logic [511:0] line_c;
      line_c = random_line();
      occupy(2'b10, first_dfi);
      wn1_valid = 1'b1;
      wn1_id    = 6'($urandom % 62);
      expected_pull[pulled0 ? first_dfi - 4 : first_dfi - 5] = '{tag: tag_of(wn1_id), data: line_c};
      expected_send1[first_dfi]     = independent_send(line_c, 0);
      expected_send1[first_dfi + 1] = independent_send(line_c, 1);
      expected_done1[first_dfi + 2] = '{slot: wn1_id, rank: wn1_rank};
      sent_lines[1]++;
    end
  endtask

  // HOME AGENT AND COMPLETION BUFFER
  task automatic drive_responses();
    wd_rsp_valid    = response_data.exists(cycle);
    wd_rsp_data     = wd_rsp_valid ? response_data[cycle] : random_line();
    copy_read_data  = copy_response.exists(cycle) ? copy_response[cycle].data : random_line();
    copy_read_error = copy_response.exists(cycle) ? copy_response[cycle].error : 1'($urandom);
  endtask

  // MONITOR
  // Outputs are sampled at the rising edge that ends their cycle.
  task automatic check_cycle();
    if (expected_pull.exists(cycle)) begin
      if (!wd_req_valid || wd_req_tag != expected_pull[cycle].tag) begin
        $error("cycle %0d: pull of tag %h missing, got valid %b tag %h", cycle, expected_pull[cycle].tag,
               wd_req_valid, wd_req_tag);
        errors++;
      end
      response_data[cycle + 2] = expected_pull[cycle].data;
      expected_pull.delete(cycle);
    end else if (wd_req_valid) begin
      $error("cycle %0d: unexpected pull of tag %h", cycle, wd_req_tag);
      errors++;
    end

    if (expected_copy.exists(cycle)) begin
      if (!copy_read_valid || copy_read_slot != expected_copy[cycle].slot) begin
        $error("cycle %0d: copy read of slot %0d missing", cycle, expected_copy[cycle].slot);
        errors++;
      end
      copy_response[cycle + 1] = expected_copy[cycle];
      expected_copy.delete(cycle);
    end else if (copy_read_valid) begin
      $error("cycle %0d: unexpected copy read of slot %0d", cycle, copy_read_slot);
      errors++;
    end

    if (expected_send0.exists(cycle)) begin
      send_t send;
      send = expected_send0[cycle];
      if (!dfi0_wrdata_en) begin
        $error("cycle %0d: subchannel 0 sends nothing", cycle);
        errors++;
      end else if (send.paired) begin
        if (!dfi1_wrdata_en || !pair_line_good({dfi1_wrdata, dfi0_wrdata}, send.data, send.poisoned)) begin
          $error("cycle %0d: wrong paired line", cycle);
          errors++;
        end
      end else if (!ind_cycle_good(dfi0_wrdata, send.data[256*send.half +: 256])) begin
        $error("cycle %0d: wrong independent half %0d on subchannel 0", cycle, send.half);
        errors++;
      end
      expected_send0.delete(cycle);
    end else if (dfi0_wrdata_en) begin
      $error("cycle %0d: unexpected data on subchannel 0", cycle);
      errors++;
    end

    if (expected_send1.exists(cycle)) begin
      send_t send;
      send = expected_send1[cycle];
      if (!dfi1_wrdata_en) begin
        $error("cycle %0d: subchannel 1 sends nothing", cycle);
        errors++;
      end else if (!send.paired && !ind_cycle_good(dfi1_wrdata, send.data[256*send.half +: 256])) begin
        $error("cycle %0d: wrong independent half %0d on subchannel 1", cycle, send.half);
        errors++;
      end
      expected_send1.delete(cycle);
    end else if (dfi1_wrdata_en) begin
      $error("cycle %0d: unexpected data on subchannel 1", cycle);
      errors++;
    end

    if (expected_done0.exists(cycle)) begin
      if (!write_done0_valid || write_done0_slot != expected_done0[cycle].slot
          || write_done0_rank != expected_done0[cycle].rank) begin
        $error("cycle %0d: completion of slot %0d missing on port 0", cycle, expected_done0[cycle].slot);
        errors++;
      end
      expected_done0.delete(cycle);
    end else if (write_done0_valid) begin
      $error("cycle %0d: unexpected completion of slot %0d on port 0", cycle, write_done0_slot);
      errors++;
    end

    if (expected_done1.exists(cycle)) begin
      if (!write_done1_valid || write_done1_slot != expected_done1[cycle].slot
          || write_done1_rank != expected_done1[cycle].rank) begin
        $error("cycle %0d: completion of slot %0d missing on port 1", cycle, expected_done1[cycle].slot);
        errors++;
      end
      expected_done1.delete(cycle);
    end else if (write_done1_valid) begin
      $error("cycle %0d: unexpected completion of slot %0d on port 1", cycle, write_done1_slot);
      errors++;
    end
  endtask

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      if (rst_n) begin
        check_cycle();
      end
      cycle++;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      drive_responses();
      drive_notices();
    end
  end

  // PHASES
  task automatic run_phase(input int lead, input int independent, input int lone, input int merged,
                           input int copy, input int idle);
    int lines_before;
    int lines_after;
    cfg_wr_lead        = 4'(lead);
    for (int slot = 0; slot < 64; slot++) begin
      slot_tags[8*slot +: 8] = 8'(4*slot + $urandom % 4);
    end
    weight_independent = independent;
    weight_lone        = lone;
    weight_merged      = merged;
    weight_copy        = copy;
    weight_idle        = idle;
    lines_before       = sent_lines.sum();
    generating         = 1'b1;
    repeat (PHASE_CYCLES) @(negedge clk);
    generating = 1'b0;
    repeat (40) @(negedge clk);
    lines_after = sent_lines.sum();
    $display("lead %0d, weights %0d %0d %0d %0d %0d: %0d lines in %0d cycles", lead, independent, lone, merged,
             copy, idle, lines_after - lines_before, PHASE_CYCLES);
    if (idle == 0 && lone == 0 && copy == 0 && (independent == 0 || merged == 0)
        && lines_after - lines_before < PHASE_CYCLES - 20) begin
      $error("sustained writes fell short of one line a cycle");
      errors++;
    end
  endtask

  initial begin
    generating = 1'b0;
    rst_n      = 1'b0;
    cfg_wr_lead = 4'd8;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    run_phase(8, 1, 0, 0, 0, 0);
    run_phase(15, 1, 0, 0, 0, 0);
    run_phase(8, 0, 0, 1, 0, 0);
    run_phase(15, 0, 0, 1, 0, 0);
    run_phase(8, 4, 0, 3, 0, 0);
    run_phase(15, 4, 0, 3, 0, 0);
    run_phase(8, 4, 2, 2, 1, 1);
    run_phase(15, 4, 2, 2, 1, 1);
    for (int phase = 0; phase < 4; phase++) begin
      run_phase(8 + $urandom % 8, 2, 1, 1, 1, 3);
    end
    if (expected_pull.size() + expected_copy.size() + expected_send0.size() + expected_send1.size()
        + expected_done0.size() + expected_done1.size() != 0) begin
      $error("expectations left over at the end");
      errors++;
    end
    $display("lines sent: independent %0d and %0d, lone paired %0d, merged %0d, copy %0d", sent_lines[0],
             sent_lines[1], sent_lines[2], sent_lines[3], sent_lines[4]);
    if (errors == 0) begin
      $display("PASS lsc_wr_path_tb");
    end else begin
      $error("FAIL lsc_wr_path_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
