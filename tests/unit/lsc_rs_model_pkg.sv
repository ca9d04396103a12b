package lsc_rs_model_pkg;

  // FIELD
  // Log and antilog tables, built apart from the design's multiplier.
  logic [7:0] antilog [512];
  int         logarithm [256];
  logic       tables_built = 1'b0;

  function automatic void build_tables();
    logic [8:0] value;
    value = 9'h001;
    for (int exponent = 0; exponent < 255; exponent++) begin
      antilog[exponent]       = value[7:0];
      antilog[exponent + 255] = value[7:0];
      logarithm[value[7:0]]   = exponent;
      value = value << 1;
      if (value[8]) begin
        value = value ^ 9'h11D;
      end
    end
    antilog[510] = antilog[0];
    antilog[511] = antilog[1];
    logarithm[0] = 0;
    tables_built = 1'b1;
  endfunction

  function automatic logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
    if (!tables_built) begin
      build_tables();
    end
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return antilog[logarithm[a] + logarithm[b]];
  endfunction

  function automatic logic [7:0] div(input logic [7:0] a, input logic [7:0] b);
    if (!tables_built) begin
      build_tables();
    end
    if (a == 8'h00) begin
      return 8'h00;
    end
    return antilog[logarithm[a] + 255 - logarithm[b]];
  endfunction

  function automatic logic [7:0] locator(input int exponent);
    if (!tables_built) begin
      build_tables();
    end
    return antilog[exponent % 255];
  endfunction

  // LINE FORMATS
  function automatic int pair_base(input int device);
    return 320*(device / 10) + 4*(device % 10);
  endfunction

  function automatic int pair_device_of_byte(input int index);
    return (index < 8) ? index : index + 2;
  endfunction

  function automatic logic [7:0] ind_symbol(input logic [319:0] beats, input int codeword, input int device);
    return {beats[40*(2*codeword + 1) + 4*device +: 4], beats[40*(2*codeword) + 4*device +: 4]};
  endfunction

  function automatic logic [319:0] ind_flip(input logic [319:0] beats, input int codeword, input int device,
                                            input logic [7:0] value);
    logic [319:0] result;
    result = beats;
    result[40*(2*codeword) + 4*device +: 4]     = result[40*(2*codeword) + 4*device +: 4] ^ value[3:0];
    result[40*(2*codeword + 1) + 4*device +: 4] = result[40*(2*codeword + 1) + 4*device +: 4] ^ value[7:4];
    return result;
  endfunction

  function automatic logic [7:0] pair_symbol(input logic [639:0] beats, input int codeword, input int device);
    return {beats[pair_base(device) + 40*(2*codeword + 1) +: 4], beats[pair_base(device) + 40*(2*codeword) +: 4]};
  endfunction

  function automatic logic [639:0] pair_flip(input logic [639:0] beats, input int codeword, input int device,
                                             input logic [7:0] value);
    logic [639:0] result;
    result = beats;
    result[pair_base(device) + 40*(2*codeword) +: 4]     = result[pair_base(device) + 40*(2*codeword) +: 4] ^ value[3:0];
    result[pair_base(device) + 40*(2*codeword + 1) +: 4] = result[pair_base(device) + 40*(2*codeword + 1) +: 4] ^ value[7:4];
    return result;
  endfunction

  // The two lowest check devices of 8, 9, 18 and 19 other than the mapped one.
  function automatic logic [19:0] poison_devices(input int erased);
    logic [19:0] devices;
    int          found;
    devices = '0;
    found   = 0;
    for (int device = 0; device < 20; device++) begin
      if ((device == 8 || device == 9 || device == 18 || device == 19) && device != erased && found < 2) begin
        devices[device] = 1'b1;
        found++;
      end
    end
    return devices;
  endfunction

  // CODEWORD CHECKS
  // Returns one when the four codewords of an independent DFI cycle carry
  // 'data' and have zero syndromes.
  function automatic logic ind_cycle_good(input logic [319:0] beats, input logic [255:0] data);
    logic good;
    good = 1'b1;
    for (int codeword = 0; codeword < 4; codeword++) begin
      logic [7:0] syndrome0;
      logic [7:0] syndrome1;
      syndrome0 = 8'h00;
      syndrome1 = 8'h00;
      for (int device = 0; device < 10; device++) begin
        syndrome0 = syndrome0 ^ ind_symbol(beats, codeword, device);
        syndrome1 = syndrome1 ^ mul(ind_symbol(beats, codeword, device), locator(device));
      end
      if (syndrome0 != 8'h00 || syndrome1 != 8'h00) begin
        good = 1'b0;
      end
      for (int device = 0; device < 8; device++) begin
        if (ind_symbol(beats, codeword, device) != data[64*codeword + 8*device +: 8]) begin
          good = 1'b0;
        end
      end
    end
    return good;
  endfunction

  // The same for a paired line, after the poisoned devices are inverted back.
  function automatic logic pair_line_good(input logic [639:0] beats, input logic [511:0] data,
                                          input logic [19:0] poisoned);
    logic good;
    good = 1'b1;
    for (int codeword = 0; codeword < 4; codeword++) begin
      logic [639:0] restored;
      restored = beats;
      for (int device = 0; device < 20; device++) begin
        if (poisoned[device]) begin
          restored = pair_flip(restored, codeword, device, 8'hFF);
        end
      end
      for (int power = 0; power < 4; power++) begin
        logic [7:0] syndrome;
        syndrome = 8'h00;
        for (int device = 0; device < 20; device++) begin
          syndrome = syndrome ^ mul(pair_symbol(restored, codeword, device), locator(power * device));
        end
        if (syndrome != 8'h00) begin
          good = 1'b0;
        end
      end
      for (int index = 0; index < 16; index++) begin
        if (pair_symbol(beats, codeword, pair_device_of_byte(index)) != data[128*codeword + 8*index +: 8]) begin
          good = 1'b0;
        end
      end
    end
    return good;
  endfunction

  // REFERENCE DECODERS
  // Independent line: codewords 0 to 3 in the first DFI cycle, 4 to 7 in the second.
  function automatic void reference_ind(input logic [319:0] first, input logic [319:0] second,
                                        output logic [511:0] data, output logic error,
                                        output logic [19:0] devices);
    logic [511:0] raw;
    logic [511:0] fixed;
    error   = 1'b0;
    devices = '0;
    for (int codeword = 0; codeword < 8; codeword++) begin
      logic [319:0] beats;
      logic [7:0]   syndrome0;
      logic [7:0]   syndrome1;
      int           found;
      beats     = (codeword < 4) ? first : second;
      syndrome0 = 8'h00;
      syndrome1 = 8'h00;
      for (int device = 0; device < 10; device++) begin
        syndrome0 = syndrome0 ^ ind_symbol(beats, codeword % 4, device);
        syndrome1 = syndrome1 ^ mul(ind_symbol(beats, codeword % 4, device), locator(device));
      end
      found = -1;
      if (syndrome0 != 8'h00) begin
        for (int device = 0; device < 10; device++) begin
          if (syndrome1 == mul(syndrome0, locator(device))) begin
            found = device;
          end
        end
      end
      for (int device = 0; device < 8; device++) begin
        raw[64*codeword + 8*device +: 8]   = ind_symbol(beats, codeword % 4, device);
        fixed[64*codeword + 8*device +: 8] = raw[64*codeword + 8*device +: 8] ^ ((found == device) ? syndrome0 : 8'h00);
      end
      if ((syndrome0 != 8'h00 || syndrome1 != 8'h00) && found < 0) begin
        error = 1'b1;
      end
      if (found >= 0) begin
        devices[found] = 1'b1;
      end
    end
    data = error ? raw : fixed;
    if (error) begin
      devices = '0;
    end
  endfunction

  // Paired line with erased device f. Returns whether T passed the ratio
  // tests at j = f in any codeword, which the decoder must ignore.
  function automatic logic reference_pair(input logic [639:0] beats, input int erased,
                                          output logic [511:0] data, output logic error,
                                          output logic [19:0] devices);
    logic [511:0] raw;
    logic [511:0] fixed;
    logic         passes_at_erased;
    error            = 1'b0;
    devices          = '0;
    passes_at_erased = 1'b0;
    for (int codeword = 0; codeword < 4; codeword++) begin
      logic [7:0] syndrome [4];
      logic [7:0] modified [3];
      logic [7:0] located_value;
      logic [7:0] erased_value;
      int         found;
      for (int power = 0; power < 4; power++) begin
        syndrome[power] = 8'h00;
        for (int device = 0; device < 20; device++) begin
          syndrome[power] = syndrome[power] ^ mul(pair_symbol(beats, codeword, device), locator(power * device));
        end
      end
      for (int index = 0; index < 3; index++) begin
        modified[index] = syndrome[index + 1] ^ mul(locator(erased), syndrome[index]);
      end
      found         = -1;
      located_value = 8'h00;
      if (modified[0] != 8'h00) begin
        for (int device = 0; device < 20; device++) begin
          if (modified[1] == mul(modified[0], locator(device)) && modified[2] == mul(modified[1], locator(device))) begin
            if (device == erased) begin
              passes_at_erased = 1'b1;
            end else begin
              found = device;
            end
          end
        end
      end
      if (found >= 0) begin
        located_value = div(modified[0], locator(found) ^ locator(erased));
      end
      erased_value = syndrome[0] ^ located_value;
      if ((modified[0] != 8'h00 || modified[1] != 8'h00 || modified[2] != 8'h00) && found < 0) begin
        error = 1'b1;
      end
      if (found >= 0) begin
        devices[found] = 1'b1;
      end
      if (erased_value != 8'h00) begin
        devices[erased] = 1'b1;
      end
      for (int index = 0; index < 16; index++) begin
        int device;
        logic [7:0] value;
        device = pair_device_of_byte(index);
        value  = pair_symbol(beats, codeword, device);
        raw[128*codeword + 8*index +: 8] = value;
        if (device == found) begin
          value = value ^ located_value;
        end
        if (device == erased) begin
          value = value ^ erased_value;
        end
        fixed[128*codeword + 8*index +: 8] = value;
      end
    end
    data = error ? raw : fixed;
    if (error) begin
      devices = '0;
    end
    return passes_at_erased;
  endfunction

endpackage
