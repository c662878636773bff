// Directory check-bit code unit test

`timescale 1ns/1ps

module ptw_ecc_tb;

  import ptw_pkg::*;

  logic [DIR_DATA_BITS-1:0] data = '0;
  logic [7:0]               check;
  logic [7:0]               column [128];
  int                       row_weight [8];
  int                       passed = 0;
  int                       failed = 0;

  ptw_ecc u_dut (
    .data(data),
    .check(check)
  );

  task automatic expect_true(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic int weight(input logic [7:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 8; index++) begin
      count += int'(value[index]);
    end
    return count;
  endfunction

  logic [DIR_DATA_BITS-1:0] first;
  logic [DIR_DATA_BITS-1:0] second;
  logic [7:0]               first_check;
  logic [7:0]               second_check;
  int                       errors;

  initial begin
    // The cleared word has clean check bits
    $display("zero word");
    data = '0;
    #1;
    expect_true(check == 8'h00, "zero word has zero check bits");

    // Read out the columns of the data bits
    $display("columns");
    for (int row = 0; row < 8; row++) begin
      row_weight[row] = 0;
    end
    for (int bit_index = 0; bit_index < DIR_DATA_BITS; bit_index++) begin
      data = '0;
      data[bit_index] = 1'b1;
      #1;
      column[bit_index] = check;
      for (int row = 0; row < 8; row++) begin
        row_weight[row] += int'(check[row]);
      end
    end
    for (int row = 0; row < 8; row++) begin
      column[DIR_DATA_BITS + row] = 8'(1 << row);
    end
    errors = 0;
    for (int bit_index = 0; bit_index < DIR_DATA_BITS; bit_index++) begin
      if (weight(column[bit_index]) < 3 || weight(column[bit_index]) % 2 == 0) begin
        errors++;
      end
    end
    expect_true(errors == 0, "every data column has odd weight of 3 or more");
    errors = 0;
    for (int row = 0; row < 8; row++) begin
      if (row_weight[row] != 63) begin
        errors++;
      end
    end
    expect_true(errors == 0, "every check bit covers 63 data bits");

    // Every single error is seen and every double error is told apart from it
    $display("single and double errors");
    errors = 0;
    for (int one = 0; one < 128; one++) begin
      if (column[one] == 8'h00) begin
        errors++;
      end
      for (int two = one + 1; two < 128; two++) begin
        if (column[one] == column[two]) begin
          errors++;
        end
        if ((column[one] ^ column[two]) == 8'h00 || weight(column[one] ^ column[two]) % 2 != 0) begin
          errors++;
        end
      end
    end
    expect_true(errors == 0, "columns distinct and double errors give even nonzero syndromes");

    // The code is linear
    $display("linearity");
    errors = 0;
    for (int trial = 0; trial < 200; trial++) begin
      for (int word = 0; word < 4; word++) begin
        first[30*word +: 30] = 30'($urandom);
        second[30*word +: 30] = 30'($urandom);
      end
      data = first;
      #1;
      first_check = check;
      data = second;
      #1;
      second_check = check;
      data = first ^ second;
      #1;
      if (check != (first_check ^ second_check)) begin
        errors++;
      end
    end
    expect_true(errors == 0, "check bits of a sum are the sum of the check bits");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
