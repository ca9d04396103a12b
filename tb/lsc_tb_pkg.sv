package lsc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import lsc_model_pkg::*;

  // RANDOM NUMBERS

  // Own generator, so that every simulator draws the same stimulus.
  class lsc_rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] r;
      if (n <= 1) return 0;
      r = next();
      return int'(r[62:31] % 32'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] line();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) value[64 * i +: 64] = next();
      return value;
    endfunction
  endclass

  // Contents of a line that was never written.
  function automatic logic [511:0] initial_line(bit [2:0] rank, bit [4:0] bank, bit [16:0] row, bit [6:0] col, bit half);
    lsc_rng r;
    r = new(longint'({rank, bank, row, col, half}) * 64'd1000003 + 64'd17);
    return r.line();
  endfunction

  function automatic bit [32:0] line_key(bit [2:0] rank, bit [4:0] bank, bit [16:0] row, bit [6:0] col, bit half);
    return {rank, bank, row, col, half};
  endfunction

  // SCHEDULER AND DRAM

  class lsc_sched_cmd;
    bit [1:0]  subs;
    bit        write;
    form_t     form;
    bit [2:0]  rank;
    bit [4:0]  bank;
    bit [16:0] row;
    bit [6:0]  col;
    bit        half;
    int        id;
    longint    arrive;
  endclass

  class lsc_beat_ref;
    bit [32:0] key;     // {subchannel, rank, bank, row, col}
    int        base;    // first beat of the burst in this DFI cycle
    bit [2:0]  rank;
    bit        transient;
    int        transient_dev;
    int        transient_word;
    logic [3:0] transient_value;
  endclass

  class lsc_fault;
    int        sub;
    int        rank;     // -1 for every rank
    int        bank = -1;
    int        row = -1;
    int        col = -1;
    int        dev;
    bit [15:0] beats;    // beats of the burst that are corrupted
    bit        active = 1;
  endclass

  // One register access of the AXI4-Lite master.
  class lsc_axi_op;
    int          kind;     // 0 read, 1 write, 2 read and write presented together
    bit [11:0]   addr;
    bit [31:0]   data;
    bit [3:0]    strb = 4'hF;
    int          order;    // write: 0 address and data together, 1 address first, 2 data first
    bit [11:0]   read_addr;
    bit          done;
    bit [1:0]    bresp;
    bit [1:0]    rresp;
    bit [31:0]   rdata;
    longint      start_cycle;
  endclass

  class lsc_sched;
    lsc_rng        rng;
    int            depth [0:1];
    int            rd_lat = 9;
    int            wr_lead = 8;
    int            credit_policy;      // 0 at once, 1 alternate cycles, 2 random, 3 held, 4 given by the run
    bit            give [0:1];         // credit wanted this cycle under policy 4
    int            credit_delay = 16;  // from own reset release to the first credit
    int            stall_percent;
    longint        hold_writes_until = -1;
    int            copy_write_hold;    // cycles from a copy write's arrival to its notice
    int            transient_percent;
    int            transient_sub = -1;
    int            errors;
    int            max_messages = 20;
    longint        cycle;

    lsc_sched_cmd  q [$];
    int            count [0:1];
    int            owed [0:1];
    longint        next_free [0:1];
    bit            in_reset;
    longint        credit_start;
    lsc_beat_ref   read_beat [longint];
    lsc_beat_ref   write_beat [longint];

    logic [639:0]  mem [bit [32:0]];
    bit            init_paired [0:7];
    int            init_dev [0:7];
    lsc_fault      faults [$];


    function new(longint seed);
      rng = new(seed);
      depth[0] = 16;
      depth[1] = 16;
      for (int r = 0; r < 8; r++) begin
        init_paired[r] = 0;
        init_dev[r] = 0;
      end
      reset_assert();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages) $display("ERROR: cycle %0d scheduler: %s", cycle, text);
    endfunction

    function void reset_assert();
      q.delete();
      read_beat.delete();
      write_beat.delete();
      for (int s = 0; s < 2; s++) begin
        count[s] = 0;
        owed[s] = 0;
        next_free[s] = 0;
      end
      in_reset = 1;
    endfunction

    function void reset_release(longint now);
      in_reset = 0;
      credit_start = now + credit_delay;
      owed[0] = depth[0];
      owed[1] = depth[1];
    endfunction

    // DRAM CONTENTS

    function void ensure(bit [2:0] rank, bit [4:0] bank, bit [16:0] row, bit [6:0] col);
      bit [32:0] key0;
      bit [32:0] key1;
      logic [639:0] first;
      logic [639:0] second;
      key0 = {1'b0, rank, bank, row, col};
      key1 = {1'b1, rank, bank, row, col};
      if (mem.exists(key0)) return;
      if (init_paired[rank]) begin
        first = enc_pair_line(initial_line(rank, bank, row, col, 0), init_dev[rank], 0);
        second = enc_pair_line(initial_line(rank, bank, row, col, 1), init_dev[rank], 0);
        mem[key0] = {second[319:0], first[319:0]};
        mem[key1] = {second[639:320], first[639:320]};
      end else begin
        mem[key0] = enc_ind_line(initial_line(rank, bank, row, col, 0));
        mem[key1] = enc_ind_line(initial_line(rank, bank, row, col, 1));
      end
    endfunction

    function lsc_fault add_fault(int sub, int rank, int dev, bit [15:0] beats);
      lsc_fault f;
      f = new();
      f.sub = sub;
      f.rank = rank;
      f.dev = dev;
      f.beats = beats;
      faults.push_back(f);
      return f;
    endfunction

    function bit fault_hits(lsc_fault f, lsc_beat_ref b, int sub);
      if (!f.active || f.sub != sub) return 0;
      if (f.rank >= 0 && f.rank != b.rank) return 0;
      if (f.bank >= 0 && f.bank != int'(b.key[28:24])) return 0;
      if (f.row >= 0 && f.row != int'(b.key[23:7])) return 0;
      if (f.col >= 0 && f.col != int'(b.key[6:0])) return 0;
      return 1;
    endfunction

    function logic [319:0] read_cycle(lsc_beat_ref b, int sub);
      logic [319:0] data;
      logic [639:0] burst;
      burst = mem[b.key];
      data = (b.base == 0) ? burst[319:0] : burst[639:320];
      foreach (faults[i]) begin
        if (fault_hits(faults[i], b, sub)) begin
          for (int beat = 0; beat < 8; beat++) begin
            if (faults[i].beats[b.base + beat]) begin
              logic [3:0] flip;
              flip = 4'(1 + ((int'(b.key[15:0]) * 7 + (b.base + beat) * 3 + faults[i].dev) % 15));
              data[40 * beat + 4 * faults[i].dev +: 4] = data[40 * beat + 4 * faults[i].dev +: 4] ^ flip;
            end
          end
        end
      end
      if (b.transient) begin
        data[40 * (2 * b.transient_word) + 4 * b.transient_dev +: 4] =
          data[40 * (2 * b.transient_word) + 4 * b.transient_dev +: 4] ^ b.transient_value;
      end
      return data;
    endfunction

    // COMMANDS FROM THE BLOCK

    function void take(lsc_ports_t p);
      lsc_sched_cmd c;
      if (in_reset || p.cmd_valid == 0) return;
      c = new();
      c.arrive = cycle;
      if (p.cmd_valid == 2'b11) begin
        c.subs = 2'b11;
        c.form = p.cmd_bc8[0] ? FORM_LONE : FORM_MERGED;
        c.write = p.cmd_write[0];
        c.rank = p.cmd_rank[0];
        c.bank = p.cmd_bank[0];
        c.row = p.cmd_row[0];
        c.col = p.cmd_col[0];
        c.half = p.cmd_half[0];
        c.id = p.cmd_id[0];
      end else begin
        int s;
        s = p.cmd_valid[1] ? 1 : 0;
        c.subs = p.cmd_valid;
        c.form = FORM_IND;
        c.write = p.cmd_write[s];
        c.rank = p.cmd_rank[s];
        c.bank = p.cmd_bank[s];
        c.row = p.cmd_row[s];
        c.col = p.cmd_col[s];
        c.half = s[0];
        c.id = p.cmd_id[s];
      end
      for (int s = 0; s < 2; s++) begin
        if (c.subs[s]) begin
          if (count[s] >= depth[s]) fail($sformatf("command on subchannel %0d beyond the %0d queue slots returned as credits", s, depth[s]));
          count[s]++;
        end
      end
      q.push_back(c);
    endfunction

    // Captures the block's write data into DRAM; the timing of wrdata_en is checked here too.
    function void capture(lsc_ports_t p);
      for (int s = 0; s < 2; s++) begin
        longint key;
        key = cycle * 2 + s;
        if (write_beat.exists(key)) begin
          lsc_beat_ref b;
          b = write_beat[key];
          if (p.wrdata_en[s] !== 1'b1) fail($sformatf("dfi%0d_wrdata_en low in a write data cycle", s));
          else begin
            logic [639:0] burst;
            logic [319:0] cycle_data;
            burst = mem[b.key];
            cycle_data = p.wrdata[s];
            if (b.base == 0) burst[319:0] = cycle_data;
            else burst[639:320] = cycle_data;
            mem[b.key] = burst;
          end
          write_beat.delete(key);
        end else if (p.wrdata_en[s] === 1'b1 && !in_reset) begin
          fail($sformatf("dfi%0d_wrdata_en high outside the data cycles of a write", s));
        end
      end
    endfunction

    function bit blocked_by_older(int index);
      for (int i = 0; i < index; i++) begin
        if ((q[i].subs & q[index].subs) != 0 && q[i].rank == q[index].rank && q[i].bank == q[index].bank &&
            q[i].row == q[index].row && q[i].col == q[index].col) return 1;
      end
      return 0;
    endfunction

    // Id 62 on a merged write is the copy's, since requests never use it.
    function bit held(lsc_sched_cmd c);
      if (c.write && c.form == FORM_MERGED && c.id == 62 && cycle < c.arrive + copy_write_hold) return 1;
      return c.write && cycle < hold_writes_until;
    endfunction

    function void issue(int index, ref lsc_ports_t p);
      lsc_sched_cmd c;
      bit hit;
      longint start;
      int cycles;
      c = q[index];
      start = cycle + (c.write ? wr_lead : rd_lat);
      cycles = (c.form == FORM_LONE) ? 1 : 2;
      ensure(c.rank, c.bank, c.row, c.col);
      for (int s = 0; s < 2; s++) begin
        if (c.subs[s]) begin
          if (c.write) begin
            p.wr_issue[s] = 1;
            p.wr_id[s] = 6'(c.id);
          end else begin
            p.rd_issue[s] = 1;
            p.rd_id[s] = 6'(c.id);
          end
          next_free[s] = start + 2;
          count[s]--;
          owed[s]++;
          for (int k = 0; k < cycles; k++) begin
            lsc_beat_ref b;
            b = new();
            b.key = {s[0], c.rank, c.bank, c.row, c.col};
            b.base = (c.form == FORM_LONE) ? 8 * c.half : 8 * k;
            b.rank = c.rank;
            if (c.write) write_beat[(start + k) * 2 + s] = b;
            else read_beat[(start + k) * 2 + s] = b;
          end
        end
      end
      hit = rng.chance(transient_percent);
      if (!c.write && transient_percent > 0 && hit) begin
        int s;
        int k;
        int drawn;
        drawn = rng.below(2);
        s = (c.form == FORM_IND) ? c.subs[1] : ((transient_sub >= 0) ? transient_sub : drawn);
        k = rng.below(cycles);
        if (read_beat.exists((start + k) * 2 + s)) begin
          lsc_beat_ref b;
          b = read_beat[(start + k) * 2 + s];
          b.transient = 1;
          b.transient_dev = rng.below(10);
          b.transient_word = rng.below(4);
          b.transient_value = 4'(1 + rng.below(15));
        end
      end
      q.delete(index);
    endfunction

    // Drives the scheduler's inputs of the block for this cycle.
    function void tick(ref lsc_ports_t p);
      int candidate [0:1];
      bit stalled;
      p.credit = 0;
      p.rd_issue = 0;
      p.wr_issue = 0;
      p.rd_id = 0;
      p.wr_id = 0;
      p.rddata_valid = 0;
      p.rddata = 0;
      if (in_reset) return;

      // credits
      for (int s = 0; s < 2; s++) begin
        bit allowed;
        bit drawn;
        drawn = rng.chance(50);
        case (credit_policy)
          1: allowed = (cycle % 2) == s;
          2: allowed = drawn;
          3: allowed = 0;
          4: allowed = give[s];
          default: allowed = 1;
        endcase
        if (cycle >= credit_start && owed[s] > 0 && allowed) begin
          p.credit[s] = 1;
          owed[s]--;
        end
      end

      // issue, in order on each subchannel apart from held writes
      stalled = rng.chance(stall_percent);
      if (!(stall_percent > 0 && stalled)) begin
        for (int s = 0; s < 2; s++) begin
          candidate[s] = -1;
          for (int i = 0; i < q.size(); i++) begin
            if (candidate[s] < 0 && q[i].subs[s] && q[i].arrive < cycle && !held(q[i]) && !blocked_by_older(i)) candidate[s] = i;
          end
        end
        if (candidate[0] >= 0 && candidate[0] == candidate[1]) begin
          lsc_sched_cmd c;
          c = q[candidate[0]];
          if (cycle + (c.write ? wr_lead : rd_lat) >= next_free[0] && cycle + (c.write ? wr_lead : rd_lat) >= next_free[1])
            issue(candidate[0], p);
        end else begin
          int order [0:1];
          order[0] = candidate[1] > candidate[0] ? 1 : 0;
          order[1] = 1 - order[0];
          for (int n = 0; n < 2; n++) begin
            int s;
            s = order[n];
            if (candidate[s] >= 0 && q[candidate[s]].subs != 2'b11) begin
              lsc_sched_cmd c;
              c = q[candidate[s]];
              if (cycle + (c.write ? wr_lead : rd_lat) >= next_free[s]) issue(candidate[s], p);
            end
          end
        end
      end

      // read data of this cycle
      for (int s = 0; s < 2; s++) begin
        longint key;
        key = cycle * 2 + s;
        if (read_beat.exists(key)) begin
          p.rddata_valid[s] = 1;
          p.rddata[s] = read_cycle(read_beat[key], s);
          read_beat.delete(key);
        end
      end
    endfunction

    function bit idle();
      return q.size() == 0 && read_beat.size() == 0 && write_beat.size() == 0;
    endfunction
  endclass

endpackage
