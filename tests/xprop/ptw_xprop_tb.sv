// Control outputs after reset, in four states

`timescale 1ns/1ps

// UNRESET_HOLD and UNRESET_RELEASE, made for the RTL or the netlist from tests/xprop/unreset.txt
`include "unreset.svh"

module ptw_xprop_tb;

  localparam real CLK_PERIOD = 0.952;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_EDGES = 16;
  localparam int QUIET_CYCLES = 4096;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int SCAN_CHECK_CYCLES = 32;
  localparam int MEMORY_LATENCY = 20;
  localparam int MIN_WALKS = 20;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [3:0] req_valid = '0;
  wire  [3:0] req_ready;
  logic [3:0][44:0] req_vpn = '0;
  logic [3:0][15:0] req_ctx = '0;
  logic [3:0][34:0] req_tag = '0;
  wire  [3:0] rsp_valid;
  logic [3:0] rsp_ready = '0;
  wire  [3:0][2:0] rsp_status;

  wire         mem_req_valid;
  logic        mem_req_ready = 1'b0;
  wire  [63:0] mem_req_addr;
  wire  [6:0]  mem_req_tag;
  logic        mem_rsp_valid = 1'b0;
  logic [6:0]  mem_rsp_tag = '0;
  logic        mem_rsp_error = 1'b0;
  logic [511:0] mem_rsp_data = '0;

  logic        inv_valid = 1'b0;
  wire         inv_ready;
  logic [1:0]  inv_op = 2'd3;
  logic [95:0] inv_data = '0;

  tinian_ptw dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]), .req0_vpn(req_vpn[0]), .req0_ctx(req_ctx[0]),
    .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]), .req1_vpn(req_vpn[1]), .req1_ctx(req_ctx[1]),
    .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]), .req2_vpn(req_vpn[2]), .req2_ctx(req_ctx[2]),
    .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]), .req3_vpn(req_vpn[3]), .req3_ctx(req_ctx[3]),
    .req3_tag(req_tag[3]),
    .rsp0_valid(rsp_valid[0]), .rsp0_ready(rsp_ready[0]), .rsp0_entry(), .rsp0_size(), .rsp0_perm(),
    .rsp0_status(rsp_status[0]), .rsp0_ctx(), .rsp0_tag(),
    .rsp1_valid(rsp_valid[1]), .rsp1_ready(rsp_ready[1]), .rsp1_entry(), .rsp1_size(), .rsp1_perm(),
    .rsp1_status(rsp_status[1]), .rsp1_ctx(), .rsp1_tag(),
    .rsp2_valid(rsp_valid[2]), .rsp2_ready(rsp_ready[2]), .rsp2_entry(), .rsp2_size(), .rsp2_perm(),
    .rsp2_status(rsp_status[2]), .rsp2_ctx(), .rsp2_tag(),
    .rsp3_valid(rsp_valid[3]), .rsp3_ready(rsp_ready[3]), .rsp3_entry(), .rsp3_size(), .rsp3_perm(),
    .rsp3_status(rsp_status[3]), .rsp3_ctx(), .rsp3_tag(),
    .mem_req_valid(mem_req_valid), .mem_req_ready(mem_req_ready), .mem_req_addr(mem_req_addr),
    .mem_req_tag(mem_req_tag),
    .mem_rsp_valid(mem_rsp_valid), .mem_rsp_tag(mem_rsp_tag), .mem_rsp_error(mem_rsp_error),
    .mem_rsp_data(mem_rsp_data),
    .inv_valid(inv_valid), .inv_ready(inv_ready), .inv_op(inv_op), .inv_data(inv_data),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TCK_PERIOD / 2) tck = !tck;

  // Control outputs, one bit each but scan_out
  localparam int CONTROLS = 12;
  string control_names[CONTROLS] = '{"req0_ready", "req1_ready", "req2_ready", "req3_ready",
                                     "rsp0_valid", "rsp1_valid", "rsp2_valid", "rsp3_valid",
                                     "mem_req_valid", "inv_ready", "tdo", "scan_out"};
  int first_unknown[CONTROLS];
  int unknown_cycles[CONTROLS];
  int high_in_reset[CONTROLS];

  int cycle;
  int low_edges;
  int high_edges;
  bit in_reset;
  bit checking;
  bit traffic;
  bit scanning;
  bit chains_full;
  int chain_flops;
  bit [3:0] request_taken;
  bit message_taken;

  // Traffic counts
  int requests;
  int responses;
  int walks;
  int reads;
  int lines;
  int messages;
  int tdo_bits;

  typedef struct {
    int due;
    logic [63:0] addr;
    logic [6:0] tag;
  } read_t;
  read_t pending[$];

  function automatic logic [CONTROLS-1:0] control_unknown();
    logic [CONTROLS-1:0] unknown;
    for (int port = 0; port < 4; port++) begin
      unknown[port] = $isunknown(req_ready[port]);
      unknown[4 + port] = $isunknown(rsp_valid[port]);
    end
    unknown[8] = $isunknown(mem_req_valid);
    unknown[9] = $isunknown(inv_ready);
    unknown[10] = $isunknown(tdo);
    unknown[11] = chains_full && $isunknown(scan_out);
    if (scanning) unknown[9:0] = '0;
    return unknown;
  endfunction

  function automatic logic [9:0] control_high();
    return {inv_ready, mem_req_valid, rsp_valid, req_ready};
  endfunction

  // Page-table line for an address: every entry valid, a table below it, all permissions
  function automatic logic [511:0] table_line(logic [63:0] addr);
    logic [511:0] line;
    for (int entry = 0; entry < 8; entry++) begin
      logic [35:0] frame;
      frame = 36'(addr[47:6] * 13 + entry * 7 + 36'h100);
      line[entry * 64 +: 64] = {16'h0, frame, 2'b00, 8'hff, 1'b0, 1'b1};
    end
    return line;
  endfunction

  // Sample the outputs and check them, then drive the inputs for the next edge
  always @(negedge clk) begin
    logic [CONTROLS-1:0] unknown;
    logic [9:0] high;

    if (checking) begin
      unknown = control_unknown();
      high = control_high();
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
        if (index < 10 && in_reset && high[index] === 1'b1) high_in_reset[index]++;
      end
    end

    if (traffic) begin
      drive_requests();
      drive_memory();
    end
    if (scanning) scan_in = 16'($urandom);
    cycle++;
  end

  task automatic drive_requests();
    // Requests, each held until the edge of its handshake
    for (int port = 0; port < 4; port++) begin
      if (request_taken[port]) begin
        req_valid[port] = 1'b0;
        request_taken[port] = 1'b0;
      end else if (!req_valid[port] && $urandom_range(3) == 0) begin
        req_valid[port] = 1'b1;
        req_vpn[port] = {$urandom, $urandom};
        req_ctx[port] = 16'($urandom_range(3));
        req_tag[port] = {$urandom, $urandom};
      end
      if (req_valid[port] && req_ready[port] === 1'b1) begin
        request_taken[port] = 1'b1;
        requests++;
      end
    end

    // Responses, taken three cycles in four
    for (int port = 0; port < 4; port++) begin
      rsp_ready[port] = $urandom_range(3) != 0;
      if (rsp_valid[port] === 1'b1 && rsp_ready[port]) begin
        responses++;
        if (rsp_status[port] < 3'd5) walks++;
      end
    end

    // Invalidations of level 1, configuration reads and writes
    if (message_taken) begin
      inv_valid = 1'b0;
      message_taken = 1'b0;
    end else if (!inv_valid && $urandom_range(15) == 0) begin
      inv_valid = 1'b1;
      inv_op = 2'($urandom_range(2));
      inv_data = {$urandom, $urandom, $urandom};
      case (inv_op)
        2'd0: inv_data[71:67] = 5'b00001;
        2'd1: inv_data = {24'h0, 8'h01, 64'h3};
        default: inv_data[71:64] = 8'($urandom_range(10));
      endcase
    end
    if (inv_valid && inv_ready === 1'b1) begin
      message_taken = 1'b1;
      messages++;
    end
  endtask

  task automatic drive_memory();
    read_t read;

    // Line reads, taken six cycles in seven
    mem_req_ready = (cycle % 7) != 0;
    if (mem_req_valid === 1'b1 && mem_req_ready) begin
      read.due = cycle + MEMORY_LATENCY + $urandom_range(7);
      read.addr = mem_req_addr;
      read.tag = mem_req_tag;
      pending.push_back(read);
      reads++;
    end

    // Lines, at most one a cycle, in the order of their due cycles
    mem_rsp_valid = 1'b0;
    foreach (pending[index]) begin
      if (pending[index].due <= cycle) begin
        mem_rsp_valid = 1'b1;
        mem_rsp_tag = pending[index].tag;
        mem_rsp_data = table_line(pending[index].addr);
        pending.delete(index);
        lines++;
        break;
      end
    end
  endtask

  // Count the core reset edges
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 2) in_reset = 1'b1;
    end else begin
      high_edges++;
      if (high_edges >= 2) in_reset = 1'b0;
    end
  end

  // Drive the TAP on the falling edge of tck
  task automatic tap_step(bit tms_value, bit tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  initial begin
    if (!$value$plusargs("chain_flops=%d", chain_flops)) chain_flops = 0;
    foreach (first_unknown[index]) first_unknown[index] = -1;

    // Hold both resets, the core reset for its minimum of rising edges
    // trst_n falls after time 0, because an asynchronous reset that starts low gives its flops no edge.
    `UNRESET_HOLD
    #(CLK_PERIOD / 4) trst_n = 1'b0;
    $display("xprop: core reset for %0d rising edges, TAP reset for one tck period", RESET_EDGES);
    wait (low_edges == 2);
    @(negedge clk);
    checking = 1'b1;
    wait (low_edges == 4);
    `UNRESET_RELEASE
    wait (low_edges == RESET_EDGES);
    @(negedge clk);
    rst_n = 1'b1;
    wait (tck == 1'b1);
    @(negedge tck);
    trst_n = 1'b1;

    // Traffic on every port while the TAP shifts IDCODE out
    wait (!in_reset);
    @(negedge clk);
    // Offer traffic through the first cycles out of reset, in which the block makes no memory read
    $display("xprop: core out of reset in cycle %0d, traffic for %0d cycles after %0d without reads", cycle,
             TRAFFIC_CYCLES, QUIET_CYCLES);
    traffic = 1'b1;
    fork
      begin
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          tap_step(bit_index == 31, 1'b0);
          tdo_bits++;
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
      repeat (QUIET_CYCLES + TRAFFIC_CYCLES) @(negedge clk);
    join

    // Shift every chain full of known bits, then check scan_out
    $display("xprop: %0d requests, %0d responses (%0d walks), %0d line reads, %0d lines, %0d messages, %0d IDCODE bits",
             requests, responses, walks, reads, lines, messages, tdo_bits);
    @(negedge clk);
    traffic = 1'b0;
    req_valid = '0;
    inv_valid = 1'b0;
    mem_rsp_valid = 1'b0;
    scanning = 1'b1;

    // Turn the design's own checks off for the shift, since they describe the functional mode and the shift
    // clocks every gated register with its enable forced
    $assertoff(0, dut);
    scan_en = 1'b1;
    repeat (chain_flops + 1) @(negedge clk);
    $display("xprop: shifted %0d cycles, checking scan_out for %0d more", chain_flops, SCAN_CHECK_CYCLES);
    chains_full = 1'b1;
    repeat (SCAN_CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    foreach (control_names[index]) begin
      if (unknown_cycles[index] != 0) begin
        $error("xprop: %s unknown in %0d cycles from cycle %0d", control_names[index], unknown_cycles[index],
               first_unknown[index]);
        failed++;
      end else if (index < 10 && high_in_reset[index] != 0) begin
        $error("xprop: %s high in %0d cycles of reset", control_names[index], high_in_reset[index]);
        failed++;
      end else begin
        $display("xprop: %s known", control_names[index]);
        passed++;
      end
    end
    if (walks < MIN_WALKS || reads == 0 || messages == 0) begin
      $error("xprop: traffic did not flow, %0d walks answered of at least %0d", walks, MIN_WALKS);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  // Stop a run that hangs
  initial begin
    int flops;
    if (!$value$plusargs("chain_flops=%d", flops)) flops = 0;
    #(CLK_PERIOD * (RESET_EDGES + QUIET_CYCLES + TRAFFIC_CYCLES + flops + 2000) + TCK_PERIOD * 64);
    $error("xprop: watchdog expired in cycle %0d", cycle);
    $finish;
  end

endmodule
