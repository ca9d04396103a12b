// Arithmetic in GF(2^8) for the Reed-Solomon encoders and decoders.
package lsc_gf_pkg;

  localparam logic [7:0] REDUCTION = 8'h1D;  // x^8 = x^4 + x^3 + x^2 + 1

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product = product ^ ({8{b[bit_index]}} & shifted);
      shifted = {shifted[6:0], 1'b0} ^ ({8{shifted[7]}} & REDUCTION);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      result = {result[6:0], 1'b0} ^ ({8{result[7]}} & REDUCTION);
    end
    return result;
  endfunction

  // a^254 is the inverse of a, and zero maps to zero
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] square;
    result = 8'h01;
    square = a;
    for (int step = 1; step < 8; step++) begin
      square = gf_mul(square, square);
      result = gf_mul(result, square);
    end
    return result;
  endfunction

  // bit offset of an entry in the elimination matrix
  function automatic int entry_offset(input int row, input int column);
    return 8*(8*row + column);
  endfunction

  // Inverse of the check devices' Vandermonde matrix, for check devices at
  // 'positions' (5 bits each) that zero syndromes 0 to checks-1. Entry
  // (row, column) is bits 8*(4*row + column) +: 8.
  function automatic logic [127:0] check_inverse(input int checks, input logic [19:0] positions);
    logic [255:0] matrix;          // [V | I], 4 rows of 8 entries
    logic [127:0] inverse;
    logic [7:0]   pivot_inverse;
    logic [7:0]   factor;

    matrix = '0;
    for (int row = 0; row < checks; row++) begin
      for (int column = 0; column < checks; column++) begin
        matrix[entry_offset(row, column) +: 8] = gf_power(row * int'(positions[5*column +: 5]));
      end
      matrix[entry_offset(row, 4 + row) +: 8] = 8'h01;
    end

    // Gauss-Jordan elimination. Every leading minor is a Vandermonde
    // determinant of distinct locators, so no pivot is zero.
    for (int pivot = 0; pivot < checks; pivot++) begin
      pivot_inverse = gf_inverse(matrix[entry_offset(pivot, pivot) +: 8]);
      for (int column = 0; column < 8; column++) begin
        matrix[entry_offset(pivot, column) +: 8] = gf_mul(matrix[entry_offset(pivot, column) +: 8], pivot_inverse);
      end
      for (int row = 0; row < checks; row++) begin
        if (row != pivot) begin
          factor = matrix[entry_offset(row, pivot) +: 8];
          for (int column = 0; column < 8; column++) begin
            matrix[entry_offset(row, column) +: 8] = matrix[entry_offset(row, column) +: 8]
                                                   ^ gf_mul(factor, matrix[entry_offset(pivot, column) +: 8]);
          end
        end
      end
    end

    inverse = '0;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        inverse[8*(4*row + column) +: 8] = matrix[entry_offset(row, 4 + column) +: 8];
      end
    end
    return inverse;
  endfunction

  // Weight of data device 'device' in check symbol 'check': the inverse
  // matrix times the device's syndrome weights.
  function automatic logic [7:0] check_coefficient(input int checks, input logic [127:0] inverse,
                                                   input int check, input int device);
    logic [7:0] coefficient;
    coefficient = 8'h00;
    for (int row = 0; row < checks; row++) begin
      coefficient = coefficient ^ gf_mul(inverse[8*(4*check + row) +: 8], gf_power(row * device));
    end
    return coefficient;
  endfunction

endpackage
