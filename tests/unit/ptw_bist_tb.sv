// Memory BIST and TAP unit testbench

`timescale 1ns/1ps

module ptw_bist_tb;

  localparam int MACROS = 21;
  localparam int DIR_MACROS = 16;
  localparam int STATE_MACROS = 3;
  localparam int LINE_MACROS = 2;
  localparam logic [31:0] IDCODE = 32'h1A7E_0FFF;
  localparam int SETTLE_CYCLES = 16;
  localparam int IDLE_CYCLES = 4;
  localparam int POLL_LIMIT = 200;

  // Instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNDEFINED = 4'b0101;

  logic              clk = 1'b0;
  logic              tck = 1'b0;
  logic              rst_n = 1'b0;
  logic              trst_n = 1'b0;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  logic              tdo;
  logic              rst;
  logic              reset_start;
  logic              run;
  logic              hold;
  logic              select;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_compare;
  logic              bist_expect;
  logic              bist_clear;
  logic              done;
  logic              pass;
  logic [MACROS-1:0] fail_map;
  logic [MACROS-1:0] bist_fail;
  logic [MACROS-1:0] expect_flip = '0;
  logic              sweep_start;
  logic              core_idle = 1'b1;
  logic              func_ce = 1'b0;
  logic              func_we = 1'b0;
  logic [7:0]        func_addr = '0;
  logic [255:0]      func_wdata = '0;
  logic [127:0]      dir_rdata [DIR_MACROS];
  logic [63:0]       state_rdata [STATE_MACROS];
  logic [255:0]      line_rdata [LINE_MACROS];
  logic              gate_enable = 1'b0;
  logic              gate_test = 1'b0;
  logic              gated_clk;

  int passed = 0;
  int failed = 0;
  int fault_index = -1;
  logic [MACROS-1:0] fault_mask = '0;

  // Clocks
  always #0.476 clk = !clk;

  initial begin
    #3.1;
    forever #10 tck = !tck;
  end

  // Blocks under test
  ptw_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .reset_start(reset_start)
  );

  ptw_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gated_clk(gated_clk)
  );

  ptw_tap #(
    .IDCODE(IDCODE)
  ) u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_run(run),
    .bist_done(done),
    .bist_pass(pass),
    .bist_fail_map(fail_map)
  );

  ptw_mbist #(
    .MACROS(MACROS)
  ) u_mbist (
    .clk(clk),
    .rst(rst),
    .run_async(run),
    .core_idle(core_idle),
    .bist_fail(bist_fail),
    .hold(hold),
    .select(select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .done(done),
    .pass(pass),
    .fail_map(fail_map),
    .sweep_start(sweep_start)
  );

  // Fail map order: directory 0 to 15, slot state 16 to 18, line buffer 19 and 20
  for (genvar i = 0; i < DIR_MACROS; i++) begin : g_dir
    ptw_sram_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(func_ce),
      .we(func_we),
      .addr(func_addr),
      .wdata(func_wdata[127:0]),
      .rdata(dir_rdata[i]),
      .bist_select(select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect ^ expect_flip[i]),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[i])
    );
  end

  for (genvar i = 0; i < STATE_MACROS; i++) begin : g_state
    ptw_sram_128x64 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(func_ce),
      .we(func_we),
      .addr(func_addr[6:0]),
      .wdata(func_wdata[63:0]),
      .rdata(state_rdata[i]),
      .bist_select(select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect ^ expect_flip[DIR_MACROS + i]),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[DIR_MACROS + i])
    );
  end

  for (genvar i = 0; i < LINE_MACROS; i++) begin : g_line
    ptw_sram_64x256 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(func_ce),
      .we(func_we),
      .addr(func_addr[5:0]),
      .wdata(func_wdata),
      .rdata(line_rdata[i]),
      .bist_select(select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect ^ expect_flip[DIR_MACROS + STATE_MACROS + i]),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[DIR_MACROS + STATE_MACROS + i])
    );
  end

  // Watchdog
  initial begin
    #400us;
    $fatal(1, "watchdog: test did not finish");
  end

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
      $display("[%9.3f ns] PASS %s", $realtime, name);
    end else begin
      failed++;
      $display("[%9.3f ns] FAIL %s", $realtime, name);
    end
  endtask

  // Cycle monitor
  // An access is a macro enable from the engine or from the stand-in core.
  // A select change at a core reset is the abort case and is checked apart.
  // Nothing is judged before the power-up reset has acted, and the reset start
  // pulse of that reset depends on the power-up state of the synchronizer.
  int          cycle = 0;
  bit          powered_up = 1'b0;
  logic        last_select = 1'b0;
  logic        last_rst = 1'b0;
  logic        last_hold = 1'b0;
  int          select_age = 1000;
  int          idle_run = 0;
  int          idle_errors = 0;
  int          quiet_cycles = 1000;
  int          window_errors = 0;
  int          hold_errors = 0;
  int          reset_start_errors = 0;
  int          reset_start_count = 0;
  int          sweep_count = 0;
  int          sweep_errors = 0;
  int          hold_rise_cycle = 0;
  int          march_cycles = 0;
  int          bist_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (powered_up) begin
      if (select && !last_select && idle_run < IDLE_CYCLES) begin
        idle_errors++;
        $display("[%9.3f ns] select rose after only %0d idle cycles of the core", $realtime, idle_run);
      end
      if (select != last_select) begin
        if (!rst && quiet_cycles < SETTLE_CYCLES) begin
          window_errors++;
          $display("[%9.3f ns] select changed after only %0d idle cycles", $realtime, quiet_cycles);
        end
        select_age = 1;
      end else begin
        select_age++;
      end
      if (bist_ce || func_ce) begin
        if (select_age <= SETTLE_CYCLES) begin
          window_errors++;
          $display("[%9.3f ns] macro access %0d cycles after a select change", $realtime, select_age);
        end
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
      if (select && !hold) begin
        hold_errors++;
      end
      if (func_ce && hold) begin
        hold_errors++;
      end
      if (bist_ce) begin
        march_cycles++;
      end
      if (reset_start) begin
        reset_start_count++;
        if (!rst || last_rst) begin
          reset_start_errors++;
        end
      end
      if (rst && !last_rst && !reset_start) begin
        reset_start_errors++;
      end
      if (hold && !last_hold) begin
        hold_rise_cycle = cycle;
      end
      if (sweep_start) begin
        sweep_count++;
        bist_cycles = cycle - hold_rise_cycle;
        if (!last_hold || hold || !done) begin
          sweep_errors++;
        end
      end
    end
    idle_run = core_idle ? idle_run + 1 : 0;
    last_select = select;
    last_rst = rst;
    last_hold = hold;
  end

  // JTAG sequences
  // Drive tms and tdi after the falling edge of tck and sample tdo at the rising edge.
  task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_reset();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      jtag_step(1'b1, 1'b0, unused);
    end
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      jtag_step(i == 3, code[i], captured[i]);
    end
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], data_out[i]);
    end
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic write_run(input logic value);
    logic [3:0]  captured;
    logic [31:0] unused;
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(1, {31'b0, value}, unused);
  endtask

  task automatic read_status(output logic [22:0] status);
    logic [3:0]  captured;
    logic [31:0] data;
    shift_ir(IR_BIST_STATUS, captured);
    shift_dr(23, '0, data);
    status = data[22:0];
  endtask

  // Poll BIST_STATUS until done, and check that nothing shows before done
  task automatic wait_bist(input string name, input logic [MACROS-1:0] expected);
    logic [22:0] status;
    int          polls;
    bit          qualified;
    polls = 0;
    qualified = 1'b1;
    read_status(status);
    while (!status[0] && polls < POLL_LIMIT) begin
      if (status != '0) begin
        qualified = 1'b0;
      end
      polls++;
      read_status(status);
    end
    $display("[%9.3f ns] %s: done after %0d polls, %0d cycles from hold, status %06h", $realtime, name, polls, bist_cycles, status);
    check({name, ": done"}, status[0] == 1'b1);
    check({name, ": status zero until done"}, qualified);
    check({name, ": pass bit"}, status[1] == (expected == '0));
    check($sformatf("%s: fail map %06h", name, status[22:2]), status[22:2] == expected);
  endtask

  // Compare the read data of every wrapper with a repeated pattern
  function automatic bit read_data_is(input logic [31:0] pattern);
    bit same;
    same = 1'b1;
    for (int i = 0; i < DIR_MACROS; i++) begin
      same &= dir_rdata[i] == {4{pattern}};
    end
    for (int i = 0; i < STATE_MACROS; i++) begin
      same &= state_rdata[i] == {2{pattern}};
    end
    for (int i = 0; i < LINE_MACROS; i++) begin
      same &= line_rdata[i] == {8{pattern}};
    end
    return same;
  endfunction

  // Count gated clock edges over 10 clk cycles
  int gated_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic count_gated_edges(output int count);
    @(negedge clk);
    gated_edges = 0;
    repeat (10) @(negedge clk);
    count = gated_edges;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Test sequence
  initial begin
    logic [3:0]   captured;
    logic [31:0]  data;
    logic [22:0]  status;
    int           count;
    int           sweeps;
    bit           ok;

    if ($value$plusargs("expect_fail=%d", fault_index)) begin
      fault_mask[fault_index] = 1'b1;
    end
    $display("[%9.3f ns] start, expected fault map %06h", $realtime, fault_mask);

    // Reset both domains
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    #50;
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    powered_up = 1'b1;
    ok = hold === 1'b0 && select === 1'b0 && done === 1'b0 && rst === 1'b0 && reset_start === 1'b0;
    ok &= bist_ce === 1'b0 && bist_compare === 1'b0 && bist_clear === 1'b0 && sweep_start === 1'b0 && tdo === 1'b0;
    check("controls known and idle after reset", ok);

    // Clock gate
    count_gated_edges(count);
    check("clock gate off", count == 0);
    gate_enable = 1'b1;
    count_gated_edges(count);
    check($sformatf("clock gate on (%0d edges)", count), count == 10);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    count_gated_edges(count);
    check($sformatf("clock gate test enable (%0d edges)", count), count == 10);
    gate_test = 1'b0;

    // Write and read every wrapper through its functional port
    @(negedge clk);
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = 8'd3;
    func_wdata = {8{32'hA5C3_0F96}};
    @(negedge clk);
    func_addr = 8'd7;
    func_wdata = {8{32'h3C69_F0E1}};
    @(negedge clk);
    func_we = 1'b0;
    func_addr = 8'd3;
    @(negedge clk);
    func_addr = 8'd7;
    ok = read_data_is(32'hA5C3_0F96);
    @(negedge clk);
    func_ce = 1'b0;
    ok &= read_data_is(32'h3C69_F0E1);
    @(negedge clk);
    ok &= read_data_is(32'h3C69_F0E1);
    check("functional write and read of 21 wrappers, read data holds", ok);

    // IDCODE after reset
    jtag_reset();
    shift_dr(32, '0, data);
    $display("[%9.3f ns] IDCODE %08h", $realtime, data);
    check("IDCODE is the reset instruction", data == IDCODE);

    // Instruction capture and BYPASS
    shift_ir(IR_BYPASS, captured);
    check("IR captures 0001", captured == 4'b0001);
    shift_dr(8, 32'h0000_00B5, data);
    check("BYPASS delays by one bit", data[7:0] == 8'h6A);
    shift_ir(IR_UNDEFINED, captured);
    shift_dr(8, 32'h0000_00B5, data);
    check("undefined instruction selects BYPASS", data[7:0] == 8'h6A);
    shift_ir(IR_IDCODE, captured);
    shift_dr(32, '0, data);
    check("IDCODE instruction", data == IDCODE);

    // Nothing to show before the first test
    read_status(status);
    check("BIST_STATUS zero before any test", status == '0);

    // Failing compare on one wrapper, which the next test must clear
    // The stand-in core stays busy for a while under hold, with one short idle gap.
    expect_flip[9] = 1'b1;
    fork
      begin
        wait (hold);
        core_idle = 1'b0;
        repeat (40) @(negedge clk);
        core_idle = 1'b1;
        repeat (IDLE_CYCLES - 1) @(negedge clk);
        core_idle = 1'b0;
        repeat (10) @(negedge clk);
        core_idle = 1'b1;
      end
    join_none
    write_run(1'b1);
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(1, 32'h1, data);
    check("BIST_CTRL reads back run", data[0] == 1'b1);
    wait_bist("BIST with a flipped compare on macro 9", fault_mask | 21'(1 << 9));
    check("hold, select and sweep order", hold_errors == 0 && sweep_count == 1 && sweep_errors == 0);
    check("select waits for the core to be idle", idle_errors == 0 && bist_cycles > 40 + IDLE_CYCLES + 10 + 2560);
    $display("[%9.3f ns] %0d BIST access cycles", $realtime, march_cycles);
    check("March C- takes 10 x 256 accesses", march_cycles == 2560);
    expect_flip = '0;

    // Clean test after clearing
    write_run(1'b0);
    write_run(1'b1);
    wait_bist("BIST after clear", fault_mask);

    // A run bit left high must not restart BIST after a core reset
    sweeps = sweep_count;
    core_reset(20);
    repeat (4000) @(negedge clk);
    check("no restart after core reset with run high", sweep_count == sweeps && !hold && !done);
    read_status(status);
    check("BIST_STATUS zero after core reset", status == '0);

    // Abort by core reset during the March
    write_run(1'b0);
    write_run(1'b1);
    wait (bist_ce);
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    wait (rst);
    @(posedge clk);
    #0.1;
    check("core reset drops select and hold at its first edge", !select && !hold);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check("abort leaves done low", !done);
    write_run(1'b0);
    write_run(1'b1);
    wait_bist("BIST after abort", fault_mask);

    check("16 idle cycles around every select change", window_errors == 0);
    check("hold covers select, no core access under hold", hold_errors == 0);
    check("reset start pulses once in the first cycle of each core reset", reset_start_errors == 0 && reset_start_count == 2);
    $finish;
  end

  // Print the summary after the simulator's own finish message
  final begin
    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
