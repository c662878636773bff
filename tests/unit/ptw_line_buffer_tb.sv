// Line buffer unit test

`timescale 1ns/1ps

module ptw_line_buffer_tb;

  import ptw_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 write_valid = 1'b0;
  logic [SLOT_BITS-1:0] write_slot = '0;
  logic [LINE_BITS-1:0] write_line = '0;
  logic [1:0]           read_request = 2'b00;
  logic [SLOT_BITS-1:0] read_slot = '0;
  logic [LINE_BITS-1:0] read_line;
  logic [1:0]           bist_fail;

  logic [LINE_BITS-1:0] expected [64];
  int                   passed = 0;
  int                   failed = 0;

  ptw_line_buffer u_dut (
    .clk(clk),
    .rst(rst),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_line(write_line),
    .read_request(read_request),
    .read_slot(read_slot),
    .read_line(read_line),
    .bist_select(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  always #0.476 clk = ~clk;

  function automatic logic [LINE_BITS-1:0] pattern(input int slot, input int round);
    logic [LINE_BITS-1:0] line;
    for (int w = 0; w < LINE_BITS / 32; w++) begin
      line[w*32 +: 32] = 32'(slot * 32'h0101_0101 ^ w * 32'h0011_0000 ^ round * 32'h9E37_79B9);
    end
    return line;
  endfunction

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic write(input int slot, input logic [LINE_BITS-1:0] line);
    @(negedge clk);
    write_valid = 1'b1;
    write_slot = SLOT_BITS'(slot);
    write_line = line;
    expected[slot] = line;
    @(negedge clk);
    write_valid = 1'b0;
  endtask

  // Read one macro and compare its half of the line
  task automatic read_half(input int slot, input int half);
    @(negedge clk);
    read_request = 2'(1 << half);
    read_slot = SLOT_BITS'(slot);
    #0.1;
    check($sformatf("slot %0d half %0d enables one macro", slot, half),
          u_dut.enable == 2'(1 << half) && !u_dut.g_sram[0].u_sram.we && !u_dut.g_sram[1].u_sram.we);
    @(negedge clk);
    read_request = 2'b00;
    check($sformatf("read slot %0d half %0d", slot, half),
          read_line[half*256 +: 256] == expected[slot][half*256 +: 256]);
  endtask

  task automatic read_and_check(input int slot);
    read_half(slot, 0);
    read_half(slot, 1);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;

    $display("writing every slot");
    for (int s = 0; s < 64; s++) begin
      write(s, pattern(s, 0));
    end

    $display("reading every slot, one macro at a time");
    for (int s = 63; s >= 0; s--) begin
      read_and_check(s);
    end

    $display("rewriting slots and reading in the next cycle");
    for (int s = 0; s < 64; s += 7) begin
      write(s, pattern(s, 1));
      read_and_check(s);
    end

    $display("a write writes both macros and overrides a read request");
    @(negedge clk);
    write_valid = 1'b1;
    write_slot = 6'd9;
    write_line = pattern(9, 2);
    expected[9] = write_line;
    read_request = 2'b10;
    read_slot = 6'd50;
    #0.1;
    check("both macros written at the write row", u_dut.g_sram[0].u_sram.ce && u_dut.g_sram[1].u_sram.ce
          && u_dut.g_sram[0].u_sram.we && u_dut.g_sram[1].u_sram.we
          && u_dut.g_sram[0].u_sram.addr == 6'd9 && u_dut.g_sram[1].u_sram.addr == 6'd9);
    @(negedge clk);
    write_valid = 1'b0;
    read_request = 2'b00;
    read_and_check(9);
    read_and_check(50);

    $display("reading back to back, alternating macros");
    @(negedge clk);
    read_request = 2'b01;
    read_slot = 6'd3;
    @(negedge clk);
    read_request = 2'b10;
    read_slot = 6'd60;
    check("back to back first", read_line[255:0] == expected[3][255:0]);
    @(negedge clk);
    read_request = 2'b00;
    check("back to back second", read_line[511:256] == expected[60][511:256]);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
