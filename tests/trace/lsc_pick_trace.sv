// Pick and credit trace of the block and of the bench's reference model, one line a cycle.
`timescale 1ns / 1ps

module lsc_pick_trace;

  import lsc_model_pkg::*;

  int     rtl_file;
  int     model_file;
  string  prefix;

  // FORMAT
  function automatic string pick_text(longint cycle, string ids, string form, bit [1:0] sub, bit copy, bit write,
                                      int rank, int bank, int row, int col, bit half, int device);
    string kind;
    kind = "read";
    if (write) kind = "write";
    return $sformatf("%0d pick %s %s sub %b copy %0b %s r%0d b%0d row %0d col %0d h%0b dev %0d", cycle, ids, form, sub,
                     copy, kind, rank, bank, row, col, half, device);
  endfunction

  function automatic string counters_text(bit [1:0] returned, int credit0, int credit1);
    return $sformatf("return %b credits %0d %0d", returned, credit0, credit1);
  endfunction

  initial begin
    if (!$value$plusargs("pick_trace=%s", prefix)) begin
      $display("ERROR: trace: no +pick_trace");
      $finish;
    end
    rtl_file = $fopen({prefix, ".rtl.trace"}, "w");
    model_file = $fopen({prefix, ".model.trace"}, "w");
    if (rtl_file == 0 || model_file == 0) begin
      $display("ERROR: trace: cannot write %s.*.trace", prefix);
      $finish;
    end
  end

  // RTL SIDE
  // The command at the scheduler ports in cycle M is the pick of M - 1. The
  // buddy's slot and the device are not at the ports, so they are taken from
  // the queue in the pick cycle, and the credit counters in M. Slots are
  // named by the request's acceptance number, as the model numbers its lines.
  int          slot_request [0:63];
  int          accepted_requests;
  int          waiting_requests [$];
  bit [1:0]    credit_port [0:1];   // port credits of M - 1 and M - 2
  logic [5:0]  buddy_slot;
  logic [4:0]  pick_device;
  bit          model_was_on;

  function automatic string slot_name(logic [5:0] slot);
    if (slot >= 62) return $sformatf("c%0d", slot);
    if (slot_request[slot] < 0) return $sformatf("s%0d?", slot);
    return $sformatf("%0d", slot_request[slot]);
  endfunction

  task automatic rtl_cycle(longint cycle, bit model_on);
    bit [1:0] valid;
    int       s;
    string    line;

    // pick of the cycle before
    valid = {tb_unakite_lsc.dut.sch1_cmd_valid === 1'b1, tb_unakite_lsc.dut.sch0_cmd_valid === 1'b1};
    line = "";
    if (valid != 2'b00) begin
      logic [5:0] id;
      logic       paired;
      logic       bc8;
      string      ids;
      string      form;
      s = valid[0] ? 0 : 1;
      id = s ? tb_unakite_lsc.dut.sch1_cmd_id : tb_unakite_lsc.dut.sch0_cmd_id;
      paired = s ? tb_unakite_lsc.dut.sch1_cmd_paired : tb_unakite_lsc.dut.sch0_cmd_paired;
      bc8 = s ? tb_unakite_lsc.dut.sch1_cmd_bc8 : tb_unakite_lsc.dut.sch0_cmd_bc8;
      form = "ind";
      if (paired) form = bc8 ? "lone" : "merged";
      ids = slot_name(id);
      if (paired && !bc8) ids = {ids, "/", slot_name(buddy_slot)};
      line = pick_text(cycle - 1, ids, form, valid, id >= 62,
                       s ? tb_unakite_lsc.dut.sch1_cmd_write : tb_unakite_lsc.dut.sch0_cmd_write,
                       s ? tb_unakite_lsc.dut.sch1_cmd_rank : tb_unakite_lsc.dut.sch0_cmd_rank,
                       s ? tb_unakite_lsc.dut.sch1_cmd_bank : tb_unakite_lsc.dut.sch0_cmd_bank,
                       s ? tb_unakite_lsc.dut.sch1_cmd_row : tb_unakite_lsc.dut.sch0_cmd_row,
                       s ? tb_unakite_lsc.dut.sch1_cmd_col : tb_unakite_lsc.dut.sch0_cmd_col,
                       s ? tb_unakite_lsc.dut.sch1_cmd_half : tb_unakite_lsc.dut.sch0_cmd_half,
                       paired ? int'(pick_device) : 0);
    end
    // The model is off through a core reset and the RAM clear, so those
    // cycles are left out of both traces.
    if (model_was_on && model_on && (line != "" || credit_port[1] != 2'b00)) begin
      if (line == "") line = $sformatf("%0d", cycle - 1);
      $fdisplay(rtl_file, "%s %s", line, counters_text(credit_port[1], tb_unakite_lsc.dut.u_queue.credit_count[0],
                                                     tb_unakite_lsc.dut.u_queue.credit_count[1]));
    end

    // requests accepted and inserted, in order
    if (tb_unakite_lsc.dut.rst_n !== 1'b1) waiting_requests.delete();
    if (tb_unakite_lsc.dut.u_queue.alloc_valid === 1'b1) begin
      if (waiting_requests.size() == 0) slot_request[tb_unakite_lsc.dut.u_queue.alloc_slot] = -1;
      else slot_request[tb_unakite_lsc.dut.u_queue.alloc_slot] = waiting_requests.pop_front();
    end
    if (tb_unakite_lsc.dut.req_valid === 1'b1 && tb_unakite_lsc.dut.req_ready === 1'b1) begin
      waiting_requests.push_back(accepted_requests);
      accepted_requests++;
    end

    // this cycle's values for the next line
    credit_port[1] = credit_port[0];
    credit_port[0] = {tb_unakite_lsc.dut.sch1_credit === 1'b1, tb_unakite_lsc.dut.sch0_credit === 1'b1};
    buddy_slot = tb_unakite_lsc.dut.u_queue.pick_buddy_id;
    pick_device = tb_unakite_lsc.dut.u_queue.pick_device;
    model_was_on = model_on;
  endtask

  // MODEL SIDE
  // In the cycle-exact runs the model predicts the pick of cycle M itself. In
  // the others it only accounts for the command when it sees it in M + 1, so
  // the pick of M is what left its queue or moved its copy then. The model
  // takes credits for the commands it sees at the ports, so its counter after
  // M, with the pick of M and the returns of M - 1, is also read in M + 1.
  typedef struct {
    bit       valid;
    longint   cycle;
    bit       exact;
    string    predicted;
    int       credits_before [0:1];
    int       credits_end [0:1];
    int       picks;
    int       flips;
    int       copy_rank;
    int       copy_index;
    bit       copy_read_seen [0:1];
  } model_state_t;

  model_state_t state [0:2];        // M - 2, M - 1, M
  lsc_entry     queue_before [$];
  lsc_entry     queue_now [$];

  function automatic string entry_pick(longint cycle, lsc_entry first, lsc_entry second);
    lsc_entry low;
    lsc_entry high;
    if (second != null) begin
      low = first.line.half ? second : first;
      high = first.line.half ? first : second;
      return pick_text(cycle, $sformatf("%0d/%0d", low.line.uid, high.line.uid), "merged", 2'b11, 0, first.line.write,
                       first.line.rank, first.line.bank, first.line.row, first.line.col, 0, first.dev);
    end
    if (first.paired)
      return pick_text(cycle, $sformatf("%0d", first.line.uid), "lone", 2'b11, 0, first.line.write, first.line.rank,
                       first.line.bank, first.line.row, first.line.col, first.line.half, first.dev);
    return pick_text(cycle, $sformatf("%0d", first.line.uid), "ind", first.line.half ? 2'b10 : 2'b01, 0,
                     first.line.write, first.line.rank, first.line.bank, first.line.row, first.line.col,
                     first.line.half, 0);
  endfunction

  function automatic string copy_pick(longint cycle, lsc_model m, int rank, int index, bit write, bit half);
    int rows;
    int columns;
    int bank;
    int row;
    int col;
    rows = m.copy_rows;
    columns = m.copy_columns;
    bank = index / (rows * columns);
    row = (index / columns) % rows;
    col = index % columns;
    if (write) return pick_text(cycle, "c62/c63", "merged", 2'b11, 1, 1, rank, bank, row, col, 0, m.rank_device[rank]);
    return pick_text(cycle, $sformatf("c%0d", 62 + half), "ind", half ? 2'b10 : 2'b01, 1, 0, rank, bank, row, col, half, 0);
  endfunction

  // Pick of M - 1 from what the model did with the command it saw in M.
  function automatic string observed_pick(lsc_model m);
    lsc_entry left [$];
    longint   cycle;
    cycle = state[1].cycle;
    if (state[2].picks == state[1].picks) return "";
    foreach (queue_before[i]) begin
      bit kept;
      kept = 0;
      foreach (queue_now[j]) if (queue_now[j] == queue_before[i]) kept = 1;
      if (!kept) left.push_back(queue_before[i]);
    end
    if (left.size() == 2) return entry_pick(cycle, left[0], left[1]);
    if (left.size() == 1) return entry_pick(cycle, left[0], null);
    if (left.size() > 2) return $sformatf("%0d pick of %0d entries", cycle, left.size());
    if (state[2].flips > state[1].flips)
      return copy_pick(cycle, m, state[1].copy_rank >= 0 ? state[1].copy_rank : state[2].copy_rank, state[2].copy_index - 1,
                       1, 0);
    for (int h = 0; h < 2; h++) begin
      if (state[2].copy_read_seen[h] && !state[1].copy_read_seen[h])
        return copy_pick(cycle, m, state[2].copy_rank, state[2].copy_index, 0, h[0]);
    end
    return $sformatf("%0d pick not accounted for", cycle);
  endfunction

  task automatic model_cycle(longint cycle);
    lsc_model m;
    string    line;
    bit [1:0] returned;
    int       after [0:1];

    m = tb_unakite_lsc.model;
    state[0] = state[1];
    state[1] = state[2];
    queue_before = queue_now;
    state[2].valid = 0;
    if (m == null || !tb_unakite_lsc.model_on) return;

    // state after the step of this cycle
    state[2].valid = 1;
    state[2].cycle = cycle;
    state[2].exact = m.exact;
    state[2].picks = m.picks;
    state[2].flips = m.flips;
    state[2].copy_rank = m.copy_rank;
    state[2].copy_index = m.copy_index;
    for (int s = 0; s < 2; s++) begin
      state[2].credits_before[s] = m.credits_before[s];
      state[2].credits_end[s] = m.credits[s];
      state[2].copy_read_seen[s] = m.copy_read_seen[s];
    end
    state[2].predicted = "";
    if (m.exact && m.predicted_valid)
      state[2].predicted = entry_pick(cycle, m.predicted[0], m.predicted_merge ? m.predicted[1] : null);
    queue_now = m.queue;

    // line of the cycle before
    if (!state[1].valid) return;
    line = state[1].exact ? state[1].predicted : observed_pick(m);
    returned = 2'b00;
    for (int s = 0; s < 2; s++) begin
      if (state[0].valid && state[0].credits_end[s] != state[0].credits_before[s]) returned[s] = 1;
      after[s] = state[2].credits_before[s] - (state[1].credits_end[s] - state[1].credits_before[s]);
    end
    if (line != "" || returned != 2'b00) begin
      if (line == "") line = $sformatf("%0d", state[1].cycle);
      $fdisplay(model_file, "%s %s", line, counters_text(returned, after[0], after[1]));
    end
  endtask

  // SAMPLING
  // The bench steps the model on the falling edge, and the runs change its
  // settings only after a rising edge, so both sides are read just after
  // the falling edge.
  initial begin
    for (int i = 0; i < 64; i++) slot_request[i] = -1;
    for (int i = 0; i < 3; i++) state[i].valid = 0;
  end

  always @(negedge tb_unakite_lsc.clk) begin
    #0.1;
    if (tb_unakite_lsc.running) begin
      rtl_cycle(tb_unakite_lsc.cyc, tb_unakite_lsc.model_on);
      model_cycle(tb_unakite_lsc.cyc);
    end
  end

  final begin
    $fclose(rtl_file);
    $fclose(model_file);
  end

endmodule
