// RS(10,8) encoder for the four codewords of one independent DFI cycle.
module lsc_enc_ind
  import lsc_gf_pkg::*;
(
  input  logic [255:0] data,   // line bytes of codewords 0 to 3 of this cycle
  output logic [319:0] beats
);

  localparam logic [19:0] CHECK_POSITIONS = {5'd0, 5'd0, 5'd9, 5'd8};
  localparam logic [127:0] CHECK_INVERSE = check_inverse(2, CHECK_POSITIONS);

  for (genvar codeword = 0; codeword < 4; codeword++) begin : g_codeword
    logic [9:0][7:0] symbol;

    // DATA SYMBOLS
    for (genvar device = 0; device < 8; device++) begin : g_data
      assign symbol[device] = data[64*codeword + 8*device +: 8];
    end

    // CHECK SYMBOLS
    for (genvar check = 0; check < 2; check++) begin : g_check
      logic [7:0][7:0] term;
      logic [7:0]      parity;

      for (genvar device = 0; device < 8; device++) begin : g_term
        localparam logic [7:0] COEFFICIENT = check_coefficient(2, CHECK_INVERSE, check, device);
        assign term[device] = gf_mul(symbol[device], COEFFICIENT);
      end

      always_comb begin
        parity = 8'h00;
        for (int device = 0; device < 8; device++) begin
          parity = parity ^ term[device];
        end
      end

      assign symbol[8 + check] = parity;
    end

    // BEAT PLACEMENT
    for (genvar device = 0; device < 10; device++) begin : g_place
      assign beats[40*(2*codeword) + 4*device +: 4]     = symbol[device][3:0];
      assign beats[40*(2*codeword + 1) + 4*device +: 4] = symbol[device][7:4];
    end
  end

endmodule
