// Test access port unit test

`timescale 1ns/1ps

module ptw_tap_tb;

  localparam logic [31:0] OVERRIDE = 32'h5A3C_0C35;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_default;
  logic        bist_run;
  logic        bist_run_default;
  logic        bist_done = 1'b0;
  logic        bist_pass = 1'b0;
  logic [20:0] bist_fail_map = '0;

  int          passed = 0;
  int          failed = 0;
  realtime     tck_fall_time = -1.0;
  realtime     trst_fall_time = -1.0;
  logic        tdo_default_sample;
  logic [63:0] default_out;

  ptw_tap #(
    .IDCODE(OVERRIDE)
  ) u_dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_map(bist_fail_map)
  );

  ptw_tap u_default (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo_default),
    .bist_run(bist_run_default),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_map(bist_fail_map)
  );

  always #10.0 tck = ~tck;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Check that tdo moves only just after a falling edge of tck or a TAP reset
  always @(negedge tck) tck_fall_time = $realtime;
  always @(negedge trst_n) trst_fall_time = $realtime;

  always @(tdo or tdo_default) begin
    if ($realtime > 0.0) begin
      check("tdo moves at a falling edge of tck or at trst_n",
            (tck_fall_time >= 0.0 && $realtime - tck_fall_time <= 1.0)
            || (trst_fall_time >= 0.0 && $realtime - trst_fall_time <= 1.0));
    end
  end

  // Drive tms and tdi after a falling edge and sample tdo at the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #2.0;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tdo_default_sample = tdo_default;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // Shift from Shift-IR or Shift-DR and leave in Exit1
  task automatic shift(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    default_out = '0;
    for (int i = 0; i < width; i++) begin
      step(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      default_out[i] = tdo_default_sample;
    end
  endtask

  // Scan the instruction from Run-Test/Idle and stop in Update-IR
  task automatic scan_ir(input logic [3:0] code);
    logic [63:0] captured;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, 64'(code), captured);
    check("instruction capture reads 0001", captured[3:0] == 4'b0001);
    move(1'b1);
  endtask

  // Scan a data register from Run-Test/Idle and stop in Update-DR
  task automatic scan_dr(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(width, data_in, data_out);
    move(1'b1);
  endtask

  initial begin
    logic [63:0] value;
    logic [3:0]  ir_before;
    logic        run_before;

    $display("reset held, then released with tms low");
    repeat (3) @(negedge tck);
    tms = 1'b0;
    check("reset asserted while trst_n is low", u_dut.tap_reset && u_dut.state_q == TEST_LOGIC_RESET);
    check("run bit and tdo low in reset", !bist_run && !tdo);
    #3.0;
    trst_n = 1'b1;
    @(posedge tck);
    #1.0;
    check("still in reset after the first rising edge", u_dut.tap_reset && u_dut.state_q == TEST_LOGIC_RESET);
    @(posedge tck);
    #1.0;
    check("reset released after the second rising edge", !u_dut.tap_reset);
    check("Test-Logic-Reset held through the second edge", u_dut.state_q == TEST_LOGIC_RESET);
    @(posedge tck);
    #1.0;
    check("leaves Test-Logic-Reset on the third edge", u_dut.state_q == RUN_TEST_IDLE);

    $display("IDCODE, overridden and default");
    scan_dr(32, 64'h0, value);
    move(1'b0);
    check("IDCODE selected after reset reads the override", value[31:0] == OVERRIDE);
    check("default IDCODE has no manufacturer and ends in 1",
          u_default.IDCODE[11:1] == 11'd0 && u_default.IDCODE[0] == 1'b1);
    check("default IDCODE reads 0000_0001", default_out[31:0] == 32'h0000_0001);

    $display("instruction updated on the falling edge in Update-IR");
    ir_before = u_dut.ir_q;
    scan_ir(IR_BIST_CTRL);
    #1.0;
    check("in Update-IR after its rising edge", u_dut.state_q == 4'd15);
    check("instruction unchanged at the rising edge", u_dut.ir_q == ir_before);
    fork
      begin
        @(negedge tck);
        #1.0;
        check("instruction updated at the falling edge", u_dut.ir_q == IR_BIST_CTRL);
      end
    join_none
    move(1'b0);

    $display("run bit updated on the falling edge in Update-DR");
    run_before = bist_run;
    scan_dr(1, 64'h1, value);
    #1.0;
    check("in Update-DR after its rising edge", u_dut.state_q == 4'd8);
    check("run bit unchanged at the rising edge", bist_run == run_before && !bist_run);
    fork
      begin
        @(negedge tck);
        #1.0;
        check("run bit set at the falling edge", bist_run);
        check("default TAP has the same run bit", bist_run_default);
      end
    join_none
    move(1'b0);
    scan_dr(1, 64'h0, value);
    check("run bit captured as 1", value[0] == 1'b1);
    fork
      begin
        @(negedge tck);
        #1.0;
        check("run bit cleared at the falling edge", !bist_run);
      end
    join_none
    move(1'b0);

    $display("BIST status behind the synchronized done");
    scan_ir(IR_BIST_STATUS);
    move(1'b0);
    bist_fail_map = 21'h12345;
    bist_pass = 1'b0;
    bist_done = 1'b1;
    repeat (3) @(posedge tck);
    scan_dr(23, 64'h0, value);
    move(1'b0);
    check("status reads done, fail flags", value[22:0] == {21'h12345, 1'b0, 1'b1});

    $display("BYPASS delays tdi by one bit");
    scan_ir(IR_BYPASS);
    move(1'b0);
    scan_dr(8, 64'hA5, value);
    move(1'b0);
    check("bypass shifts through one flop", value[7:0] == 8'h4A);

    $display("asynchronous assertion in the middle of a scan");
    scan_ir(IR_BIST_CTRL);
    move(1'b0);
    scan_dr(1, 64'h1, value);
    move(1'b0);
    check("run bit set before the reset", bist_run);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    @(negedge tck);
    #5.0;
    trst_n = 1'b0;
    #1.0;
    check("reset asserted without a tck edge", u_dut.tap_reset && u_dut.state_q == TEST_LOGIC_RESET);
    check("instruction back to IDCODE", u_dut.ir_q == IR_IDCODE);
    check("run bit and tdo cleared", !bist_run && !tdo);
    tms = 1'b1;
    repeat (2) @(negedge tck);
    #3.0;
    trst_n = 1'b1;
    repeat (2) move(1'b1);
    check("reset released, still in Test-Logic-Reset with tms high",
          !u_dut.tap_reset && u_dut.state_q == TEST_LOGIC_RESET);
    move(1'b0);
    scan_dr(32, 64'h0, value);
    move(1'b0);
    check("IDCODE reads the override after the reset", value[31:0] == OVERRIDE);

    $display("five tms ones reset the controller");
    scan_ir(IR_BIST_CTRL);
    move(1'b0);
    scan_dr(1, 64'h1, value);
    move(1'b0);
    repeat (5) move(1'b1);
    @(negedge tck);
    #1.0;
    check("Test-Logic-Reset clears run and selects IDCODE", !bist_run && u_dut.ir_q == IR_IDCODE
          && u_dut.state_q == TEST_LOGIC_RESET);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
