// Lookup and install queue unit test

`timescale 1ns/1ps

module ptw_lookup_tb;

  import ptw_pkg::*;

  logic                             clk = 1'b0;
  logic                             rst = 1'b1;
  logic                             hold = 1'b0;

  logic [PORTS-1:0]                 req_valid = '0;
  logic [PORTS-1:0]                 req_ready;
  logic [PORTS-1:0][VPN_BITS-1:0]   req_vpn = '0;
  logic [PORTS-1:0][CTX_BITS-1:0]   req_ctx = '0;
  logic [PORTS-1:0][TAG_BITS-1:0]   req_tag = '0;
  logic [PORTS-1:0]                 port_request;
  logic [PORTS-1:0]                 port_taken;
  logic [PORTS-1:0][VPN_BITS-1:0]   port_vpn;
  logic [PORTS-1:0][CTX_BITS-1:0]   port_ctx;
  logic [PORTS-1:0][TAG_BITS-1:0]   port_tag;
  logic [PORTS-1:0]                 port_grant;

  logic [SLOT_BITS:0]               free_slots;
  logic [SLOT_BITS-1:0]             next_free_slot = '0;
  alloc_t                           alloc;
  resolve_t                         resolve;
  install_t                         install = '0;
  logic                             message_sweep = 1'b0;
  logic                             bist_sweep_start = 1'b0;
  logic                             lookup_enable = 1'b1;
  logic                             install_enable = 1'b1;
  logic [7:0]                       ecc_inject = '0;
  logic                             sweep_active;
  logic                             lookup_hit;
  logic [4:0]                       ecc_errors;
  logic                             lookup_read;
  logic [BANKS-1:0][7:0]            lookup_set;
  logic [FRAME_BITS-1:0]            lookup_prefix;
  logic [CTX_BITS-1:0]              lookup_ctx;
  logic                             sweep_write;
  logic [7:0]                       sweep_set;
  logic [BANKS-1:0]                 install_write;
  logic [7:0]                       install_set;
  logic [127:0]                     install_word;
  logic [BANKS-1:0]                 bank_hit = '0;
  logic [BANKS-1:0][FRAME_BITS-1:0] bank_frame = '0;
  logic [BANKS-1:0][PERM_BITS-1:0]  bank_perm = '0;
  logic [BANKS-1:0][WAYS-1:0]       bank_error_ways = '0;
  logic [BANKS-1:0]                 bank_scrub_pending = '0;

  int passed = 0;
  int failed = 0;

  always #0.476 clk = !clk;

  // Request ports
  for (genvar port = 0; port < PORTS; port++) begin : g_req
    ptw_req_port u_req_port (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .req_valid(req_valid[port]),
      .req_ready(req_ready[port]),
      .req_vpn(req_vpn[port]),
      .req_ctx(req_ctx[port]),
      .req_tag(req_tag[port]),
      .grant(port_grant[port]),
      .request(port_request[port]),
      .taken(port_taken[port]),
      .vpn(port_vpn[port]),
      .ctx(port_ctx[port]),
      .tag(port_tag[port])
    );
  end

  ptw_lookup u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .hold(hold),
    .port_request(port_request),
    .port_taken(port_taken),
    .port_vpn(port_vpn),
    .port_ctx(port_ctx),
    .port_tag(port_tag),
    .port_grant(port_grant),
    .free_slots(free_slots),
    .next_free_slot(next_free_slot),
    .alloc(alloc),
    .resolve(resolve),
    .install(install),
    .message_sweep(message_sweep),
    .bist_sweep_start(bist_sweep_start),
    .lookup_enable(lookup_enable),
    .install_enable(install_enable),
    .ecc_inject(ecc_inject),
    .sweep_active(sweep_active),
    .lookup_hit(lookup_hit),
    .ecc_errors(ecc_errors),
    .lookup_read(lookup_read),
    .lookup_set(lookup_set),
    .lookup_prefix(lookup_prefix),
    .lookup_ctx(lookup_ctx),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .install_write(install_write),
    .install_set(install_set),
    .install_word(install_word),
    .bank_hit(bank_hit),
    .bank_frame(bank_frame),
    .bank_perm(bank_perm),
    .bank_error_ways(bank_error_ways),
    .bank_scrub_pending(bank_scrub_pending)
  );

  // Slot table stand-in: a slot is taken at alloc and freed by a release pulse
  int   free_count = 0;
  logic release_slot = 1'b0;
  logic load_free = 1'b0;
  int   load_value = 0;

  always_ff @(posedge clk) begin
    if (load_free) begin
      free_count <= load_value;
    end else begin
      free_count <= free_count - int'(alloc.valid) + int'(release_slot);
    end
    if (alloc.valid) begin
      next_free_slot <= next_free_slot + 6'd1;
    end
  end

  assign free_slots = 7'(free_count + int'(release_slot));

  // Bank stand-in: a read in cycle 1 gives registered results in cycle 3
  // Bank b hits when bit b of the page number is set, with a frame and
  // permissions made from the page number.
  logic                read1_q;
  logic [VPN_BITS-1:0] vpn1_q;

  always_ff @(posedge clk) begin
    read1_q <= lookup_read;
    vpn1_q <= alloc.vpn;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_hit[bank] <= read1_q && vpn1_q[bank];
      bank_frame[bank] <= 36'(vpn1_q) ^ 36'(bank);
      bank_perm[bank] <= 8'(vpn1_q[15:8]) ^ 8'(bank << 4);
    end
  end

  // Set the free count of the slot table stand-in
  task automatic set_free(input int value);
    load_free = 1'b1;
    load_value = value;
    @(posedge clk);
    #0.1;
    load_free = 1'b0;
  endtask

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

  function automatic logic [7:0] reference_set(input logic [35:0] prefix, input logic [15:0] context_number);
    logic [39:0] wide;
    wide = {4'b0, prefix};
    return wide[7:0] ^ wide[15:8] ^ wide[23:16] ^ wide[31:24] ^ wide[39:32] ^ context_number[7:0] ^ context_number[15:8];
  endfunction

  // Wait out the sweep that follows reset
  task automatic wait_sweep();
    while (sweep_active) begin
      step();
    end
  endtask

  // Hold valid on a port until its handshake
  task automatic send(input int port, input logic [44:0] vpn, input logic [15:0] context_number, input logic [34:0] tag);
    req_valid[port] = 1'b1;
    req_vpn[port] = vpn;
    req_ctx[port] = context_number;
    req_tag[port] = tag;
    #0.01;
    while (!req_ready[port]) begin
      step();
    end
    step();
    req_valid[port] = 1'b0;
  endtask

  task automatic push_install(input logic [1:0] bank, input logic [15:0] context_number,
                              input logic [35:0] prefix, input logic [35:0] frame, input logic [7:0] perm);
    install.valid = 1'b1;
    install.bank = bank;
    install.ctx = context_number;
    install.prefix = prefix;
    install.frame = frame;
    install.perm = perm;
    step();
    install.valid = 1'b0;
  endtask

  function automatic logic [119:0] word_data(input logic [15:0] context_number, input logic [35:0] prefix,
                                             input logic [35:0] frame, input logic [7:0] perm);
    return {23'd0, perm, frame, prefix, context_number, 1'b1};
  endfunction

  logic [7:0]   reference_check;
  logic [119:0] reference_data = '0;

  ptw_ecc u_reference_ecc (
    .data(reference_data),
    .check(reference_check)
  );

  int grants [PORTS];
  int order [$];
  int count;
  int sweep_cycles;
  int hold_cycles;
  logic [1:0] expected_port;
  logic [44:0] vpn;

  initial begin
    repeat (3) step();

    // Sweep after reset
    $display("sweep after reset");
    check(sweep_active, "sweep shown in reset");
    check(!sweep_write, "no sweep write in reset");
    rst = 1'b0;
    #0.1;
    check(sweep_write && sweep_set == 8'd0, "sweep writes set 0 in the first cycle after reset");
    sweep_cycles = 0;
    while (sweep_active) begin
      if (sweep_set != 8'(sweep_cycles) || !sweep_write) begin
        failed++;
        $display("FAIL sweep set %0d in sweep cycle %0d", sweep_set, sweep_cycles);
      end
      sweep_cycles++;
      step();
    end
    check(sweep_cycles == 256, $sformatf("sweep takes 256 cycles (%0d)", sweep_cycles));
    check(!sweep_write, "sweep ends");

    // No grant without a free slot
    $display("slot credit");
    req_valid = '1;
    repeat (4) begin
      step();
      check(port_grant == '0 && req_ready == '0, "no grant with no free slot");
    end
    req_valid = '0;
    step();

    // Grant exactly as many requests as free slots
    set_free(3);
    req_valid = '1;
    count = 0;
    repeat (12) begin
      count += $countones(req_ready & req_valid);
      step();
    end
    check(count == 3, $sformatf("three free slots take three requests (%0d)", count));
    check(free_count == 0, "three slots allocated");

    // A slot freed by a response handshake is granted in that cycle
    release_slot = 1'b1;
    #0.01;
    check(port_grant != '0, "grant in the cycle of the release");
    step();
    release_slot = 1'b0;
    #0.01;
    check($countones(req_ready) == 1, "one port ready after the release");
    repeat (4) begin
      step();
      check(port_grant == '0, "no further grant");
    end
    req_valid = '0;
    step();
    step();

    // Round-robin order with every port asking
    $display("round robin");
    set_free(64);
    req_valid = '1;
    order.delete();
    repeat (16) begin
      for (int port = 0; port < PORTS; port++) begin
        if (req_ready[port]) begin
          order.push_back(port);
        end
      end
      check($countones(req_ready) <= 1, "one handshake a cycle");
      step();
    end
    req_valid = '0;
    step();
    step();
    step();
    count = 0;
    for (int index = 1; index < order.size(); index++) begin
      if (order[index] != (order[index-1] + 1) % PORTS) begin
        count++;
      end
    end
    check(order.size() >= 15 && count == 0, $sformatf("%0d handshakes in round-robin order", order.size()));

    // One port alone hands over one request every second cycle
    req_valid[2] = 1'b1;
    count = 0;
    repeat (10) begin
      count += int'(req_ready[2]);
      step();
    end
    req_valid[2] = 1'b0;
    check(count == 5, $sformatf("one port every second cycle (%0d)", count));
    repeat (4) step();

    // Hold stops grants
    $display("hold");
    hold = 1'b1;
    req_valid[1] = 1'b1;
    repeat (4) begin
      step();
      check(!req_ready[1], "no ready under hold");
    end
    hold = 1'b0;
    step();
    check(req_ready[1], "ready after hold");
    step();
    req_valid[1] = 1'b0;
    repeat (4) step();

    // Allocation and set index from the taken request
    $display("allocation and lookup read");
    set_free(64);
    req_valid[3] = 1'b1;
    req_vpn[3] = 45'h1abc_def0_1234;
    req_ctx[3] = 16'h9a5c;
    req_tag[3] = 35'h7_6543_2101;
    #0.01;
    while (!req_ready[3]) begin
      step();
    end
    step();
    req_valid[3] = 1'b0;
    #0.1;
    check(alloc.valid && alloc.port == 2'd3 && alloc.vpn == 45'h1abc_def0_1234
          && alloc.ctx == 16'h9a5c && alloc.tag == 35'h7_6543_2101 && alloc.slot == next_free_slot,
          "alloc carries the request");
    check(lookup_read, "lookup reads the banks");
    count = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (lookup_set[bank] != reference_set(36'(45'h1abc_def0_1234 >> (9 * (bank + 1))), 16'h9a5c)) begin
        count++;
      end
    end
    check(count == 0, "set index of every bank");
    check(lookup_prefix == 36'(45'h1abc_def0_1234 >> 9) && lookup_ctx == 16'h9a5c, "lookup key");
    step();
    check(!alloc.valid && !lookup_read, "alloc for one cycle");

    // Resolve three cycles after the alloc with every bank result
    $display("resolve");
    for (int pattern = 0; pattern < 16; pattern++) begin
      vpn = 45'h0_5a00_0000 | 45'(pattern) | (45'(pattern) << 20);
      send(pattern % PORTS, vpn, 16'(pattern), 35'(pattern));
      #0.1;
      expected_port = 2'(pattern % PORTS);
      check(alloc.valid && alloc.port == expected_port, "alloc");
      count = int'(alloc.slot);
      step();
      step();
      check(!resolve.valid, "no resolve before cycle 4");
      step();
      check(resolve.valid && int'(resolve.slot) == count, "resolve in cycle 4 with its slot");
      check(resolve.hit == 4'(pattern), $sformatf("hit pattern %b", resolve.hit));
      check(lookup_hit == (pattern != 0), "hit counted");
      count = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pattern[bank] && (resolve.frame[bank] != (36'(vpn) ^ 36'(bank))
                              || resolve.perm[bank] != (8'(vpn[15:8]) ^ 8'(bank << 4)))) begin
          count++;
        end
      end
      check(count == 0, "frame and perm of every bank that hit");
      step();
      check(!resolve.valid && !lookup_hit, "resolve for one cycle");
    end

    // Disabled lookups miss without reading
    $display("lookups disabled");
    lookup_enable = 1'b0;
    send(0, 45'hf, 16'h1, 35'h1);
    #0.1;
    check(alloc.valid && !lookup_read, "no read with lookups disabled");
    repeat (3) step();
    check(resolve.valid && resolve.hit == '0, "disabled lookup resolves as a miss");
    lookup_enable = 1'b1;
    step();

    // Installs: queue, order, check bits and bank select
    // An install is written two cycles after it arrives: one cycle in the
    // queue and one in the write register.
    $display("install queue");
    install_enable = 1'b1;
    ecc_inject = 8'h00;
    push_install(2'd0, 16'h1111, 36'h1_0000_0001, 36'h2_0000_0002, 8'h11);
    check(install_write == '0, "install waits in the queue");
    step();
    reference_data = word_data(16'h1111, 36'h1_0000_0001, 36'h2_0000_0002, 8'h11);
    #0.01;
    check(install_write == 4'b0001 && install_set == reference_set(36'h1_0000_0001, 16'h1111)
          && install_word == {reference_check, reference_data}, "install dispatched to bank 0");
    step();
    check(install_write == '0 && install_word == '0, "one write and a zero bus afterwards");

    // Fill the queue and the write register while a scrub blocks the bus, then drain in order
    bank_scrub_pending = 4'b0100;
    for (int entry = 0; entry < 6; entry++) begin
      push_install(2'(entry), 16'(entry), 36'(entry), 36'(entry + 100), 8'(entry));
      check(install_write == '0 && install_word == '0, "no install while a scrub waits");
    end
    repeat (2) begin
      step();
      check(install_write == '0, "no install while a scrub waits");
    end
    bank_scrub_pending = '0;
    #0.01;
    for (int entry = 0; entry < 5; entry++) begin
      reference_data = word_data(16'(entry), 36'(entry), 36'(entry + 100), 8'(entry));
      #0.01;
      check(install_write == 4'(1 << (entry % 4)) && install_word == {reference_check, reference_data},
            $sformatf("install %0d in order", entry));
      step();
    end
    check(install_write == '0, "sixth install dropped at a full queue");
    step();
    check(install_write == '0, "queue drained");

    // A lookup read has the macros first
    req_valid[0] = 1'b1;
    req_vpn[0] = 45'h0;
    install.valid = 1'b1;
    install.bank = 2'd3;
    step();
    install.valid = 1'b0;
    check(req_ready[0], "ready in the cycle after valid");
    step();
    req_valid[0] = 1'b0;
    #0.01;
    check(lookup_read && install_write == '0 && install_word == '0, "lookup before install");
    step();
    check(install_write == 4'b1000, "install after the lookup");
    step();

    // Check-bit injection
    ecc_inject = 8'ha5;
    push_install(2'd2, 16'h2222, 36'h3, 36'h4, 8'h55);
    step();
    reference_data = word_data(16'h2222, 36'h3, 36'h4, 8'h55);
    #0.01;
    check(install_write == 4'b0100 && install_word == {reference_check ^ 8'ha5, reference_data}, "mask XORed into the check bits");
    ecc_inject = 8'h00;
    step();

    // Installs disabled
    install_enable = 1'b0;
    push_install(2'd1, 16'h1, 36'h1, 36'h1, 8'h1);
    install_enable = 1'b1;
    repeat (3) begin
      check(install_write == '0, "disabled install dropped");
      step();
    end

    // Hold keeps installs queued
    hold = 1'b1;
    push_install(2'd1, 16'h5, 36'h5, 36'h5, 8'h5);
    repeat (3) begin
      check(install_write == '0, "no install under hold");
      step();
    end
    hold = 1'b0;
    #0.01;
    check(install_write == 4'b0010, "install after hold");
    step();

    // A sweep start empties the queue, including an install in that cycle
    $display("sweep start flushes installs");
    bank_scrub_pending = 4'b0001;
    push_install(2'd1, 16'h6, 36'h6, 36'h6, 8'h6);
    push_install(2'd1, 16'h7, 36'h7, 36'h7, 8'h7);
    push_install(2'd1, 16'h8, 36'h8, 36'h8, 8'h8);
    message_sweep = 1'b1;
    install.valid = 1'b1;
    #0.01;
    check(sweep_write && sweep_set == 8'd0 && install_write == '0, "sweep writes set 0 in the start cycle");
    step();
    message_sweep = 1'b0;
    install.valid = 1'b0;
    bank_scrub_pending = '0;
    push_install(2'd1, 16'h9, 36'h9, 36'h9, 8'h9);
    check(sweep_active && sweep_set == 8'd2, "sweep running");
    wait_sweep();
    repeat (3) begin
      check(install_write == '0, "queue empty after the sweep");
      step();
    end

    // Lookups miss during a sweep and in its start cycle
    $display("lookups during a sweep");
    req_valid[1] = 1'b1;
    #0.01;
    while (!req_ready[1]) begin
      step();
    end
    step();
    req_valid[1] = 1'b0;
    bist_sweep_start = 1'b1;
    #0.01;
    check(alloc.valid && !lookup_read, "no read in the start cycle");
    step();
    bist_sweep_start = 1'b0;
    send(2, 45'hf, 16'h0, 35'h0);
    #0.01;
    check(alloc.valid && !lookup_read && sweep_active, "no read while sweeping");

    // A sweep started again restarts at set 0
    repeat (10) step();
    message_sweep = 1'b1;
    #0.01;
    check(sweep_set == 8'd0, "restart at set 0");
    step();
    message_sweep = 1'b0;
    #0.01;
    check(sweep_set == 8'd1, "restart counts on");
    wait_sweep();

    // A sweep under hold waits at set 0
    $display("sweep under hold");
    hold = 1'b1;
    bist_sweep_start = 1'b1;
    step();
    bist_sweep_start = 1'b0;
    repeat (5) begin
      check(sweep_active && !sweep_write && sweep_set == 8'd0, "sweep paused under hold");
      step();
    end
    hold = 1'b0;
    #0.01;
    sweep_cycles = 0;
    while (sweep_active) begin
      if (sweep_set != 8'(sweep_cycles) || !sweep_write) begin
        failed++;
      end
      sweep_cycles++;
      step();
    end
    check(sweep_cycles == 256, "every set swept after the hold");

    // Check-bit errors of the four banks add up
    $display("check-bit error count");
    bank_error_ways = '1;
    step();
    bank_error_ways = '0;
    #0.01;
    check(ecc_errors == 5'd16, "sixteen errors in one cycle");
    bank_error_ways[2] = 4'b0100;
    step();
    bank_error_ways = '0;
    #0.01;
    check(ecc_errors == 5'd1, "one error");
    step();
    check(ecc_errors == 5'd0, "count for one cycle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
