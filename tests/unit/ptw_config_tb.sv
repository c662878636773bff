// Configuration registers unit test

`timescale 1ns/1ps

module ptw_config_tb;

  import ptw_pkg::*;

  // Identifier of the interface specification, with the slot count in bits 7 to 0
  localparam logic [63:0] ID_EXPECTED = {56'h5449_4E49_0001_00, 8'(WALK_SLOTS)};

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  config_write = 1'b0;
  logic                  config_read = 1'b0;
  logic [7:0]            config_address = '0;
  logic [63:0]           config_data = '0;
  logic [TAG_BITS-1:0]   config_tag = '0;
  config_response_t      answer;
  logic                  answer_taken = 1'b0;
  logic                  answer_done = 1'b0;
  logic                  answer_busy;
  logic                  lookup_enable;
  logic                  install_enable;
  logic [FRAME_BITS-1:0] root_base;
  logic [FRAME_BITS-1:0] root_base_next;
  logic [7:0]            ecc_inject;
  logic                  sweep_active = 1'b0;
  logic                  hold = 1'b0;
  logic [SLOT_BITS:0]    slots_in_use = '0;
  logic [PORTS-1:0]      walk_done = '0;
  logic                  lookup_hit = 1'b0;
  logic [4:0]            ecc_errors = '0;
  logic                  inval_taken = 1'b0;
  logic                  poison_any = 1'b0;

  int passed = 0;
  int failed = 0;

  always #0.476 clk = !clk;

  ptw_config u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .config_write(config_write),
    .config_read(config_read),
    .config_address(config_address),
    .config_data(config_data),
    .config_tag(config_tag),
    .answer(answer),
    .answer_taken(answer_taken),
    .answer_done(answer_done),
    .answer_busy(answer_busy),
    .lookup_enable(lookup_enable),
    .install_enable(install_enable),
    .root_base(root_base),
    .root_base_next(root_base_next),
    .ecc_inject(ecc_inject),
    .sweep_active(sweep_active),
    .hold(hold),
    .slots_in_use(slots_in_use),
    .walk_done(walk_done),
    .lookup_hit(lookup_hit),
    .ecc_errors(ecc_errors),
    .inval_taken(inval_taken),
    .poison_any(poison_any)
  );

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

  task automatic write_register(input logic [7:0] address, input logic [63:0] data);
    config_write = 1'b1;
    config_address = address;
    config_data = data;
    step();
    config_write = 1'b0;
  endtask

  // Read through the answer register, as port 0 would take and hand it over
  task automatic read_register(input logic [7:0] address, output logic [63:0] data, output logic [2:0] status);
    config_read = 1'b1;
    config_address = address;
    config_tag = 35'(address) + 35'h4_0000_0000;
    step();
    config_read = 1'b0;
    if (!answer.valid || !answer_busy || answer.tag != 35'(address) + 35'h4_0000_0000) begin
      failed++;
      $display("FAIL answer for address %h not presented", address);
    end
    data = answer.data;
    status = answer.status;
    answer_taken = 1'b1;
    step();
    answer_taken = 1'b0;
    #0.1;
    if (answer.valid || !answer_busy) begin
      failed++;
      $display("FAIL answer register after take");
    end
    answer_done = 1'b1;
    step();
    answer_done = 1'b0;
    #0.1;
    if (answer_busy) begin
      failed++;
      $display("FAIL busy after handshake");
    end
  endtask

  logic [63:0] data;
  logic [2:0]  status;

  initial begin
    repeat (3) step();
    rst = 1'b0;
    step();

    // Reset values
    $display("reset values");
    read_register(REG_ID, data, status);
    check(data == ID_EXPECTED && status == STATUS_CFG_DATA, "ID");
    read_register(REG_CONTROL, data, status);
    check(data == 64'h3 && lookup_enable && install_enable, "CONTROL reset");
    read_register(REG_ROOT_BASE, data, status);
    check(data == 64'h0 && root_base == '0, "ROOT_BASE reset");
    read_register(REG_ECC_INJECT, data, status);
    check(data == 64'h0 && ecc_inject == '0, "ECC_INJECT reset");
    for (int address = int'(REG_STATUS); address <= int'(REG_POISONS); address++) begin
      read_register(8'(address), data, status);
      check(data == 64'h0 && status == STATUS_CFG_DATA, $sformatf("register %0d reset", address));
    end

    // Writes
    $display("writes");
    write_register(REG_CONTROL, 64'hffff_ffff_ffff_fffe);
    #0.1;
    check(!lookup_enable && install_enable, "CONTROL write takes effect");
    read_register(REG_CONTROL, data, status);
    check(data == 64'h2, "CONTROL other bits read 0");
    write_register(REG_ROOT_BASE, 64'hffff_fff9_8765_4321);
    read_register(REG_ROOT_BASE, data, status);
    check(data == 64'h9_8765_4321 && root_base == 36'h9_8765_4321, "ROOT_BASE keeps 36 bits");

    // Next value of ROOT_BASE
    $display("next ROOT_BASE");
    check(root_base_next == root_base, "root_base_next holds the present value");
    config_write = 1'b1;
    config_address = REG_ROOT_BASE;
    config_data = 64'hffff_fff2_468a_ce13;
    #0.1;
    check(root_base_next == 36'h2_468a_ce13 && root_base == 36'h9_8765_4321, "root_base_next gives the value written");
    step();
    config_write = 1'b0;
    #0.1;
    check(root_base == 36'h2_468a_ce13 && root_base_next == root_base, "root_base_next follows ROOT_BASE after the write");
    config_write = 1'b1;
    config_address = REG_CONTROL;
    config_data = 64'h7_1111_2223;
    #0.1;
    check(root_base_next == 36'h2_468a_ce13, "root_base_next ignores a write of CONTROL");
    step();
    config_write = 1'b0;
    config_read = 1'b1;
    config_address = REG_ROOT_BASE;
    config_data = 64'h5_5555_5555;
    #0.1;
    check(root_base_next == 36'h2_468a_ce13, "root_base_next ignores a read of ROOT_BASE");
    config_read = 1'b0;
    config_data = '0;
    write_register(REG_CONTROL, 64'h3);
    write_register(REG_ECC_INJECT, 64'h1234_5681);
    read_register(REG_ECC_INJECT, data, status);
    check(data == 64'h81 && ecc_inject == 8'h81, "ECC_INJECT keeps 8 bits");
    write_register(REG_ID, 64'h0);
    write_register(REG_WALKS, 64'h55);
    write_register(8'h40, 64'h55);
    read_register(REG_ID, data, status);
    check(data == ID_EXPECTED, "ID ignores writes");
    read_register(REG_WALKS, data, status);
    check(data == 64'h0, "WALKS ignores writes");

    // Missing registers
    $display("missing registers");
    read_register(8'h0a, data, status);
    check(data == 64'h0 && status == STATUS_CFG_BAD, "address 0x0a has no register");
    read_register(8'hff, data, status);
    check(data == 64'h0 && status == STATUS_CFG_BAD, "address 0xff has no register");

    // Status
    $display("status");
    sweep_active = 1'b1;
    hold = 1'b1;
    slots_in_use = 7'd64;
    read_register(REG_STATUS, data, status);
    check(data == 64'h4003, "STATUS fields");
    sweep_active = 1'b0;
    hold = 1'b0;
    slots_in_use = 7'd5;
    read_register(REG_STATUS, data, status);
    check(data == 64'h0500, "STATUS slots in use");

    // Counters
    $display("counters");
    walk_done = 4'b1011;
    lookup_hit = 1'b1;
    ecc_errors = 5'd16;
    inval_taken = 1'b1;
    poison_any = 1'b1;
    step();
    walk_done = 4'b0001;
    lookup_hit = 1'b0;
    ecc_errors = 5'd3;
    inval_taken = 1'b0;
    poison_any = 1'b0;
    step();
    walk_done = '0;
    ecc_errors = '0;
    repeat (2) step();
    read_register(REG_WALKS, data, status);
    check(data == 64'd4, "WALKS counts every port");
    read_register(REG_DIR_HITS, data, status);
    check(data == 64'd1, "DIR_HITS");
    read_register(REG_ECC_ERRORS, data, status);
    check(data == 64'd19, "ECC_ERRORS adds counts");
    read_register(REG_INVALS, data, status);
    check(data == 64'd1, "INVALIDATIONS");
    read_register(REG_POISONS, data, status);
    check(data == 64'd1, "POISONS");

    // Wrap at 32 bits
    $display("counter wrap");
    force u_dut.counter_q[1] = 32'hffff_ffff;
    #0.1;
    release u_dut.counter_q[1];
    lookup_hit = 1'b1;
    step();
    lookup_hit = 1'b0;
    read_register(REG_DIR_HITS, data, status);
    check(data == 64'd0, "DIR_HITS wraps");

    // Reset restores the registers
    $display("reset");
    write_register(REG_ROOT_BASE, 64'h5);
    rst = 1'b1;
    config_write = 1'b1;
    config_address = REG_ROOT_BASE;
    config_data = 64'h7;
    #0.1;
    check(root_base_next == '0 && root_base == 36'h5, "root_base_next is 0 in reset, a write included");
    config_write = 1'b0;
    repeat (2) step();
    rst = 1'b0;
    step();
    check(root_base == '0 && lookup_enable && install_enable && ecc_inject == '0, "settings reset");
    read_register(REG_WALKS, data, status);
    check(data == 64'd0, "counters reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
