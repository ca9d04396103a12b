// RS(10,8) single-device decoder for the lines of one subchannel.
module lsc_dec_ind
  import lsc_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_second,
  input  logic [5:0]   in_slot,
  input  logic [2:0]   in_rank,
  input  logic [319:0] in_data,
  output logic         out_valid,
  output logic [5:0]   out_slot,
  output logic [2:0]   out_rank,
  output logic         out_error,
  output logic [511:0] out_data,
  output logic [19:0]  out_devices
);

  // SYNDROMES
  logic [255:0]     in_bytes;
  logic [3:0][15:0] in_syndromes;   // {S1, S0} of each codeword

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_syndrome
    logic [9:0][7:0] symbol;
    logic [9:0][7:0] weighted;
    logic [7:0]      syndrome0;
    logic [7:0]      syndrome1;

    for (genvar device = 0; device < 10; device++) begin : g_device
      localparam logic [7:0] LOCATOR = gf_power(device);
      assign symbol[device]   = {in_data[40*(2*codeword + 1) + 4*device +: 4],
                                 in_data[40*(2*codeword) + 4*device +: 4]};
      assign weighted[device] = gf_mul(symbol[device], LOCATOR);
    end

    for (genvar device = 0; device < 8; device++) begin : g_byte
      assign in_bytes[64*codeword + 8*device +: 8] = symbol[device];
    end

    always_comb begin
      syndrome0 = 8'h00;
      syndrome1 = 8'h00;
      for (int device = 0; device < 10; device++) begin
        syndrome0 = syndrome0 ^ symbol[device];
        syndrome1 = syndrome1 ^ weighted[device];
      end
    end

    assign in_syndromes[codeword] = {syndrome1, syndrome0};
  end

  // HALF REGISTERS
  // The first half is held until the second arrives. The next line's first
  // half can land no earlier than the output stage reads this one.
  logic             first_load;
  logic             second_load;
  logic             first_clock;
  logic             second_clock;
  logic [255:0]     first_bytes;
  logic [3:0][15:0] first_syndromes;
  logic             second_valid;
  logic [255:0]     second_bytes;
  logic [3:0][15:0] second_syndromes;
  logic [5:0]       second_slot;
  logic [2:0]       second_rank;

  assign first_load  = in_valid & ~in_second;
  assign second_load = in_valid & in_second;

  lsc_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_load),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  lsc_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_bytes     <= in_bytes;
    first_syndromes <= in_syndromes;
  end

  always_ff @(posedge second_clock) begin
    second_bytes     <= in_bytes;
    second_syndromes <= in_syndromes;
    second_slot      <= in_slot;
    second_rank      <= in_rank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= second_load;
    end
  end

  // LOCATE
  logic [511:0]     line_bytes;
  logic [7:0][15:0] line_syndromes;
  logic [7:0][9:0]  match;
  logic [7:0]       uncorrectable;
  logic             line_error;

  assign line_bytes     = {second_bytes, first_bytes};
  assign line_syndromes = {second_syndromes, first_syndromes};

  for (genvar codeword = 0; codeword < 8; codeword++) begin : g_locate
    logic [7:0] syndrome0;
    logic [7:0] syndrome1;

    assign syndrome0 = line_syndromes[codeword][7:0];
    assign syndrome1 = line_syndromes[codeword][15:8];

    for (genvar device = 0; device < 10; device++) begin : g_device
      localparam logic [7:0] LOCATOR = gf_power(device);
      assign match[codeword][device] = (syndrome0 != 8'h00) & (syndrome1 == gf_mul(syndrome0, LOCATOR));
    end

    assign uncorrectable[codeword] = ((syndrome0 | syndrome1) != 8'h00) & ~(|match[codeword]);
  end

  assign line_error = |uncorrectable;

  // CORRECT
  // An uncorrectable line goes out as read and reports no device.
  logic [511:0] corrected;
  logic [9:0]   corrected_devices;

  for (genvar codeword = 0; codeword < 8; codeword++) begin : g_correct
    for (genvar device = 0; device < 8; device++) begin : g_byte
      logic apply;
      assign apply = match[codeword][device] & ~line_error;
      assign corrected[64*codeword + 8*device +: 8] = line_bytes[64*codeword + 8*device +: 8]
                                                      ^ ({8{apply}} & line_syndromes[codeword][7:0]);
    end
  end

  always_comb begin
    corrected_devices = '0;
    for (int codeword = 0; codeword < 8; codeword++) begin
      corrected_devices = corrected_devices | match[codeword];
    end
    corrected_devices = corrected_devices & {10{~line_error}};
  end

  // OUTPUT REGISTERS
  logic       output_clock;
  logic [9:0] out_own_devices;

  lsc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (second_valid),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data        <= corrected;
    out_error       <= line_error;
    out_own_devices <= corrected_devices;
    out_slot        <= second_slot;
    out_rank        <= second_rank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid;
    end
  end

  assign out_devices = {10'b0, out_own_devices};

endmodule
