// RS(20,16) decoder for paired lines: one erased device plus one error.
module lsc_dec_pair
  import lsc_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [5:0]   in_slot,
  input  logic [2:0]   in_rank,
  input  logic [4:0]   in_device,   // erased device
  input  logic [639:0] in_data,     // {subchannel 1, subchannel 0}
  output logic         out_valid,
  output logic [5:0]   out_slot,
  output logic [2:0]   out_rank,
  output logic         out_error,
  output logic [511:0] out_data,
  output logic [19:0]  out_devices
);

  // Line byte 16k+j sits on device j below 8 and on device j+2 above.
  function automatic int byte_device(input int index);
    return (index < 8) ? index : index + 2;
  endfunction

  // SYNDROMES
  logic [511:0]     in_bytes;
  logic [3:0][31:0] in_syndromes;   // {S3, S2, S1, S0} of each codeword

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_syndrome
    logic [19:0][7:0] symbol;

    for (genvar device = 0; device < 20; device++) begin : g_device
      localparam int BASE = 320*(device / 10) + 4*(device % 10);
      assign symbol[device] = {in_data[BASE + 40*(2*codeword + 1) +: 4],
                               in_data[BASE + 40*(2*codeword) +: 4]};
    end

    for (genvar index = 0; index < 16; index++) begin : g_byte
      assign in_bytes[128*codeword + 8*index +: 8] = symbol[byte_device(index)];
    end

    for (genvar power = 0; power < 4; power++) begin : g_power
      logic [19:0][7:0] weighted;
      logic [7:0]       syndrome;

      for (genvar device = 0; device < 20; device++) begin : g_device
        localparam logic [7:0] WEIGHT = gf_power(power * device);
        assign weighted[device] = gf_mul(symbol[device], WEIGHT);
      end

      always_comb begin
        syndrome = 8'h00;
        for (int device = 0; device < 20; device++) begin
          syndrome = syndrome ^ weighted[device];
        end
      end

      assign in_syndromes[codeword][8*power +: 8] = syndrome;
    end
  end

  logic             syndrome_clock;
  logic             syndrome_valid;
  logic [511:0]     syndrome_bytes;
  logic [3:0][31:0] syndrome_values;
  logic [4:0]       syndrome_device;
  logic [5:0]       syndrome_slot;
  logic [2:0]       syndrome_rank;

  lsc_clock_gate u_syndrome_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    syndrome_bytes  <= in_bytes;
    syndrome_values <= in_syndromes;
    syndrome_device <= in_device;
    syndrome_slot   <= in_slot;
    syndrome_rank   <= in_rank;
  end

  // ERASURE REMOVAL
  // T_i = S_(i+1) + alpha^f * S_i
  logic [7:0]       erasure_locator;
  logic [3:0][23:0] modified;   // {T2, T1, T0} of each codeword

  logic [19:0][7:0] locator_term;

  for (genvar device = 0; device < 20; device++) begin : g_locator
    localparam logic [7:0] LOCATOR = gf_power(device);
    assign locator_term[device] = {8{syndrome_device == device[4:0]}} & LOCATOR;
  end

  always_comb begin
    erasure_locator = 8'h00;
    for (int device = 0; device < 20; device++) begin
      erasure_locator = erasure_locator | locator_term[device];
    end
  end

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_modify
    for (genvar index = 0; index < 3; index++) begin : g_index
      assign modified[codeword][8*index +: 8] = syndrome_values[codeword][8*(index + 1) +: 8]
                                                ^ gf_mul(erasure_locator, syndrome_values[codeword][8*index +: 8]);
    end
  end

  logic             modified_clock;
  logic             modified_valid;
  logic [511:0]     modified_bytes;
  logic [3:0][23:0] modified_values;
  logic [3:0][7:0]  modified_syndrome0;
  logic [4:0]       modified_device;
  logic [5:0]       modified_slot;
  logic [2:0]       modified_rank;

  lsc_clock_gate u_modified_gate (
    .clk     (clk),
    .enable  (syndrome_valid),
    .scan_en (scan_en),
    .gclk    (modified_clock)
  );

  always_ff @(posedge modified_clock) begin
    modified_bytes  <= syndrome_bytes;
    modified_values <= modified;
    modified_device <= syndrome_device;
    modified_slot   <= syndrome_slot;
    modified_rank   <= syndrome_rank;
    for (int codeword = 0; codeword < 4; codeword++) begin
      modified_syndrome0[codeword] <= syndrome_values[codeword][7:0];
    end
  end

  // LOCATE
  // The search skips j = f, where three errors besides f can pass both ratio
  // tests and alpha^j + alpha^f has no inverse.
  logic [19:0][7:0] pair_factor;   // 1 / (alpha^j + alpha^f) for each j
  logic [3:0][19:0] match;
  logic [3:0]       uncorrectable;
  logic [3:0][7:0]  factor;

  for (genvar device = 0; device < 20; device++) begin : g_factor
    logic [19:0][7:0] factor_term;

    for (genvar erased = 0; erased < 20; erased++) begin : g_erased
      localparam logic [7:0] FACTOR = (erased == device) ? 8'h00 : gf_inverse(gf_power(device) ^ gf_power(erased));
      assign factor_term[erased] = {8{modified_device == erased[4:0]}} & FACTOR;
    end

    always_comb begin
      pair_factor[device] = 8'h00;
      for (int erased = 0; erased < 20; erased++) begin
        pair_factor[device] = pair_factor[device] | factor_term[erased];
      end
    end
  end

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_locate
    logic [7:0] modified0;
    logic [7:0] modified1;
    logic [7:0] modified2;

    assign modified0 = modified_values[codeword][7:0];
    assign modified1 = modified_values[codeword][15:8];
    assign modified2 = modified_values[codeword][23:16];

    for (genvar device = 0; device < 20; device++) begin : g_device
      localparam logic [7:0] LOCATOR = gf_power(device);
      assign match[codeword][device] = (modified_device != device[4:0])
                                     & (modified0 != 8'h00)
                                     & (modified1 == gf_mul(modified0, LOCATOR))
                                     & (modified2 == gf_mul(modified1, LOCATOR));
    end

    assign uncorrectable[codeword] = (modified_values[codeword] != 24'h0) & ~(|match[codeword]);

    always_comb begin
      factor[codeword] = 8'h00;
      for (int device = 0; device < 20; device++) begin
        factor[codeword] = factor[codeword] | ({8{match[codeword][device]}} & pair_factor[device]);
      end
    end
  end

  logic             locate_clock;
  logic             locate_valid;
  logic [511:0]     locate_bytes;
  logic [3:0][19:0] locate_match;
  logic [3:0]       locate_uncorrectable;
  logic [3:0][7:0]  locate_modified0;
  logic [3:0][7:0]  locate_factor;
  logic [3:0][7:0]  locate_syndrome0;
  logic [4:0]       locate_device;
  logic [5:0]       locate_slot;
  logic [2:0]       locate_rank;

  lsc_clock_gate u_locate_gate (
    .clk     (clk),
    .enable  (modified_valid),
    .scan_en (scan_en),
    .gclk    (locate_clock)
  );

  always_ff @(posedge locate_clock) begin
    locate_bytes         <= modified_bytes;
    locate_match         <= match;
    locate_uncorrectable <= uncorrectable;
    locate_factor        <= factor;
    locate_syndrome0     <= modified_syndrome0;
    locate_device        <= modified_device;
    locate_slot          <= modified_slot;
    locate_rank          <= modified_rank;
    for (int codeword = 0; codeword < 4; codeword++) begin
      locate_modified0[codeword] <= modified_values[codeword][7:0];
    end
  end

  // VALUES AND CORRECTION
  // E_j = T0 / (alpha^j + alpha^f) and E_f = S0 + E_j. Without a match the
  // factor is zero, so E_f = S0.
  logic [3:0][7:0] located_value;
  logic [3:0][7:0] erased_value;
  logic [19:0]     erased_device;
  logic            line_error;
  logic [511:0]    corrected;
  logic [19:0]     corrected_devices;

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_value
    assign located_value[codeword] = gf_mul(locate_modified0[codeword], locate_factor[codeword]);
    assign erased_value[codeword]  = locate_syndrome0[codeword] ^ located_value[codeword];
  end

  for (genvar device = 0; device < 20; device++) begin : g_erased
    assign erased_device[device] = (locate_device == device[4:0]);
  end

  assign line_error = |locate_uncorrectable;

  // An uncorrectable line goes out as read and reports no device.
  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_correct
    for (genvar index = 0; index < 16; index++) begin : g_byte
      localparam int DEVICE = byte_device(index);
      logic apply_located;
      logic apply_erased;

      assign apply_located = locate_match[codeword][DEVICE] & ~line_error;
      assign apply_erased  = erased_device[DEVICE] & ~line_error;
      assign corrected[128*codeword + 8*index +: 8] = locate_bytes[128*codeword + 8*index +: 8]
                                                      ^ ({8{apply_located}} & located_value[codeword])
                                                      ^ ({8{apply_erased}} & erased_value[codeword]);
    end
  end

  always_comb begin
    corrected_devices = '0;
    for (int codeword = 0; codeword < 4; codeword++) begin
      corrected_devices = corrected_devices
                        | locate_match[codeword]
                        | (erased_device & {20{erased_value[codeword] != 8'h00}});
    end
    corrected_devices = corrected_devices & {20{~line_error}};
  end

  logic output_clock;

  lsc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (locate_valid),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data    <= corrected;
    out_error   <= line_error;
    out_devices <= corrected_devices;
    out_slot    <= locate_slot;
    out_rank    <= locate_rank;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      modified_valid <= 1'b0;
      locate_valid   <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      syndrome_valid <= in_valid;
      modified_valid <= syndrome_valid;
      locate_valid   <= modified_valid;
      out_valid      <= locate_valid;
    end
  end

endmodule
