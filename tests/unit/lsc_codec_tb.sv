module lsc_codec_tb;

  import lsc_rs_model_pkg::*;

  localparam int INDEPENDENT_LINES = 3000;
  localparam int PAIRED_LINES      = 3000;

  logic clk;
  logic rst_n;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ENCODERS
  logic [255:0] ind_data;
  logic [319:0] ind_beats;
  logic [511:0] pair_data;
  logic         pair_poison;
  logic [4:0]   pair_device;
  logic [639:0] pair_beats;

  lsc_enc_ind u_enc_ind (
    .data  (ind_data),
    .beats (ind_beats)
  );

  lsc_enc_pair u_enc_pair (
    .data   (pair_data),
    .poison (pair_poison),
    .device (pair_device),
    .beats  (pair_beats)
  );

  // DECODERS
  logic         di_in_valid;
  logic         di_in_second;
  logic [5:0]   di_in_slot;
  logic [2:0]   di_in_rank;
  logic [319:0] di_in_data;
  logic         di_out_valid;
  logic [5:0]   di_out_slot;
  logic [2:0]   di_out_rank;
  logic         di_out_error;
  logic [511:0] di_out_data;
  logic [19:0]  di_out_devices;

  lsc_dec_ind u_dec_ind (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (di_in_valid),
    .in_second   (di_in_second),
    .in_slot     (di_in_slot),
    .in_rank     (di_in_rank),
    .in_data     (di_in_data),
    .out_valid   (di_out_valid),
    .out_slot    (di_out_slot),
    .out_rank    (di_out_rank),
    .out_error   (di_out_error),
    .out_data    (di_out_data),
    .out_devices (di_out_devices)
  );

  logic         dp_in_valid;
  logic [5:0]   dp_in_slot;
  logic [2:0]   dp_in_rank;
  logic [4:0]   dp_in_device;
  logic [639:0] dp_in_data;
  logic         dp_out_valid;
  logic [5:0]   dp_out_slot;
  logic [2:0]   dp_out_rank;
  logic         dp_out_error;
  logic [511:0] dp_out_data;
  logic [19:0]  dp_out_devices;

  lsc_dec_pair u_dec_pair (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (dp_in_valid),
    .in_slot     (dp_in_slot),
    .in_rank     (dp_in_rank),
    .in_device   (dp_in_device),
    .in_data     (dp_in_data),
    .out_valid   (dp_out_valid),
    .out_slot    (dp_out_slot),
    .out_rank    (dp_out_rank),
    .out_error   (dp_out_error),
    .out_data    (dp_out_data),
    .out_devices (dp_out_devices)
  );

  function automatic logic [7:0] random_nonzero();
    return 8'(($urandom % 255) + 1);
  endfunction

  // ENCODER CHECKS
  task automatic check_ind_encoding(input logic [255:0] data, input logic [319:0] beats);
    if (!ind_cycle_good(beats, data)) begin
      $error("independent encoder: wrong codewords for data %h", data);
      errors++;
    end
  endtask

  task automatic check_pair_encoding(input logic [511:0] data, input logic [639:0] beats);
    if (!pair_line_good(beats, data, '0)) begin
      $error("paired encoder: wrong codewords for data %h", data);
      errors++;
    end
  endtask

  task automatic check_poison(input logic [639:0] clean, input logic [639:0] poisoned, input int erased);
    logic [19:0] expected;
    expected = poison_devices(erased);
    for (int codeword = 0; codeword < 4; codeword++) begin
      for (int device = 0; device < 20; device++) begin
        logic [7:0] difference;
        difference = pair_symbol(clean, codeword, device) ^ pair_symbol(poisoned, codeword, device);
        if (difference != (expected[device] ? 8'hFF : 8'h00)) begin
          $error("poison with f = %0d: codeword %0d device %0d differs by %h", erased, codeword, device, difference);
          errors++;
        end
      end
    end
  endtask

  // THREE ERRORS THAT PASS AT J = F
  // Solves sum over x of y_x * alpha^(i*x) = alpha^(i*f) for i = 0 to 2 over
  // three devices x besides f, then sets e_x = y_x / (alpha^x + alpha^f).
  function automatic logic [639:0] add_false_erasure_match(input logic [639:0] beats, input int codeword,
                                                           input int erased);
    int         positions [3];
    logic [7:0] matrix [3][4];
    logic [639:0] result;
    int         chosen;
    chosen = 0;
    while (chosen < 3) begin
      int candidate;
      logic fresh;
      candidate = $urandom % 20;
      fresh     = (candidate != erased);
      for (int index = 0; index < chosen; index++) begin
        if (positions[index] == candidate) begin
          fresh = 1'b0;
        end
      end
      if (fresh) begin
        positions[chosen] = candidate;
        chosen++;
      end
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        matrix[row][column] = locator(row * positions[column]);
      end
      matrix[row][3] = locator(row * erased);
    end
    for (int pivot = 0; pivot < 3; pivot++) begin
      logic [7:0] scale;
      scale = matrix[pivot][pivot];
      for (int column = 0; column < 4; column++) begin
        matrix[pivot][column] = div(matrix[pivot][column], scale);
      end
      for (int row = 0; row < 3; row++) begin
        if (row != pivot) begin
          logic [7:0] factor;
          factor = matrix[row][pivot];
          for (int column = 0; column < 4; column++) begin
            matrix[row][column] = matrix[row][column] ^ mul(factor, matrix[pivot][column]);
          end
        end
      end
    end
    result = beats;
    for (int index = 0; index < 3; index++) begin
      result = pair_flip(result, codeword, positions[index],
                         div(matrix[index][3], locator(positions[index]) ^ locator(erased)));
    end
    return result;
  endfunction

  // SCOREBOARDS
  typedef struct {
    logic [511:0] data;
    logic         error;
    logic [19:0]  devices;
    logic [5:0]   slot;
    logic [2:0]   rank;
  } line_result_t;

  line_result_t ind_expected [$];
  line_result_t pair_expected [$];
  int           ind_due [$];
  int           pair_due [$];
  int           cycle;
  int           ind_checked;
  int           pair_checked;
  int           ind_class_count [4];
  int           pair_class_count [9];

  task automatic compare(input string name, input line_result_t expected, input logic [511:0] data,
                         input logic error, input logic [19:0] devices, input logic [5:0] slot,
                         input logic [2:0] rank);
    if (data !== expected.data || error !== expected.error || devices !== expected.devices
        || slot !== expected.slot || rank !== expected.rank) begin
      $error("%s decoder, cycle %0d: got error %b devices %h slot %0d rank %0d, expected %b %h %0d %0d, data %s",
             name, cycle, error, devices, slot, rank, expected.error, expected.devices, expected.slot,
             expected.rank, (data === expected.data) ? "equal" : "differs");
      errors++;
    end
  endtask

  // Outputs are sampled at the rising edge that ends their cycle.
  initial begin
    forever begin
      @(posedge clk);
      if (rst_n) begin
        if (di_in_valid && di_in_second) begin
          ind_due.push_back(cycle + 2);
        end
        if (dp_in_valid) begin
          pair_due.push_back(cycle + 4);
        end
        if (di_out_valid) begin
          if (ind_due.size() == 0 || ind_expected.size() == 0 || ind_due[0] != cycle) begin
            $error("independent decoder: unexpected output in cycle %0d", cycle);
            errors++;
          end else begin
            void'(ind_due.pop_front());
            compare("independent", ind_expected.pop_front(), di_out_data, di_out_error, di_out_devices,
                    di_out_slot, di_out_rank);
            ind_checked++;
          end
        end else if (ind_due.size() != 0 && ind_due[0] <= cycle) begin
          $error("independent decoder: no output in cycle %0d", cycle);
          errors++;
          void'(ind_due.pop_front());
          void'(ind_expected.pop_front());
        end
        if (dp_out_valid) begin
          if (pair_due.size() == 0 || pair_expected.size() == 0 || pair_due[0] != cycle) begin
            $error("paired decoder: unexpected output in cycle %0d", cycle);
            errors++;
          end else begin
            void'(pair_due.pop_front());
            compare("paired", pair_expected.pop_front(), dp_out_data, dp_out_error, dp_out_devices,
                    dp_out_slot, dp_out_rank);
            pair_checked++;
          end
        end else if (pair_due.size() != 0 && pair_due[0] <= cycle) begin
          $error("paired decoder: no output in cycle %0d", cycle);
          errors++;
          void'(pair_due.pop_front());
          void'(pair_expected.pop_front());
        end
      end
      cycle++;
    end
  end

  // INDEPENDENT STIMULUS
  // Classes: 0 clean, 1 at most one device a codeword, 2 one codeword with
  // two or three devices and at most one in the others, 3 a check device alone.
  task automatic run_independent();
    for (int line = 0; line < INDEPENDENT_LINES; line++) begin
      logic [511:0] data;
      logic [319:0] first;
      logic [319:0] second;
      logic [19:0]  injected;
      line_result_t result;
      int           line_class;

      for (int word = 0; word < 16; word++) begin
        data[32*word +: 32] = $urandom;
      end
      ind_data = data[255:0];
      #1;
      first = ind_beats;
      check_ind_encoding(data[255:0], first);
      ind_data = data[511:256];
      #1;
      second = ind_beats;
      check_ind_encoding(data[511:256], second);

      line_class = $urandom % 4;
      ind_class_count[line_class]++;
      injected = '0;
      for (int codeword = 0; codeword < 8; codeword++) begin
        int device;
        logic [7:0] value;
        int count;
        count = 0;
        if (line_class == 1 && ($urandom % 3) != 0) begin
          count = 1;
        end
        if (line_class == 2) begin
          count = (codeword == line % 8) ? 2 + $urandom % 2 : $urandom % 2;
        end
        if (line_class == 3 && codeword == line % 8) begin
          count = 1;
        end
        for (int error = 0; error < count; error++) begin
          device = (line_class == 3) ? 8 + $urandom % 2 : $urandom % 10;
          value  = random_nonzero();
          if (codeword < 4) begin
            first = ind_flip(first, codeword, device, value);
          end else begin
            second = ind_flip(second, codeword - 4, device, value);
          end
          injected[device] = 1'b1;
        end
      end

      reference_ind(first, second, result.data, result.error, result.devices);
      result.slot = 6'($urandom);
      result.rank = 3'($urandom);
      if (line_class != 2 && (result.error || result.data != data || result.devices != injected)) begin
        $error("independent reference model failed a correctable line");
        errors++;
      end
      ind_expected.push_back(result);

      repeat ($urandom % 3 == 0 ? $urandom % 3 : 0) begin
        @(negedge clk);
        di_in_valid = 1'b0;
        di_in_data  = {10{$urandom}};
      end
      @(negedge clk);
      di_in_valid  = 1'b1;
      di_in_second = 1'b0;
      di_in_data   = first;
      di_in_slot   = result.slot;
      di_in_rank   = result.rank;
      @(negedge clk);
      di_in_second = 1'b1;
      di_in_data   = second;
    end
    @(negedge clk);
    di_in_valid = 1'b0;
  endtask

  // PAIRED STIMULUS
  // Classes: 0 clean, 1 erased device only, 2 one device besides f, 3 f and
  // one more, 4 three devices besides f in one codeword, 5 three devices
  // that pass at j = f in one codeword, 6 poisoned, 7 poisoned with an error
  // on f, 8 the located device is a check device. Classes 4 and 5 put one
  // device besides f into some other codewords.
  task automatic run_paired();
    for (int line = 0; line < PAIRED_LINES; line++) begin
      logic [511:0] data;
      logic [639:0] beats;
      logic [639:0] clean;
      logic [19:0]  injected;
      line_result_t result;
      int           line_class;
      int           erased;
      logic         passes_at_erased;

      for (int word = 0; word < 16; word++) begin
        data[32*word +: 32] = $urandom;
      end
      erased      = (line % 5 == 0) ? 8 + 10*($urandom % 2) + $urandom % 2 : $urandom % 20;
      line_class  = $urandom % 9;
      pair_class_count[line_class]++;
      pair_data   = data;
      pair_device = 5'(erased);
      pair_poison = 1'b0;
      #1;
      clean = pair_beats;
      check_pair_encoding(data, clean);
      beats = clean;
      if (line_class == 6 || line_class == 7) begin
        pair_poison = 1'b1;
        #1;
        beats = pair_beats;
        check_poison(clean, beats, erased);
      end

      injected = '0;
      for (int codeword = 0; codeword < 4; codeword++) begin
        logic [7:0] value;
        int device;
        if ((line_class == 1 || line_class == 3 || line_class == 7) && ($urandom % 4) != 0) begin
          value = ($urandom % 8 == 0) ? 8'h00 : random_nonzero();
          beats = pair_flip(beats, codeword, erased, value);
          if (value != 8'h00) begin
            injected[erased] = 1'b1;
          end
        end
        if (line_class == 2 || line_class == 3 || line_class == 8
            || ((line_class == 4 || line_class == 5) && codeword != line % 4 && $urandom % 2 == 0)) begin
          device = $urandom % 20;
          if (line_class == 8) begin
            device = (codeword < 2) ? 8 + codeword : 16 + codeword;
          end
          if (device != erased) begin
            value = random_nonzero();
            beats = pair_flip(beats, codeword, device, value);
            injected[device] = 1'b1;
          end
        end
        if (line_class == 4 && codeword == line % 4) begin
          for (int error = 0; error < 3; error++) begin
            device = $urandom % 20;
            if (device != erased) begin
              beats = pair_flip(beats, codeword, device, random_nonzero());
            end
          end
        end
        if (line_class == 5 && codeword == line % 4) begin
          beats = add_false_erasure_match(beats, codeword, erased);
        end
      end

      passes_at_erased = reference_pair(beats, erased, result.data, result.error, result.devices);
      result.slot = 6'($urandom);
      result.rank = 3'($urandom);
      if (line_class <= 3 || line_class == 8) begin
        if (result.error || result.data != data || result.devices != injected) begin
          $error("paired reference model failed a correctable line of class %0d", line_class);
          errors++;
        end
      end
      if (line_class == 5 && (!passes_at_erased || !result.error)) begin
        $error("paired bench built no pattern that passes at j = f");
        errors++;
      end
      if ((line_class == 6 || line_class == 7) && !result.error) begin
        $error("paired reference model corrected a poisoned line");
        errors++;
      end
      pair_expected.push_back(result);

      if ($urandom % 4 == 0) begin
        repeat (1 + $urandom % 3) begin
          @(negedge clk);
          dp_in_valid = 1'b0;
          dp_in_data  = {20{$urandom}};
        end
      end
      @(negedge clk);
      dp_in_valid  = 1'b1;
      dp_in_data   = beats;
      dp_in_device = 5'(erased);
      dp_in_slot   = result.slot;
      dp_in_rank   = result.rank;
    end
    @(negedge clk);
    dp_in_valid = 1'b0;
  endtask

  // SEQUENCE
  logic independent_done;
  logic paired_done;

  initial begin
    di_in_valid      = 1'b0;
    di_in_second     = 1'b0;
    independent_done = 1'b0;
    wait (rst_n === 1'b1);
    run_independent();
    independent_done = 1'b1;
  end

  initial begin
    dp_in_valid = 1'b0;
    paired_done = 1'b0;
    wait (rst_n === 1'b1);
    run_paired();
    paired_done = 1'b1;
  end

  initial begin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (independent_done && paired_done);
    repeat (8) @(negedge clk);
    if (ind_expected.size() != 0 || pair_expected.size() != 0) begin
      $error("lines left without output: %0d independent, %0d paired", ind_expected.size(), pair_expected.size());
      errors++;
    end
    $display("independent lines checked %0d, by class %0d %0d %0d %0d", ind_checked,
             ind_class_count[0], ind_class_count[1], ind_class_count[2], ind_class_count[3]);
    $display("paired lines checked %0d, by class %0d %0d %0d %0d %0d %0d %0d %0d %0d", pair_checked,
             pair_class_count[0], pair_class_count[1], pair_class_count[2], pair_class_count[3],
             pair_class_count[4], pair_class_count[5], pair_class_count[6], pair_class_count[7],
             pair_class_count[8]);
    if (errors == 0 && ind_checked == INDEPENDENT_LINES && pair_checked == PAIRED_LINES) begin
      $display("PASS lsc_codec_tb");
    end else begin
      $error("FAIL lsc_codec_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
