// RS(20,16) encoder for one paired line, with optional poison.
module lsc_enc_pair
  import lsc_gf_pkg::*;
(
  input  logic [511:0] data,
  input  logic         poison,
  input  logic [4:0]   device,   // mapped device, spared by the poison
  output logic [639:0] beats     // {subchannel 1, subchannel 0}
);

  localparam logic [19:0] CHECK_POSITIONS = {5'd19, 5'd18, 5'd9, 5'd8};
  localparam logic [127:0] CHECK_INVERSE = check_inverse(4, CHECK_POSITIONS);

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_codeword
    logic [19:0][7:0] symbol;

    // DATA SYMBOLS
    // Line byte 16k+j sits on device j below 8 and on device j+2 above.
    for (genvar index = 0; index < 16; index++) begin : g_data
      localparam int DEVICE = (index < 8) ? index : index + 2;
      assign symbol[DEVICE] = data[128*codeword + 8*index +: 8];
    end

    // CHECK SYMBOLS
    for (genvar check = 0; check < 4; check++) begin : g_check
      localparam int POSITION = int'(CHECK_POSITIONS[5*check +: 5]);
      logic [15:0][7:0] term;
      logic [7:0]       parity;
      logic             lower_spared;
      logic             invert;

      for (genvar index = 0; index < 16; index++) begin : g_term
        localparam int DEVICE = (index < 8) ? index : index + 2;
        localparam logic [7:0] COEFFICIENT = check_coefficient(4, CHECK_INVERSE, check, DEVICE);
        assign term[index] = gf_mul(symbol[DEVICE], COEFFICIENT);
      end

      always_comb begin
        parity = 8'h00;
        for (int index = 0; index < 16; index++) begin
          parity = parity ^ term[index];
        end
      end

      // POISON
      always_comb begin
        lower_spared = 1'b0;
        for (int lower = 0; lower < check; lower++) begin
          lower_spared = lower_spared | (device == CHECK_POSITIONS[5*lower +: 5]);
        end
      end

      // The third check device stands in only when a lower one is mapped.
      assign invert = poison & (device != POSITION[4:0]) & ((check < 2) | ((check < 3) & lower_spared));

      assign symbol[POSITION] = parity ^ {8{invert}};
    end

    // BEAT PLACEMENT
    for (genvar position = 0; position < 20; position++) begin : g_place
      localparam int BASE = 320*(position / 10) + 4*(position % 10);
      assign beats[BASE + 40*(2*codeword) +: 4]     = symbol[position][3:0];
      assign beats[BASE + 40*(2*codeword + 1) +: 4] = symbol[position][7:4];
    end
  end

endmodule
