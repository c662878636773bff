// Directory bank unit test

`timescale 1ns/1ps

module ptw_dir_bank_tb #(
  parameter int BANK = 0
);

  import ptw_pkg::*;

  localparam int PREFIX_BITS = 9 * (BANKS - BANK);

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   hold = 1'b0;
  logic                   lookup_read = 1'b0;
  logic [7:0]             lookup_set = '0;
  logic [PREFIX_BITS-1:0] lookup_prefix = '0;
  logic [CTX_BITS-1:0]    lookup_ctx = '0;
  logic                   hit;
  logic [FRAME_BITS-1:0]  frame;
  logic [PERM_BITS-1:0]   perm;
  logic [WAYS-1:0]        error_ways;
  logic                   scrub_pending;
  logic                   sweep_write = 1'b0;
  logic [7:0]             sweep_set = '0;
  logic                   install_write = 1'b0;
  logic [7:0]             install_set = '0;
  logic [127:0]           install_word = '0;
  logic [WAYS-1:0]        bist_fail;

  int passed = 0;
  int failed = 0;
  int error_total = 0;
  int error_mark = 0;

  always #0.476 clk = !clk;

  ptw_dir_bank #(
    .BANK(BANK)
  ) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .hold(hold),
    .lookup_read(lookup_read),
    .lookup_set(lookup_set),
    .lookup_prefix(lookup_prefix),
    .lookup_ctx(lookup_ctx),
    .hit(hit),
    .frame(frame),
    .perm(perm),
    .error_ways(error_ways),
    .scrub_pending(scrub_pending),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .install_write(install_write),
    .install_set(install_set),
    .install_word(install_word),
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

  // Reference check bits for the words the test installs
  logic [119:0] reference_data = '0;
  logic [7:0]   reference_check;

  ptw_ecc u_reference_ecc (
    .data(reference_data),
    .check(reference_check)
  );

  // Keep a running total of counted errors
  always_ff @(posedge clk) begin
    error_total <= error_total + $countones(error_ways);
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic sweep();
    for (int set = 0; set < 256; set++) begin
      sweep_write = 1'b1;
      sweep_set = 8'(set);
      step();
    end
    sweep_write = 1'b0;
  endtask

  // Install a word; flip is XORed into the stored word to make errors
  task automatic put(input logic [7:0] set, input logic [15:0] context_number, input logic [35:0] prefix,
                     input logic [35:0] frame_value, input logic [7:0] perm_value, input logic [127:0] flip);
    reference_data = {23'd0, perm_value, frame_value, prefix, context_number, 1'b1};
    #0.01;
    install_write = 1'b1;
    install_set = set;
    install_word = {reference_check, reference_data} ^ flip;
    step();
    install_write = 1'b0;
    install_word = '0;
  endtask

  // Look up and wait for the registered result in cycle 3
  task automatic get(input logic [7:0] set, input logic [15:0] context_number, input logic [35:0] prefix);
    lookup_read = 1'b1;
    lookup_set = set;
    lookup_ctx = context_number;
    lookup_prefix = PREFIX_BITS'(prefix);
    step();
    lookup_read = 1'b0;
    step();
  endtask

  logic [35:0] top_bit;

  initial begin
    $display("bank %0d, prefix %0d bits", BANK, PREFIX_BITS);
    repeat (3) step();
    rst = 1'b0;
    step();
    sweep();

    // One entry
    $display("install and hit");
    put(8'h12, 16'h00a1, 36'h0_0000_0123, 36'h9_8765_4321, 8'h3c, '0);
    get(8'h12, 16'h00a1, 36'h0_0000_0123);
    check(hit && frame == 36'h9_8765_4321 && perm == 8'h3c && error_ways == '0, "hit with frame and perm");
    step();
    check(!hit, "hit for one cycle");

    // Misses
    $display("misses");
    get(8'h12, 16'h00a2, 36'h0_0000_0123);
    check(!hit, "other context misses");
    get(8'h12, 16'h00a1, 36'h0_0000_0122);
    check(!hit, "other prefix misses");
    top_bit = 36'(1) << (PREFIX_BITS - 1);
    get(8'h12, 16'h00a1, 36'h0_0000_0123 ^ top_bit);
    check(!hit, "top prefix bit compared");
    get(8'h13, 16'h00a1, 36'h0_0000_0123);
    check(!hit, "other set misses");
    get(8'h44, 16'h0000, 36'h0);
    check(!hit, "cleared word misses");

    // Four ways in one set, then the fifth install replaces way 0
    $display("ways");
    sweep();
    for (int way = 0; way < 4; way++) begin
      put(8'h20, 16'h0005, 36'(way + 1), 36'(way + 100), 8'(way), '0);
    end
    for (int way = 0; way < 4; way++) begin
      get(8'h20, 16'h0005, 36'(way + 1));
      check(hit && frame == 36'(way + 100) && perm == 8'(way), $sformatf("way %0d hits", way));
    end
    put(8'h20, 16'h0005, 36'h55, 36'h555, 8'h55, '0);
    get(8'h20, 16'h0005, 36'h1);
    check(!hit, "fifth install replaced way 0");
    get(8'h20, 16'h0005, 36'h55);
    check(hit && frame == 36'h555, "fifth install hits");

    // Duplicates: the lowest way wins
    $display("duplicates");
    put(8'h20, 16'h0005, 36'h77, 36'h701, 8'h71, '0);
    put(8'h20, 16'h0005, 36'h77, 36'h702, 8'h72, '0);
    get(8'h20, 16'h0005, 36'h77);
    check(hit && frame == 36'h701 && perm == 8'h71, "lowest way wins");

    // Check-bit errors miss, are counted once and are scrubbed
    $display("check-bit errors");
    sweep();
    error_mark = error_total;
    put(8'h30, 16'h0009, 36'h9, 36'h99, 8'h09, 128'(1) << 120);
    get(8'h30, 16'h0009, 36'h9);
    check(!hit && $countones(error_ways) == 1, "single check-bit error misses and is counted");
    check(scrub_pending, "scrub pending");
    step();
    check(!scrub_pending, "scrub written in the next cycle");
    get(8'h30, 16'h0009, 36'h9);
    check(!hit && error_ways == '0, "scrubbed word misses cleanly");
    put(8'h31, 16'h0009, 36'h9, 36'h99, 8'h09, (128'(1) << 60) | (128'(1) << 61));
    get(8'h31, 16'h0009, 36'h9);
    check(!hit && $countones(error_ways) == 1, "double data error misses and is counted");
    step();
    put(8'h32, 16'h0009, 36'h9, 36'h99, 8'h09, 128'(1) << 17);
    get(8'h32, 16'h0009, 36'h9 ^ 36'h1);
    check(!hit && $countones(error_ways) == 1, "single error in the tag cannot make a false hit");
    step();
    step();
    check(error_total - error_mark == 3, $sformatf("three errors counted (%0d)", error_total - error_mark));

    // Two bad ways in one set
    $display("two bad ways");
    error_mark = error_total;
    put(8'h40, 16'h0001, 36'h1, 36'h11, 8'h01, 128'(1) << 121);
    put(8'h40, 16'h0001, 36'h2, 36'h22, 8'h02, '0);
    put(8'h40, 16'h0001, 36'h3, 36'h33, 8'h03, 128'(1) << 2);
    get(8'h40, 16'h0001, 36'h2);
    check(hit && frame == 36'h22 && $countones(error_ways) == 2, "clean way hits beside two bad ways");
    step();
    step();
    get(8'h40, 16'h0001, 36'h2);
    check(hit && error_ways == '0, "both bad ways scrubbed, clean way kept");
    step();
    check(error_total - error_mark == 2, "two errors counted");

    // Back-to-back lookups of a bad set count it once
    $display("back-to-back lookups");
    sweep();
    error_mark = error_total;
    put(8'h50, 16'h0002, 36'h5, 36'h66, 8'h07, 128'(1) << 127);
    put(8'h51, 16'h0002, 36'h6, 36'h67, 8'h08, '0);
    for (int cycle = 0; cycle < 6; cycle++) begin
      lookup_read = 1'b1;
      lookup_set = (cycle == 2) ? 8'h51 : 8'h50;
      lookup_ctx = 16'h0002;
      lookup_prefix = (cycle == 2) ? PREFIX_BITS'(36'h6) : PREFIX_BITS'(36'h5);
      step();
      check(!hit, $sformatf("lookup %0d misses", cycle - 1));
    end
    lookup_read = 1'b0;
    step();
    step();
    check(error_total - error_mark == 1, $sformatf("bad word counted once (%0d)", error_total - error_mark));
    get(8'h51, 16'h0002, 36'h6);
    check(hit && frame == 36'h67, "skipped lookup did not disturb the other set");

    // A scrub waits under hold
    $display("hold");
    error_mark = error_total;
    put(8'h60, 16'h0003, 36'h7, 36'h77, 8'h07, 128'(1) << 122);
    get(8'h60, 16'h0003, 36'h7);
    hold = 1'b1;
    check($countones(error_ways) == 1 && scrub_pending, "error found before the hold");
    repeat (4) begin
      step();
      check(scrub_pending, "scrub waits under hold");
    end
    hold = 1'b0;
    step();
    check(!scrub_pending, "scrub written after the hold");

    // A sweep clears every entry and any pending scrub
    $display("sweep");
    put(8'h70, 16'h0004, 36'h8, 36'h88, 8'h08, '0);
    put(8'h71, 16'h0004, 36'h8, 36'h88, 8'h08, 128'(1) << 123);
    get(8'h71, 16'h0004, 36'h8);
    check(scrub_pending, "scrub pending before the sweep");
    sweep_write = 1'b1;
    sweep_set = 8'h00;
    step();
    check(!scrub_pending, "sweep drops the scrub");
    for (int set = 1; set < 256; set++) begin
      sweep_set = 8'(set);
      step();
    end
    sweep_write = 1'b0;
    get(8'h70, 16'h0004, 36'h8);
    check(!hit, "swept entry misses");
    get(8'h71, 16'h0004, 36'h8);
    check(!hit && error_ways == '0, "swept bad word is clean");

    // Reset keeps the macros but clears the bank state
    $display("reset");
    put(8'h80, 16'h0006, 36'h9, 36'h99, 8'h09, '0);
    rst = 1'b1;
    repeat (2) step();
    rst = 1'b0;
    step();
    check(!hit && !scrub_pending && error_ways == '0, "bank state reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
