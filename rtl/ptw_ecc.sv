// Directory word check bits

module ptw_ecc
  import ptw_pkg::*;
(
  input  logic [DIR_DATA_BITS-1:0] data,
  output logic [7:0]               check
);

  // Hsiao (128,120) matrix
  // Data bit j takes the j-th of the 8-bit values of odd weight 3 or more, in
  // ascending order. These 120 values give every check bit 63 data bits.
  function automatic logic [DIR_DATA_BITS-1:0] row_mask(input logic [2:0] row);
    logic [DIR_DATA_BITS-1:0] mask;
    logic [7:0]               column_bits;
    int                       column;
    int                       weight;
    mask = '0;
    column = 0;
    for (int value = 0; value < 256; value++) begin
      column_bits = 8'(value);
      weight = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        weight = weight + int'(column_bits[bit_index]);
      end
      if (weight >= 3 && weight % 2 == 1) begin
        mask[column] = column_bits[row];
        column = column + 1;
      end
    end
    return mask;
  endfunction

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [DIR_DATA_BITS-1:0] MASK = row_mask(3'(row));
    assign check[row] = ^(data & MASK);
  end

endmodule
