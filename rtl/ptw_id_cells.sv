// Identification code cells

module ptw_id_cells #(
  parameter logic [31:0] IDCODE = 32'h0000_0001
) (
  output logic [31:0] code
);

  // Refuse a code without the 1 that IEEE 1149.1 puts in bit 0
  if (IDCODE[0] != 1'b1) begin : g_bad_code
    $fatal(1, "ptw_id_cells: IDCODE %h has bit 0 at 0", IDCODE);
  end

  assign code[0] = 1'b1;

  // Give each bit a tie-high and a tie-low cell, and take the output that the code names
  // Both cells stay in the layout, so that a change of metal and vias alone moves a bit's net
  // from one cell to the other.
  for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign code[bit_index] = IDCODE[bit_index] ? high : low;
  end

endmodule
