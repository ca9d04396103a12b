package lsc_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // GALOIS FIELD

  logic [7:0] gf_exp [0:509];
  int         gf_log [0:255];
  logic [7:0] ind_inv [0:1][0:1];
  logic [7:0] pair_inv [0:3][0:3];
  bit         gf_ready = 0;

  localparam int PAIR_CHECK [0:3] = '{8, 9, 18, 19};

  function automatic logic [7:0] gf_mul_shift(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] x;
    product = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 0) return 8'h00;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  function automatic logic [7:0] gf_alpha(int n);
    return gf_exp[n % 255];
  endfunction

  // Inverse of a small matrix over GF(2^8) by Gauss-Jordan elimination.
  function automatic void gf_invert(int n, ref logic [7:0] m [0:3][0:3], ref logic [7:0] inv [0:3][0:3]);
    logic [7:0] a [0:3][0:7];
    logic [7:0] pivot;
    logic [7:0] factor;
    logic [7:0] swap;
    for (int i = 0; i < n; i++) begin
      for (int j = 0; j < 2 * n; j++) begin
        a[i][j] = (j < n) ? m[i][j] : ((j - n == i) ? 8'h01 : 8'h00);
      end
    end
    for (int col = 0; col < n; col++) begin
      int row = col;
      while (a[row][col] == 0) row++;
      for (int j = 0; j < 2 * n; j++) begin
        swap = a[col][j];
        a[col][j] = a[row][j];
        a[row][j] = swap;
      end
      pivot = a[col][col];
      for (int j = 0; j < 2 * n; j++) a[col][j] = gf_div(a[col][j], pivot);
      for (int i = 0; i < n; i++) begin
        if (i != col && a[i][col] != 0) begin
          factor = a[i][col];
          for (int j = 0; j < 2 * n; j++) a[i][j] = a[i][j] ^ gf_mul(factor, a[col][j]);
        end
      end
    end
    for (int i = 0; i < n; i++) begin
      for (int j = 0; j < n; j++) inv[i][j] = a[i][j + n];
    end
  endfunction

  function automatic void gf_init();
    logic [7:0] x;
    logic [7:0] m [0:3][0:3];
    logic [7:0] inv [0:3][0:3];
    if (gf_ready) return;
    x = 8'h01;
    for (int i = 0; i < 510; i++) begin
      gf_exp[i] = x;
      if (i < 255) gf_log[x] = i;
      x = gf_mul_shift(x, 8'h02);
    end
    gf_log[0] = 0;

    // independent checks at devices 8 and 9
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) m[i][j] = 8'h00;
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) m[i][j] = gf_alpha(i * (8 + j));
    end
    gf_invert(2, m, inv);
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) ind_inv[i][j] = inv[i][j];
    end

    // paired checks at devices 8, 9, 18 and 19
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) m[i][j] = gf_alpha(i * PAIR_CHECK[j]);
    end
    gf_invert(4, m, inv);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) pair_inv[i][j] = inv[i][j];
    end
    gf_ready = 1;
  endfunction

  // SYMBOLS ON DFI

  // Codeword k of a DFI cycle uses beats 2k (low nibble) and 2k+1 (high nibble).
  function automatic logic [7:0] sym_get(logic [319:0] cycle_data, int k, int dev);
    return {cycle_data[40 * (2 * k + 1) + 4 * dev +: 4], cycle_data[40 * (2 * k) + 4 * dev +: 4]};
  endfunction

  function automatic logic [319:0] sym_put(logic [319:0] cycle_data, int k, int dev, logic [7:0] s);
    logic [319:0] result;
    result = cycle_data;
    result[40 * (2 * k) + 4 * dev +: 4] = s[3:0];
    result[40 * (2 * k + 1) + 4 * dev +: 4] = s[7:4];
    return result;
  endfunction

  // Paired device d is subchannel d / 10, device d % 10.
  function automatic logic [7:0] pair_sym_get(logic [639:0] both, int k, int dev);
    return sym_get(both[320 * (dev / 10) +: 320], k, dev % 10);
  endfunction

  function automatic logic [639:0] pair_sym_put(logic [639:0] both, int k, int dev, logic [7:0] s);
    logic [639:0] result;
    result = both;
    result[320 * (dev / 10) +: 320] = sym_put(both[320 * (dev / 10) +: 320], k, dev % 10, s);
    return result;
  endfunction

  function automatic int pair_data_dev(int j);
    return (j < 8) ? j : j + 2;
  endfunction

  // INDEPENDENT RS(10,8)

  function automatic void enc_ind_word(input logic [7:0] data [0:7], output logic [7:0] check [0:1]);
    logic [7:0] partial [0:1];
    for (int i = 0; i < 2; i++) begin
      partial[i] = 8'h00;
      for (int j = 0; j < 8; j++) partial[i] = partial[i] ^ gf_mul(data[j], gf_alpha(i * j));
    end
    for (int j = 0; j < 2; j++) begin
      check[j] = gf_mul(ind_inv[j][0], partial[0]) ^ gf_mul(ind_inv[j][1], partial[1]);
    end
  endfunction

  // A line on one subchannel: [319:0] is the first DFI cycle, [639:320] the second.
  function automatic logic [639:0] enc_ind_line(logic [511:0] line);
    logic [639:0] burst;
    logic [7:0] data [0:7];
    logic [7:0] check [0:1];
    burst = '0;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) data[j] = line[8 * (8 * k + j) +: 8];
      enc_ind_word(data, check);
      for (int j = 0; j < 8; j++) burst[320 * (k / 4) +: 320] = sym_put(burst[320 * (k / 4) +: 320], k % 4, j, data[j]);
      for (int j = 0; j < 2; j++) burst[320 * (k / 4) +: 320] = sym_put(burst[320 * (k / 4) +: 320], k % 4, 8 + j, check[j]);
    end
    return burst;
  endfunction

  // Returns 1 when the codeword is correctable; corrects word in place.
  function automatic bit dec_ind_word(ref logic [7:0] word [0:9], output int dev, output logic [7:0] value);
    logic [7:0] s0;
    logic [7:0] s1;
    s0 = 8'h00;
    s1 = 8'h00;
    dev = -1;
    value = 8'h00;
    for (int d = 0; d < 10; d++) begin
      s0 = s0 ^ word[d];
      s1 = s1 ^ gf_mul(word[d], gf_alpha(d));
    end
    if (s0 == 0 && s1 == 0) return 1;
    if (s0 == 0) return 0;
    for (int d = 0; d < 10; d++) begin
      if (s1 == gf_mul(s0, gf_alpha(d))) dev = d;
    end
    if (dev < 0) return 0;
    value = s0;
    word[dev] = word[dev] ^ s0;
    return 1;
  endfunction

  // An uncorrectable line is returned as received, with no events.
  function automatic void dec_ind_line(input logic [639:0] burst, output logic [511:0] line,
                                       output bit error, output logic [9:0] events);
    logic [7:0] word [0:9];
    logic [511:0] raw;
    int dev;
    logic [7:0] value;
    error = 0;
    events = '0;
    line = '0;
    raw = '0;
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < 10; d++) word[d] = sym_get(burst[320 * (k / 4) +: 320], k % 4, d);
      for (int j = 0; j < 8; j++) raw[8 * (8 * k + j) +: 8] = word[j];
      if (!dec_ind_word(word, dev, value)) error = 1;
      else if (dev >= 0) events[dev] = 1;
      for (int j = 0; j < 8; j++) line[8 * (8 * k + j) +: 8] = word[j];
    end
    if (error) begin
      line = raw;
      events = '0;
    end
  endfunction

  // PAIRED RS(20,16)

  function automatic void enc_pair_word(input logic [7:0] data [0:15], output logic [7:0] check [0:3]);
    logic [7:0] partial [0:3];
    for (int i = 0; i < 4; i++) begin
      partial[i] = 8'h00;
      for (int j = 0; j < 16; j++) partial[i] = partial[i] ^ gf_mul(data[j], gf_alpha(i * pair_data_dev(j)));
    end
    for (int j = 0; j < 4; j++) begin
      check[j] = 8'h00;
      for (int i = 0; i < 4; i++) check[j] = check[j] ^ gf_mul(pair_inv[j][i], partial[i]);
    end
  endfunction

  // A paired line in one DFI cycle: [319:0] subchannel 0, [639:320] subchannel 1.
  function automatic logic [639:0] enc_pair_line(logic [511:0] line, int mapped, bit poison);
    logic [639:0] both;
    logic [7:0] data [0:15];
    logic [7:0] check [0:3];
    int inverted;
    both = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) data[j] = line[8 * (16 * k + j) +: 8];
      enc_pair_word(data, check);
      if (poison) begin
        inverted = 0;
        for (int j = 0; j < 4; j++) begin
          if (PAIR_CHECK[j] != mapped && inverted < 2) begin
            check[j] = ~check[j];
            inverted++;
          end
        end
      end
      for (int j = 0; j < 16; j++) both = pair_sym_put(both, k, pair_data_dev(j), data[j]);
      for (int j = 0; j < 4; j++) both = pair_sym_put(both, k, PAIR_CHECK[j], check[j]);
    end
    return both;
  endfunction

  // Erases the mapped device and corrects one more symbol; never takes j = mapped.
  function automatic bit dec_pair_word(ref logic [7:0] word [0:19], input int mapped, output logic [19:0] corrected);
    logic [7:0] s [0:3];
    logic [7:0] t [0:2];
    logic [7:0] alpha_f;
    logic [7:0] error_j;
    logic [7:0] error_f;
    int found;
    corrected = '0;
    for (int i = 0; i < 4; i++) begin
      s[i] = 8'h00;
      for (int d = 0; d < 20; d++) s[i] = s[i] ^ gf_mul(word[d], gf_alpha(i * d));
    end
    alpha_f = gf_alpha(mapped);
    for (int i = 0; i < 3; i++) t[i] = s[i + 1] ^ gf_mul(alpha_f, s[i]);
    if (t[0] == 0 && t[1] == 0 && t[2] == 0) begin
      if (s[0] != 0) begin
        word[mapped] = word[mapped] ^ s[0];
        corrected[mapped] = 1;
      end
      return 1;
    end
    found = -1;
    if (t[0] != 0) begin
      for (int j = 0; j < 20; j++) begin
        if (j != mapped && t[1] == gf_mul(t[0], gf_alpha(j)) && t[2] == gf_mul(t[1], gf_alpha(j))) found = j;
      end
    end
    if (found < 0) return 0;
    error_j = gf_div(t[0], gf_alpha(found) ^ alpha_f);
    error_f = s[0] ^ error_j;
    word[found] = word[found] ^ error_j;
    corrected[found] = 1;
    if (error_f != 0) begin
      word[mapped] = word[mapped] ^ error_f;
      corrected[mapped] = 1;
    end
    return 1;
  endfunction

  function automatic void dec_pair_line(input logic [639:0] both, input int mapped, output logic [511:0] line,
                                        output bit error, output logic [19:0] events);
    logic [7:0] word [0:19];
    logic [511:0] raw;
    logic [19:0] corrected;
    error = 0;
    events = '0;
    line = '0;
    raw = '0;
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 20; d++) word[d] = pair_sym_get(both, k, d);
      for (int j = 0; j < 16; j++) raw[8 * (16 * k + j) +: 8] = word[pair_data_dev(j)];
      if (!dec_pair_word(word, mapped, corrected)) error = 1;
      else events = events | corrected;
      for (int j = 0; j < 16; j++) line[8 * (16 * k + j) +: 8] = word[pair_data_dev(j)];
    end
    if (error) begin
      line = raw;
      events = '0;
    end
  endfunction

  // PORTS OF ONE CYCLE

  typedef struct {
    bit            req_valid;
    bit            req_write;
    bit [7:0]      req_tag;
    bit [2:0]      req_rank;
    bit [4:0]      req_bank;
    bit [16:0]     req_row;
    bit [6:0]      req_col;
    bit            req_half;
    bit            wd_rsp_valid;
    logic [511:0]  wd_rsp_data;
    bit            cpl_ready;
    bit [1:0]      credit;
    bit [1:0]      rd_issue;
    bit [1:0][5:0] rd_id;
    bit [1:0]      wr_issue;
    bit [1:0][5:0] wr_id;
    bit [1:0]      rddata_valid;
    logic [1:0][319:0] rddata;

    logic          req_ready;
    logic          wd_req_valid;
    logic [7:0]    wd_req_tag;
    logic          cpl_valid;
    logic [7:0]    cpl_tag;
    logic          cpl_write;
    logic          cpl_error;
    logic [511:0]  cpl_data;
    logic [1:0]    cmd_valid;
    logic [1:0]    cmd_write;
    logic [1:0][2:0]  cmd_rank;
    logic [1:0][4:0]  cmd_bank;
    logic [1:0][16:0] cmd_row;
    logic [1:0][6:0]  cmd_col;
    logic [1:0]    cmd_bc8;
    logic [1:0]    cmd_half;
    logic [1:0]    cmd_paired;
    logic [1:0][5:0]  cmd_id;
    logic [1:0]    wrdata_en;
    logic [1:0][319:0] wrdata;
  } lsc_ports_t;

  typedef enum int {FORM_IND = 0, FORM_MERGED = 1, FORM_LONE = 2} form_t;

  // RECORDS

  class lsc_line;
    int           uid;            // acceptance index, -1 for a copy line
    bit           is_copy;
    bit           write;
    bit [7:0]     tag;
    bit [2:0]     rank;
    bit [4:0]     bank;
    bit [16:0]    row;
    bit [6:0]     col;
    bit           half;
    int           slot = -1;
    bit           paired;
    int           dev;
    bit           done;           // decoded, or sent on DFI
    longint       done_cycle;
    longint       first_dfi = -1;
    logic [511:0] data;
    bit           error;
    logic [511:0] wdata;
    bit           wdata_ok;
    longint       first_valid = -1;
    bit           oldest_at_dfi;
    int           copy_index;
  endclass

  class lsc_entry;
    lsc_line  line;
    longint   insert_cycle;
    bit       paired;
    int       dev;
    int       waited;
  endclass

  class lsc_cmd;
    int       id;
    form_t    form;
    bit       write;
    bit       is_copy;
    lsc_line  first;
    lsc_line  second;
    longint   pick_cycle;
    int       dev;
    bit       rd_queued [0:1];
    int       rd_count [0:1];
    logic [319:0] rd_data [0:1][0:1];
    longint   rd_cycle [0:1][0:1];
    bit       noticed [0:1];
    longint   notice_cycle = -1;
  endclass

  class lsc_write_beat;
    lsc_line  line;
    bit       paired;
    int       dev;
    int       part;      // independent: DFI cycle 0 or 1 of the line
  endclass

  // REFERENCE MODEL

  class lsc_model;
    int           queue_depth = 32;
    bit           exact = 1;
    int           wr_lead = 8;
    longint       threshold = 256;
    int           copy_rows = 131072;
    int           copy_columns = 128;
    int           errors;
    bit           reported [string];
    int           max_messages = 20;
    bit           verbose;
    bit           trace;

    lsc_entry     queue [$];
    lsc_entry     pipe [$];
    lsc_line      outstanding [$];
    lsc_cmd       cmd_by_id [0:63];
    lsc_cmd       read_fifo [0:1][$];
    int           credits [0:1];
    int           credits_before [0:1];
    int           accepted;
    int           completed;
    longint       cycle;

    // predicted pick of the previous cycle
    bit           predicted_valid;
    lsc_entry     predicted [$];
    bit           predicted_merge;

    // map words, {rank, bank}
    logic [31:0]  map_word [0:255];

    // write pulls and DFI write data
    lsc_line      pull_due [longint][$];
    lsc_line      pull_fifo [$];
    lsc_line      pulled [longint];
    lsc_write_beat write_beat [longint];

    // completion output, previous cycle
    bit           cpl_hold;
    logic [7:0]   cpl_tag_last;
    logic         cpl_write_last;
    logic         cpl_error_last;
    logic [511:0] cpl_data_last;

    // error events, {rank, device}
    longint       events [0:255];
    longint       events_total;
    int           crossings [$];

    // switch and copy, followed from the ports
    int           rank_state [0:7];   // 0 independent, 1 pending, 2 copying, 3 paired
    int           rank_device [0:7];
    bit           switched [0:7];
    int           second_valid [0:7];
    int           second_device [0:7];
    int           copy_rank = -1;
    int           copy_index;
    int           copy_total;
    longint       copy_last_cycle = -1000;
    lsc_line      copy_line [0:1];
    bit           copy_read_seen [0:1];
    longint       copy_write_notice = -1;
    lsc_cmd       copy_write_last;    // holds slots 62 and 63 until its lines are taken
    longint       copy_write_dfi [$];
    logic [31:0]  irq_expected;
    logic [31:0]  poison_address;
    int           switches_done;
    int           poisoned_lines;
    int           flips;
    int           copy_reads_passing;
    int           accepted_at_flip;
    longint       accept_history_cycle [$];
    lsc_line      accept_history_line [$];

    // statistics
    int           picks;
    int           merges;
    int           lone_picks;
    longint       max_latency = -1;
    longint       ready_low_cycle = -1;
    int           latency_samples;
    int           paired_wait_max;

    function new();
      gf_init();
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages) $display("ERROR: cycle %0d model: %s", cycle, text);
    endfunction

    // Reports a standing condition once, and counts every cycle it holds.
    function void fail_once(string key, string text);
      errors++;
      if (!reported.exists(key)) begin
        reported[key] = 1;
        $display("ERROR: cycle %0d model: %s", cycle, text);
      end
    endfunction

    function void note(string text);
      if (verbose) $display("note: cycle %0d model: %s", cycle, text);
    endfunction

    function void reset();
      queue.delete();
      pipe.delete();
      outstanding.delete();
      for (int i = 0; i < 64; i++) cmd_by_id[i] = null;
      for (int s = 0; s < 2; s++) begin
        read_fifo[s].delete();
        credits[s] = 0;
        credits_before[s] = 0;
      end
      predicted_valid = 0;
      predicted.delete();
      predicted_merge = 0;
      for (int i = 0; i < 256; i++) map_word[i] = '0;
      pull_due.delete();
      pull_fifo.delete();
      pulled.delete();
      write_beat.delete();
      cpl_hold = 0;
      for (int i = 0; i < 256; i++) events[i] = 0;
      events_total = 0;
      crossings.delete();
      for (int r = 0; r < 8; r++) begin
        rank_state[r] = 0;
        rank_device[r] = 0;
        switched[r] = 0;
        second_valid[r] = 0;
        second_device[r] = 0;
      end
      copy_rank = -1;
      copy_index = 0;
      copy_last_cycle = -1000;
      copy_read_seen[0] = 0;
      copy_read_seen[1] = 0;
      copy_write_last = null;
      copy_write_dfi.delete();
      irq_expected = '0;
      poison_address = '0;
      wr_lead = 8;
      threshold = 256;
      copy_rows = 131072;
      copy_columns = 128;
    endfunction

    // CONFIGURATION SEEN AT THE REGISTER PORT

    function void write_map(int address, logic [31:0] word);
      map_word[address] = word;
      if (word[1:0] == 2) begin
        rank_state[address / 32] = 3;
        rank_device[address / 32] = word[6:2];
      end
    endfunction

    // A switch request from a threshold crossing or a SWITCH write.
    function void switch_request(int rank, int dev, bit crossing);
      if (rank_state[rank] == 0) begin
        rank_state[rank] = 1;
        rank_device[rank] = dev;
        if (crossing) irq_expected[0] = 1;
        note($sformatf("switch pending for rank %0d device %0d", rank, dev));
      end else if (rank_state[rank] >= 2 && dev != rank_device[rank]) begin
        second_valid[rank] = 1;
        second_device[rank] = dev;
        irq_expected[2] = 1;
        note($sformatf("second device %0d on rank %0d", dev, rank));
      end
    endfunction

    // HELPERS

    function bit same_line(lsc_line a, lsc_line b);
      return a.rank == b.rank && a.bank == b.bank && a.row == b.row && a.col == b.col && a.half == b.half;
    endfunction

    function bit buddies(lsc_line a, lsc_line b);
      return a.rank == b.rank && a.bank == b.bank && a.row == b.row && a.col == b.col && a.half != b.half;
    endfunction

    function string line_text(lsc_line l);
      return $sformatf("%s%s tag %02x r%0d b%0d row %0d col %0d h%0d", l.is_copy ? "copy " : "",
                       l.write ? "write" : "read", l.tag, l.rank, l.bank, l.row, l.col, l.half);
    endfunction

    // Index of a column pair in the copy walk, -1 when it is not copied.
    function int walk_index(lsc_line l);
      if (l.row >= copy_rows || l.col >= copy_columns) return -1;
      return (int'(l.bank) * copy_rows + int'(l.row)) * copy_columns + int'(l.col);
    endfunction

    // Mode of a line at this moment: 0 independent, 1 paired, 2 blocked by the copy.
    function int region(lsc_line l, output int dev);
      int index;
      logic [31:0] word;
      dev = rank_device[l.rank];
      if (rank_state[l.rank] == 2 && copy_rank == l.rank) begin
        index = walk_index(l);
        if (index < 0) begin
          // never copied: follows the row in copy
          int bank_now;
          int row_now;
          bank_now = copy_index / (copy_rows * copy_columns);
          row_now = (copy_index / copy_columns) % copy_rows;
          if (l.bank < bank_now) return 1;
          if (l.bank == bank_now && l.row < row_now) return 1;
          return 0;
        end
        if (index < copy_index) return 1;
        if (index == copy_index) return 2;
        return 0;
      end
      word = map_word[{l.rank, l.bank}];
      dev = word[6:2];
      if (word[1:0] == 2) return 1;
      return 0;
    endfunction

    function bit [1:0] need(lsc_entry e);
      if (e.paired) return 2'b11;
      return e.line.half ? 2'b10 : 2'b01;
    endfunction

    // PICK PREDICTION

    function void predict_pick();
      int n;
      bit ready [$];
      int oldest;
      int chosen;
      bit [1:0] available;
      bit [1:0] reserved;
      predicted.delete();
      predicted_valid = 0;
      predicted_merge = 0;
      n = queue.size();
      for (int i = 0; i < n; i++) begin
        bit r;
        r = 1;
        for (int j = 0; j < i; j++) begin
          if (same_line(queue[j].line, queue[i].line)) r = 0;
        end
        ready.push_back(r);
      end
      available = {credits[1] > 0, credits[0] > 0};
      oldest = -1;
      for (int i = 0; i < n; i++) begin
        if (ready[i] && oldest < 0) oldest = i;
      end
      if (oldest < 0) return;
      chosen = -1;
      if ((need(queue[oldest]) & ~available) == 0) begin
        chosen = oldest;
      end else begin
        reserved = need(queue[oldest]);
        for (int i = oldest + 1; i < n; i++) begin
          if (chosen < 0 && ready[i] && (need(queue[i]) & ~available) == 0 && (need(queue[i]) & reserved) == 0) chosen = i;
        end
      end
      if (chosen != oldest && queue[oldest].paired) begin
        queue[oldest].waited++;
        if (queue[oldest].waited > paired_wait_max) paired_wait_max = queue[oldest].waited;
      end
      if (chosen < 0) return;
      predicted_valid = 1;
      predicted.push_back(queue[chosen]);
      if (queue[chosen].paired) begin
        for (int i = 0; i < n; i++) begin
          if (i != chosen && ready[i] && queue[i].paired && queue[i].line.write == queue[chosen].line.write &&
              buddies(queue[i].line, queue[chosen].line)) begin
            if (!predicted_merge) begin
              predicted.push_back(queue[i]);
              predicted_merge = 1;
            end
          end
        end
      end
    endfunction

    // Expected command outputs of the predicted pick.
    function string predicted_text();
      lsc_entry e;
      if (!predicted_valid) return "no command";
      e = predicted[0];
      if (predicted_merge) return $sformatf("requests %0d and %0d merged, %s", e.line.uid, predicted[1].line.uid, line_text(e.line));
      return $sformatf("request %0d%s, %s", e.line.uid, e.paired ? " lone paired" : "", line_text(e.line));
    endfunction

    // OBSERVED COMMANDS

    // Oldest queued entry to a line; -2 when that entry entered the queue after the pick cycle.
    function int find_entry(bit [2:0] rank, bit [4:0] bank, bit [16:0] row, bit [6:0] col, bit half);
      for (int i = 0; i < queue.size(); i++) begin
        lsc_line l;
        l = queue[i].line;
        if (l.rank == rank && l.bank == bank && l.row == row && l.col == col && l.half == half)
          return (queue[i].insert_cycle <= cycle - 2) ? i : -2;
      end
      return -1;
    endfunction

    function void observe_commands(lsc_ports_t p);
      bit [1:0] v;
      int sub;
      form_t form;
      bit write;
      bit [2:0] rank;
      bit [4:0] bank;
      bit [16:0] row;
      bit [6:0] col;
      bit half;
      int id;
      bit [1:0] used;
      lsc_cmd cmd;
      int index [0:1];
      lsc_entry picked [$];
      string text;

      v = p.cmd_valid;
      if (trace && v != 0)
        $display("trace: cycle %0d command sub %b write %b r%0d b%0d row %0d col %0d bc8 %b half %b paired %b id %0d", cycle, v,
                 p.cmd_write[v[0] ? 0 : 1], p.cmd_rank[v[0] ? 0 : 1], p.cmd_bank[v[0] ? 0 : 1], p.cmd_row[v[0] ? 0 : 1],
                 p.cmd_col[v[0] ? 0 : 1], p.cmd_bc8[v[0] ? 0 : 1], p.cmd_half[v[0] ? 0 : 1], p.cmd_paired[v[0] ? 0 : 1],
                 p.cmd_id[v[0] ? 0 : 1]);
      if ($isunknown(p.cmd_valid)) begin
        fail("sch_cmd_valid is unknown");
        return;
      end

      // compare with the prediction
      if (exact) begin
        if (!predicted_valid && v != 0) fail("command at the scheduler port where the model picks none");
        if (predicted_valid && v == 0) fail($sformatf("no command at the scheduler port, model picked %s", predicted_text()));
      end
      if (v == 0) return;

      // decode the command form
      if (v == 2'b11) begin
        sub = 0;
        if (p.cmd_write[0] !== p.cmd_write[1] || p.cmd_rank[0] !== p.cmd_rank[1] || p.cmd_bank[0] !== p.cmd_bank[1] ||
            p.cmd_row[0] !== p.cmd_row[1] || p.cmd_col[0] !== p.cmd_col[1] || p.cmd_bc8[0] !== p.cmd_bc8[1] ||
            p.cmd_half[0] !== p.cmd_half[1] || p.cmd_paired[0] !== p.cmd_paired[1] || p.cmd_id[0] !== p.cmd_id[1])
          fail("commands on both subchannels differ in a field");
        if (p.cmd_paired[0] !== 1'b1) fail("commands in one cycle on both subchannels without cmd_paired");
        form = p.cmd_bc8[0] ? FORM_LONE : FORM_MERGED;
        if (form == FORM_MERGED && p.cmd_half[0] !== 1'b0) fail("merged command with cmd_half set");
        used = 2'b11;
      end else begin
        sub = v[1] ? 1 : 0;
        form = FORM_IND;
        if (p.cmd_paired[sub] !== 1'b0) fail($sformatf("paired command on subchannel %0d alone", sub));
        if (p.cmd_bc8[sub] !== 1'b0) fail($sformatf("independent command on subchannel %0d with cmd_bc8", sub));
        if (p.cmd_half[sub] !== sub[0]) fail($sformatf("independent command on subchannel %0d with cmd_half %b", sub, p.cmd_half[sub]));
        used = v;
      end
      if ($isunknown({p.cmd_write[sub], p.cmd_rank[sub], p.cmd_bank[sub], p.cmd_row[sub], p.cmd_col[sub],
                      p.cmd_bc8[sub], p.cmd_half[sub], p.cmd_paired[sub], p.cmd_id[sub]})) begin
        fail("command field unknown");
        return;
      end
      write = p.cmd_write[sub];
      rank = p.cmd_rank[sub];
      bank = p.cmd_bank[sub];
      row = p.cmd_row[sub];
      col = p.cmd_col[sub];
      half = (form == FORM_IND) ? sub[0] : p.cmd_half[sub];
      id = p.cmd_id[sub];

      // credits of the pick cycle
      for (int s = 0; s < 2; s++) begin
        if (used[s] && credits_before[s] < 1) fail($sformatf("pick without a credit on subchannel %0d", s));
        if (used[s]) credits[s]--;
      end
      picks++;

      // copy commands
      if (id >= 62) begin
        if (exact) fail($sformatf("copy command id %0d in a run without a switch", id));
        observe_copy(form, write, rank, bank, row, col, half, id);
        return;
      end

      // request commands
      cmd = new();
      cmd.id = id;
      cmd.form = form;
      cmd.write = write;
      cmd.pick_cycle = cycle - 1;
      index[0] = find_entry(rank, bank, row, col, (form == FORM_MERGED) ? 1'b0 : half);
      index[1] = (form == FORM_MERGED) ? find_entry(rank, bank, row, col, 1'b1) : -1;
      text = $sformatf("%s r%0d b%0d row %0d col %0d h%0d %s", write ? "write" : "read", rank, bank, row, col, half,
                       form == FORM_IND ? "independent" : (form == FORM_MERGED ? "merged" : "lone paired"));
      if (index[0] == -2 || (form == FORM_MERGED && index[1] == -2)) begin
        fail($sformatf("command %s picked before its request entered the queue", text));
        return;
      end
      if (index[0] < 0 || (form == FORM_MERGED && index[1] < 0)) begin
        fail($sformatf("command %s matches no queued request", text));
        return;
      end
      picked.push_back(queue[index[0]]);
      if (form == FORM_MERGED) picked.push_back(queue[index[1]]);

      if (exact && predicted_valid) begin
        bit same;
        same = (predicted.size() == picked.size());
        if (same) begin
          for (int i = 0; i < picked.size(); i++) begin
            bit found;
            found = 0;
            foreach (predicted[j]) if (predicted[j] == picked[i]) found = 1;
            if (!found) same = 0;
          end
        end
        if (!same) fail($sformatf("command %s, model picked %s", text, predicted_text()));
      end

      foreach (picked[i]) begin
        lsc_entry e;
        int dev;
        int mode;
        e = picked[i];
        if (e.line.write != write) fail($sformatf("command %s against a queued %s of the same line", text, e.line.write ? "write" : "read"));
        if (!exact) begin
          mode = region(e.line, dev);
          if (switched[e.line.rank] && walk_index(e.line) < 0) mode = (form != FORM_IND);
          if (mode == 2) fail($sformatf("command %s picked while its column pair is in copy", text));
          if (rank_state[e.line.rank] == 1 && form != FORM_IND) fail($sformatf("paired command %s for a rank that is waiting to switch", text));
          else if (mode == 1 && form == FORM_IND)
            fail($sformatf("independent command %s to a paired line", text));
          else if (mode == 0 && form != FORM_IND && rank_state[e.line.rank] != 1)
            fail($sformatf("paired command %s to an independent line", text));
          e.paired = (form != FORM_IND);
          e.dev = dev;
        end else if (e.paired != (form != FORM_IND)) begin
          fail($sformatf("command %s for an entry inserted %s", text, e.paired ? "paired" : "independent"));
        end
        e.line.paired = (form != FORM_IND);
        e.line.dev = e.dev;
      end

      // a lone paired pick with a ready buddy must merge
      if (form == FORM_LONE) begin
        int b;
        b = find_entry(rank, bank, row, col, !half);
        // Look-up holds during a switch or a copy may delay an insertion by a few cycles.
        if (b >= 0 && !exact && switch_busy() && queue[b].insert_cycle > cycle - 6) b = -1;
        if (b >= 0 && queue[b].line.write == write && queue[b].paired && !queue[b].line.is_copy)
          fail($sformatf("lone paired command %s (request %0d) while its buddy (request %0d, in the queue since cycle %0d) is ready",
                         text, picked[0].line.uid, queue[b].line.uid, queue[b].insert_cycle + 1));
      end

      // take the picked entries out of the queue
      foreach (picked[i]) begin
        for (int j = 0; j < queue.size(); j++) begin
          if (queue[j] == picked[i]) begin
            queue.delete(j);
            break;
          end
        end
      end
      if (form == FORM_MERGED) merges++;
      if (form == FORM_LONE) lone_picks++;

      cmd.first = picked[0].line;
      cmd.second = (form == FORM_MERGED) ? picked[1].line : null;
      cmd.dev = picked[0].dev;
      claim_slot(cmd);
    endfunction

    function void claim_slot(lsc_cmd cmd);
      foreach (outstanding[i]) begin
        if (outstanding[i] != cmd.first && outstanding[i].slot == cmd.id)
          fail_once("slot", $sformatf("command id %0d is the slot of a request that has not completed", cmd.id));
      end
      cmd.first.slot = cmd.id;
      cmd_by_id[cmd.id] = cmd;
    endfunction

    // COPY COMMANDS

    function bit switch_busy();
      if (copy_rank >= 0 || cycle - copy_last_cycle < 16) return 1;
      for (int r = 0; r < 8; r++) if (rank_state[r] == 1) return 1;
      return 0;
    endfunction

    function void walk_address(int index, output bit [4:0] bank, output bit [16:0] row, output bit [6:0] col);
      bank = index / (copy_rows * copy_columns);
      row = (index / copy_columns) % copy_rows;
      col = index % copy_columns;
    endfunction

    function void observe_copy(form_t form, bit write, bit [2:0] rank, bit [4:0] bank, bit [16:0] row, bit [6:0] col, bit half, int id);
      bit [4:0] want_bank;
      bit [16:0] want_row;
      bit [6:0] want_col;
      lsc_cmd cmd;
      if (copy_rank < 0) begin
        int lowest;
        lowest = -1;
        for (int r = 7; r >= 0; r--) if (rank_state[r] == 1) lowest = r;
        if (lowest < 0) begin
          fail($sformatf("copy command for rank %0d with no switch pending", rank));
          return;
        end
        if (rank != lowest) fail($sformatf("copy starts on rank %0d, lowest pending rank is %0d", rank, lowest));
        copy_rank = rank;
        rank_state[rank] = 2;
        switched[rank] = 1;
        copy_index = 0;
        copy_total = 32 * copy_rows * copy_columns;
        copy_read_seen[0] = 0;
        copy_read_seen[1] = 0;
        for (int b = 0; b < 32; b++) map_word[{rank[2:0], b[4:0]}] = {7'd0, 18'd0, rank_device[rank][4:0], 2'd1};
        note($sformatf("copy of rank %0d device %0d starts", rank, rank_device[rank]));
      end
      if (rank != copy_rank) fail($sformatf("copy command for rank %0d while rank %0d is copied", rank, copy_rank));
      walk_address(copy_index, want_bank, want_row, want_col);
      if (bank != want_bank || row != want_row || col != want_col)
        fail($sformatf("copy command to b%0d row %0d col %0d, copy position is b%0d row %0d col %0d",
                       bank, row, col, want_bank, want_row, want_col));
      copy_last_cycle = cycle;

      // Slots 62 and 63 are taken again only after the last copy write has
      // read its lines from them, in its pull cycles D - 5 and D - 4. This
      // holds across ranks, when the write was the last of the previous copy.
      if (copy_write_last != null) begin
        lsc_line last;
        string kind;
        last = copy_write_last.first;
        kind = write ? "write" : "read";
        if (id == 62 && copy_write_last.notice_cycle < 0)
          fail($sformatf("copy %s with id 62 while the copy write of r%0d b%0d row %0d col %0d with that id waits for its notice",
                         kind, last.rank, last.bank, last.row, last.col));
        if (!write && (copy_write_last.notice_cycle < 0 || cycle <= copy_write_last.notice_cycle + wr_lead - 4))
          fail($sformatf("copy read with id %0d before the copy write of r%0d b%0d row %0d col %0d took its lines from slots 62 and 63",
                         id, last.rank, last.bank, last.row, last.col));
      end

      cmd = new();
      cmd.id = id;
      cmd.form = form;
      cmd.write = write;
      cmd.is_copy = 1;
      cmd.pick_cycle = cycle - 1;
      cmd.dev = rank_device[rank];
      if (!write) begin
        if (form != FORM_IND) fail("copy read that is not independent");
        if (id != 62 + half) fail($sformatf("copy read of half %0d with id %0d", half, id));
        if (copy_read_seen[half]) fail($sformatf("second copy read of half %0d for one column pair", half));
        if (copy_write_notice < 0 && copy_index > 0) fail("copy read before the previous copy write was announced");
        for (int i = 0; i < queue.size(); i++) begin
          if (queue[i].line.rank == rank && queue[i].line.bank == bank && queue[i].line.row == row &&
              queue[i].line.col == col && queue[i].line.half == half) begin
            copy_reads_passing++;
            break;
          end
        end
        copy_read_seen[half] = 1;
        copy_line[half] = new();
        copy_line[half].uid = -1;
        copy_line[half].is_copy = 1;
        copy_line[half].rank = rank;
        copy_line[half].bank = bank;
        copy_line[half].row = row;
        copy_line[half].col = col;
        copy_line[half].half = half;
        copy_line[half].copy_index = copy_index;
        copy_line[half].slot = id;
        cmd.first = copy_line[half];
        cmd_by_id[id] = cmd;
      end else begin
        if (form != FORM_MERGED) fail("copy write that is not a merged paired command");
        if (id != 62) fail($sformatf("copy write with id %0d", id));
        if (!copy_read_seen[0] || !copy_read_seen[1]) fail("copy write before both copy reads");
        else if (!copy_line[0].done || !copy_line[1].done) fail("copy write picked before both copy lines were decoded");
        if (copy_read_seen[0] && copy_read_seen[1]) begin
          cmd.first = copy_line[0];
          cmd.second = copy_line[1];
          cmd_by_id[62] = cmd;
          copy_write_last = cmd;
          if (copy_line[0].error || copy_line[1].error) begin
            poison_address = {col, row, bank, rank};
            irq_expected[3] = 1;
            poisoned_lines += copy_line[0].error + copy_line[1].error;
          end
        end
        foreach (accept_history_cycle[i]) begin
          if (accept_history_cycle[i] == cycle - 1 && accept_history_line[i].rank == rank &&
              walk_index(accept_history_line[i]) >= copy_index && walk_index(accept_history_line[i]) <= copy_index + 1)
            accepted_at_flip++;
        end
        copy_write_notice = -1;
        copy_read_seen[0] = 0;
        copy_read_seen[1] = 0;
        flips++;
        copy_index++;
        if (copy_index % (copy_rows * copy_columns) == 0) begin
          map_word[{rank, bank}] = {7'd0, 18'(copy_rows), rank_device[rank][4:0], 2'd2};
        end
        if (copy_index == copy_total) begin
          rank_state[rank] = 3;
          irq_expected[1] = 1;
          copy_rank = -1;
          switches_done++;
          note($sformatf("copy of rank %0d done", rank));
        end
      end
    endfunction

    // ISSUE NOTICES

    function void observe_issues(lsc_ports_t p);
      for (int s = 0; s < 2; s++) begin
        if (p.rd_issue[s]) begin
          lsc_cmd cmd;
          bit usable;
          cmd = cmd_by_id[p.rd_id[s]];
          usable = (cmd != null);
          if (usable) usable = !cmd.write && !cmd.rd_queued[s] && !(cmd.form == FORM_IND && cmd.first.half != s);
          if (!usable)
            note($sformatf("read notice for id %0d on subchannel %0d ignored", p.rd_id[s], s));
          else begin
            cmd.rd_queued[s] = 1;
            read_fifo[s].push_back(cmd);
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (p.wr_issue[s]) begin
          lsc_cmd cmd;
          bit usable;
          cmd = cmd_by_id[p.wr_id[s]];
          usable = (cmd != null);
          if (usable) usable = cmd.write && !cmd.noticed[s] && !(cmd.form == FORM_IND && cmd.first.half != s);
          if (!usable)
            note($sformatf("write notice for id %0d on subchannel %0d ignored", p.wr_id[s], s));
          else begin
            cmd.noticed[s] = 1;
            if (cmd.notice_cycle < 0) begin
              cmd.notice_cycle = cycle;
              schedule_write(cmd);
            end else if (cmd.notice_cycle != cycle) begin
              fail($sformatf("paired write id %0d noticed in different cycles", cmd.id));
            end
          end
        end
      end
    endfunction

    function void put_beat(longint at, int s, lsc_line line, bit paired, int dev, int part);
      lsc_write_beat b;
      longint key;
      key = at * 2 + s;
      if (write_beat.exists(key)) fail($sformatf("two writes share DFI cycle %0d on subchannel %0d", at, s));
      b = new();
      b.line = line;
      b.paired = paired;
      b.dev = dev;
      b.part = part;
      write_beat[key] = b;
    endfunction

    function void add_pull(longint at, lsc_line line);
      pull_due[at].push_back(line);
    endfunction

    function void schedule_write(lsc_cmd cmd);
      longint d;
      d = cycle + wr_lead;
      cmd.first.done = 1;
      if (cmd.second != null) cmd.second.done = 1;
      if (cmd.is_copy) copy_write_notice = cycle;
      case (cmd.form)
        FORM_IND: begin
          put_beat(d, cmd.first.half, cmd.first, 0, 0, 0);
          put_beat(d + 1, cmd.first.half, cmd.first, 0, 0, 1);
          cmd.first.done_cycle = d + 1;
          add_pull(d - 5, cmd.first);
        end
        FORM_MERGED: begin
          for (int s = 0; s < 2; s++) begin
            put_beat(d, s, cmd.first, 1, cmd.dev, 0);
            put_beat(d + 1, s, cmd.second, 1, cmd.dev, 0);
          end
          cmd.first.done_cycle = d;
          cmd.second.done_cycle = d + 1;
          if (cmd.is_copy) begin
            copy_write_dfi.push_back(d);
            copy_write_dfi.push_back(d + 1);
          end else begin
            add_pull(d - 5, cmd.first);
            add_pull(d - 4, cmd.second);
          end
        end
        FORM_LONE: begin
          for (int s = 0; s < 2; s++) put_beat(d, s, cmd.first, 1, cmd.dev, 0);
          cmd.first.done_cycle = d;
          add_pull(d - 5, cmd.first);
        end
      endcase
    endfunction

    // WRITE PULLS AND DFI WRITE DATA

    function void check_pulls(lsc_ports_t p);
      lsc_line expected;
      if (pull_due.exists(cycle)) begin
        for (int i = 0; i < pull_due[cycle].size(); i++) pull_fifo.push_back(pull_due[cycle][i]);
        pull_due.delete(cycle);
      end
      expected = null;
      if (pull_fifo.size() > 0) expected = pull_fifo.pop_front();
      if ($isunknown(p.wd_req_valid)) fail("wd_req_valid is unknown");
      else if (expected == null && p.wd_req_valid) fail($sformatf("write pull of tag %02x where none is due", p.wd_req_tag));
      else if (expected != null && !p.wd_req_valid) fail($sformatf("no write pull, %s is due", line_text(expected)));
      else if (expected != null) begin
        if (p.wd_req_tag !== expected.tag) fail($sformatf("write pull of tag %02x, %s is due", p.wd_req_tag, line_text(expected)));
      end
      if (expected != null) pulled[cycle] = expected;

      // data returned two cycles after the pull
      if (pulled.exists(cycle - 2)) begin
        lsc_line l;
        l = pulled[cycle - 2];
        pulled.delete(cycle - 2);
        if (!p.wd_rsp_valid) fail("no write data two cycles after a pull");
        l.wdata = p.wd_rsp_data;
        l.wdata_ok = 1;
      end
    endfunction

    function void check_write_data(lsc_ports_t p);
      for (int s = 0; s < 2; s++) begin
        longint key;
        bit due;
        key = cycle * 2 + s;
        due = write_beat.exists(key);
        if ($isunknown(p.wrdata_en[s])) fail($sformatf("dfi%0d_wrdata_en is unknown", s));
        else if (p.wrdata_en[s] && !due) fail($sformatf("dfi%0d_wrdata_en where no write data is due", s));
        else if (!p.wrdata_en[s] && due) fail($sformatf("dfi%0d_wrdata_en low, %s is due", s, line_text(write_beat[key].line)));
        else if (due) begin
          lsc_write_beat b;
          logic [511:0] data;
          logic [319:0] expected;
          b = write_beat[key];
          if (b.line.is_copy) data = b.line.data;
          else data = b.line.wdata;
          if (!b.line.is_copy && !b.line.wdata_ok) fail($sformatf("write data of %s was never pulled", line_text(b.line)));
          if (b.paired) begin
            logic [639:0] both;
            both = enc_pair_line(data, b.dev, b.line.is_copy && b.line.error);
            expected = both[320 * s +: 320];
          end else begin
            logic [639:0] burst;
            burst = enc_ind_line(data);
            expected = burst[320 * b.part +: 320];
          end
          if (p.wrdata[s] !== expected) begin
            int bad;
            bad = -1;
            for (int beat = 7; beat >= 0; beat--) if (p.wrdata[s][40 * beat +: 40] !== expected[40 * beat +: 40]) bad = beat;
            fail($sformatf("dfi%0d_wrdata of %s%s differs from beat %0d: got %010x expected %010x", s, line_text(b.line),
                           b.paired ? " paired" : "", bad, p.wrdata[s][40 * bad +: 40], expected[40 * bad +: 40]));
          end
        end
        if (due) write_beat.delete(key);
      end
    endfunction

    // DFI READ DATA AND DECODE

    function void count_events(lsc_line l, int first_dev, logic [19:0] found);
      for (int d = 0; d < 20; d++) begin
        if (found[d]) begin
          int index;
          index = {l.rank, 5'(first_dev + d)};
          if (events[index] < threshold && events[index] + 1 >= threshold) begin
            crossings.push_back(index);
            switch_request(l.rank, first_dev + d, 1);
          end
          events[index]++;
          events_total++;
        end
      end
    endfunction

    function void finish_line(lsc_line l, logic [511:0] data, bit error, longint first);
      l.data = data;
      l.error = error;
      l.done = 1;
      l.done_cycle = cycle;
      l.first_dfi = first;
      l.oldest_at_dfi = (outstanding.size() > 0 && outstanding[0] == l);
    endfunction

    function void decode_read(lsc_cmd cmd);
      logic [511:0] data;
      bit error;
      logic [9:0] ind_events;
      logic [19:0] pair_events;
      case (cmd.form)
        FORM_IND: begin
          int h;
          h = cmd.first.half;
          dec_ind_line({cmd.rd_data[h][1], cmd.rd_data[h][0]}, data, error, ind_events);
          finish_line(cmd.first, data, error, cmd.rd_cycle[h][0]);
          count_events(cmd.first, 10 * h, {10'd0, ind_events});
        end
        FORM_MERGED: begin
          dec_pair_line({cmd.rd_data[1][0], cmd.rd_data[0][0]}, cmd.dev, data, error, pair_events);
          finish_line(cmd.first, data, error, cmd.rd_cycle[0][0]);
          cmd.first.done_cycle = cmd.rd_cycle[0][0];
          count_events(cmd.first, 0, pair_events);
          dec_pair_line({cmd.rd_data[1][1], cmd.rd_data[0][1]}, cmd.dev, data, error, pair_events);
          finish_line(cmd.second, data, error, cmd.rd_cycle[0][1]);
          count_events(cmd.second, 0, pair_events);
        end
        FORM_LONE: begin
          dec_pair_line({cmd.rd_data[1][0], cmd.rd_data[0][0]}, cmd.dev, data, error, pair_events);
          finish_line(cmd.first, data, error, cmd.rd_cycle[0][0]);
          count_events(cmd.first, 0, pair_events);
        end
      endcase
    endfunction

    function void observe_read_data(lsc_ports_t p);
      lsc_cmd ready [$];
      for (int s = 0; s < 2; s++) begin
        if (p.rddata_valid[s]) begin
          if (read_fifo[s].size() == 0) note($sformatf("DFI read data on subchannel %0d with no read outstanding", s));
          else begin
            lsc_cmd cmd;
            int cycles;
            cmd = read_fifo[s][0];
            cmd.rd_data[s][cmd.rd_count[s]] = p.rddata[s];
            cmd.rd_cycle[s][cmd.rd_count[s]] = cycle;
            cmd.rd_count[s]++;
            cycles = (cmd.form == FORM_LONE) ? 1 : 2;
            if (cmd.rd_count[s] == cycles) begin
              void'(read_fifo[s].pop_front());
              if (cmd.form == FORM_IND || cmd.rd_count[0] == cycles && cmd.rd_count[1] == cycles) ready.push_back(cmd);
            end
          end
        end
      end
      foreach (ready[i]) begin
        if (ready[i].form != FORM_IND && (ready[i].rd_cycle[0][0] != ready[i].rd_cycle[1][0]))
          fail($sformatf("paired read id %0d arrived in different cycles on the subchannels", ready[i].id));
        decode_read(ready[i]);
      end
    endfunction

    // COMPLETIONS

    function bit copy_write_between(longint first, longint last);
      foreach (copy_write_dfi[i]) if (copy_write_dfi[i] >= first && copy_write_dfi[i] <= last) return 1;
      return 0;
    endfunction

    function void check_completion(lsc_ports_t p);
      lsc_line head;
      if ($isunknown(p.cpl_valid)) begin
        fail("cpl_valid is unknown");
        return;
      end
      if (cpl_hold) begin
        if (!p.cpl_valid) fail("cpl_valid dropped while cpl_ready was low");
        else if (p.cpl_tag !== cpl_tag_last || p.cpl_write !== cpl_write_last || p.cpl_error !== cpl_error_last ||
                 p.cpl_data !== cpl_data_last) fail("completion outputs changed while cpl_ready was low");
      end
      cpl_hold = 0;
      if (!p.cpl_valid) return;
      cpl_tag_last = p.cpl_tag;
      cpl_write_last = p.cpl_write;
      cpl_error_last = p.cpl_error;
      cpl_data_last = p.cpl_data;
      cpl_hold = !p.cpl_ready;
      if (outstanding.size() == 0) begin
        fail("cpl_valid with no request outstanding");
        return;
      end
      head = outstanding[0];
      if (head.first_valid < 0) begin
        head.first_valid = cycle;
        if (!head.done || head.done_cycle >= cycle)
          fail($sformatf("completion of %s before its data %s", line_text(head), head.write ? "went out on DFI" : "was decoded"));
        if (!head.write && head.done && head.oldest_at_dfi && ready_low_cycle < head.first_dfi && !copy_write_between(head.first_dfi, cycle)) begin
          latency_samples++;
          if (cycle - head.first_dfi > max_latency) max_latency = cycle - head.first_dfi;
          if (cycle - head.first_dfi > 9)
            fail($sformatf("read latency %0d cycles from DFI to cpl_valid for %s", cycle - head.first_dfi, line_text(head)));
        end
      end
      if ($isunknown({p.cpl_tag, p.cpl_write, p.cpl_error}) || $isunknown(p.cpl_data)) fail("completion field unknown");
      if (p.cpl_tag !== head.tag || p.cpl_write !== head.write)
        fail($sformatf("completion tag %02x %s, expected %s (request %0d)", p.cpl_tag, p.cpl_write ? "write" : "read",
                       line_text(head), head.uid));
      else if (head.write && (p.cpl_error !== 1'b0 || p.cpl_data !== '0))
        fail($sformatf("write completion of tag %02x with error %b or nonzero data", head.tag, p.cpl_error));
      else if (!head.write && p.cpl_error !== head.error)
        fail($sformatf("completion of %s with cpl_error %b, expected %b", line_text(head), p.cpl_error, head.error));
      else if (!head.write && p.cpl_data !== head.data) begin
        int bad;
        bad = -1;
        for (int b = 63; b >= 0; b--) if (p.cpl_data[8 * b +: 8] !== head.data[8 * b +: 8]) bad = b;
        fail($sformatf("completion data of %s differs from byte %0d: got %02x expected %02x", line_text(head), bad,
                       p.cpl_data[8 * bad +: 8], head.data[8 * bad +: 8]));
      end
      if (p.cpl_ready) begin
        void'(outstanding.pop_front());
        completed++;
      end
    endfunction

    // ACCEPTANCE AND INSERTION

    function void accept(lsc_ports_t p);
      lsc_line l;
      lsc_entry e;
      if (trace) $display("trace: cycle %0d accept %0d %s tag %02x r%0d b%0d row %0d col %0d h%0d", cycle, accepted,
                          p.req_write ? "write" : "read", p.req_tag, p.req_rank, p.req_bank, p.req_row, p.req_col, p.req_half);
      l = new();
      l.uid = accepted++;
      l.write = p.req_write;
      l.tag = p.req_tag;
      l.rank = p.req_rank;
      l.bank = p.req_bank;
      l.row = p.req_row;
      l.col = p.req_col;
      l.half = p.req_half;
      outstanding.push_back(l);
      accept_history_cycle.push_back(cycle);
      accept_history_line.push_back(l);
      if (accept_history_cycle.size() > 4) begin
        void'(accept_history_cycle.pop_front());
        void'(accept_history_line.pop_front());
      end
      e = new();
      e.line = l;
      e.insert_cycle = cycle + 2;
      pipe.push_back(e);
    endfunction

    function void insert();
      while (pipe.size() > 0 && pipe[0].insert_cycle <= cycle) begin
        lsc_entry e;
        int dev;
        e = pipe.pop_front();
        if (region(e.line, dev) == 1) begin
          e.paired = 1;
          e.dev = dev;
        end else begin
          e.paired = 0;
          e.dev = 0;
        end
        if (exact && map_word[{e.line.rank, e.line.bank}][1:0] == 1) fail("request to a copying bank in a run without a switch");
        queue.push_back(e);
      end
    endfunction

    // ONE CYCLE

    // Called once a cycle with the ports of that cycle; outputs are compared, inputs are taken.
    function void step(lsc_ports_t p, longint now);
      cycle = now;

      // picks of the previous cycle, seen at the scheduler port now
      observe_commands(p);

      // pick of this cycle
      credits_before[0] = credits[0];
      credits_before[1] = credits[1];
      if (exact) predict_pick();
      if (trace && predicted_valid)
        $display("trace: cycle %0d pick %s credits %0d %0d", cycle, predicted_text(), credits[0] - need(predicted[0])[0],
                 credits[1] - need(predicted[0])[1]);

      // data paths
      observe_read_data(p);
      check_pulls(p);
      check_write_data(p);
      check_completion(p);
      observe_issues(p);

      // credits returned now count from the next cycle
      for (int s = 0; s < 2; s++) begin
        if (p.credit[s]) credits[s]++;
        if (credits[s] > 63) fail($sformatf("credit counter of subchannel %0d beyond 63", s));
      end

      if (!p.cpl_ready) ready_low_cycle = cycle;

      // headers
      if (p.req_valid && p.req_ready === 1'b1) accept(p);
      insert();
      if (queue.size() > queue_depth - 2) fail_once("queue", $sformatf("%0d request entries in the queue", queue.size()));
      if (outstanding.size() > 62) fail_once("outstanding", $sformatf("%0d requests accepted and not yet completed, more than the 62 request slots", outstanding.size()));
    endfunction

    // Upper bounds of the counts behind req_ready for the next cycle.
    function void ready_counts(output int entries, output int slots);
      entries = queue.size() + pipe.size();
      slots = outstanding.size() + pipe.size();
    endfunction

    function bit idle();
      return outstanding.size() == 0 && pipe.size() == 0 && queue.size() == 0 && write_beat.size() == 0 &&
             read_fifo[0].size() == 0 && read_fifo[1].size() == 0;
    endfunction

  endclass

endpackage
