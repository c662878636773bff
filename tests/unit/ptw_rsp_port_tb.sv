// Response port unit test

`timescale 1ns/1ps

module ptw_rsp_port_tb;

  import ptw_pkg::*;

  localparam int SLOTS = 16;
  localparam int RANDOM_CYCLES = 20000;

  typedef struct packed {
    logic [PTE_BITS-1:0]    entry;
    logic [1:0]             size;
    logic [PERM_BITS-1:0]   perm;
    logic [STATUS_BITS-1:0] status;
    logic [CTX_BITS-1:0]    ctx;
    logic [TAG_BITS-1:0]    tag;
  } response_t;

  logic                            clk = 1'b0;
  logic                            rst = 1'b1;
  logic                            rsp_valid;
  logic                            rsp_ready = 1'b0;
  logic [PTE_BITS-1:0]             rsp_entry;
  logic [1:0]                      rsp_size;
  logic [PERM_BITS-1:0]            rsp_perm;
  logic [STATUS_BITS-1:0]          rsp_status;
  logic [CTX_BITS-1:0]             rsp_ctx;
  logic [TAG_BITS-1:0]             rsp_tag;
  logic                            commit_valid = 1'b0;
  logic                            commit_kill = 1'b0;
  logic [SLOT_BITS-1:0]            commit_slot = '0;
  response_t                       commit_response = '0;
  logic                            direct_ready;
  logic                            queue_ready;
  logic [WALK_SLOTS-1:0]           poison_now = '0;
  logic [WALK_SLOTS-1:0]           slot_parked = '0;
  logic [WALK_SLOTS-1:0]           slot_done = '0;
  logic [WALK_SLOTS-1:0][1:0]      slot_port = '0;
  logic [WALK_SLOTS-1:0][SLOT_BITS-1:0] slot_ticket;
  logic                            park_valid;
  logic [SLOT_BITS-1:0]            park_ticket;
  logic                            unpark_request;
  logic [SLOT_BITS-1:0]            unpark_slot;
  logic                            unpark_grant = 1'b0;
  logic [PTE_BITS-1:0]             unpark_entry = '0;
  logic [63:0]                     unpark_info = '0;
  config_response_t                config_response = '0;
  logic                            config_taken;
  logic                            config_done;
  logic                            at_port_valid;
  logic [SLOT_BITS-1:0]            at_port_slot;
  logic                            load_valid;
  logic [SLOT_BITS-1:0]            load_slot;
  logic                            walk_done;
  logic [SLOT_BITS-1:0]            walk_done_slot;

  // Scoreboard of the slots that this port answers
  bit                              live [SLOTS];
  bit                              parked [SLOTS];
  bit                              at_port [SLOTS];
  bit                              answered [SLOTS];
  response_t                       expected [SLOTS];
  int                              order [$];
  int                              order_misses = 0;
  logic                            arrival_pending = 1'b0;
  int                              arrival_slot = 0;
  int                              passed = 0;
  int                              failed = 0;
  int                              sent = 0;
  int                              poisoned = 0;
  int                              unparked = 0;
  int                              config_sent = 0;
  bit                              config_expected = 1'b0;
  config_response_t                config_copy;

  ptw_rsp_port #(.PORT(0)) u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_entry(rsp_entry),
    .rsp_size(rsp_size),
    .rsp_perm(rsp_perm),
    .rsp_status(rsp_status),
    .rsp_ctx(rsp_ctx),
    .rsp_tag(rsp_tag),
    .commit_valid(commit_valid),
    .commit_kill(commit_kill),
    .commit_slot(commit_slot),
    .commit_entry(commit_response.entry),
    .commit_size(commit_response.size),
    .commit_perm(commit_response.perm),
    .commit_status(commit_response.status),
    .commit_ctx(commit_response.ctx),
    .commit_tag(commit_response.tag),
    .direct_ready(direct_ready),
    .queue_ready(queue_ready),
    .done_match(poison_now),
    .slot_parked(slot_parked),
    .slot_done(slot_done),
    .slot_port(slot_port),
    .slot_ticket(slot_ticket),
    .park_valid(park_valid),
    .park_ticket(park_ticket),
    .unpark_request(unpark_request),
    .unpark_slot(unpark_slot),
    .unpark_grant(unpark_grant),
    .unpark_entry(unpark_entry),
    .unpark_info(unpark_info),
    .config_response(config_response),
    .config_taken(config_taken),
    .config_done(config_done),
    .at_port_valid(at_port_valid),
    .at_port_slot(at_port_slot),
    .walk_done(walk_done),
    .walk_done_slot(walk_done_slot)
  );

  always #0.476 clk = ~clk;

  // Watch the output register loads inside the port
  assign load_valid = u_dut.load_commit || (u_dut.queue_offer && (u_dut.head & u_dut.entry_poison) == '0);
  assign load_slot = u_dut.load_commit ? commit_slot : u_dut.head_slot;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Drop a slot from the commit order
  function automatic void forget(input int slot);
    for (int i = 0; i < order.size(); i++) begin
      if (order[i] == slot) begin
        order.delete(i);
        return;
      end
    end
  endfunction

  function automatic response_t make_response(input int slot);
    response_t r;
    r.entry = {$urandom, $urandom};
    r.size = 2'($urandom_range(0, 2));
    r.perm = 8'($urandom);
    r.status = 3'($urandom_range(0, 4));
    r.ctx = 16'($urandom);
    r.tag = {3'(slot), 32'($urandom)};
    return r;
  endfunction

  // Mirror the slot side at each clock edge
  always @(posedge clk) begin
    if (!rst) begin
      // Check the slot reported at the port
      check("slot at the port", at_port_valid == (rsp_valid && !u_dut.out_config_q)
            && (!at_port_valid || at_port[at_port_slot]));

      // Check every handshake against the scoreboard
      if (rsp_valid && rsp_ready) begin
        if (u_dut.out_config_q) begin
          check("config answer expected", config_expected);
          check("config answer data", rsp_entry == config_copy.data && rsp_tag == config_copy.tag
                && rsp_status == config_copy.status && rsp_ctx == '0 && rsp_perm == '0 && rsp_size == '0);
          check("config answer is no walk", !walk_done && config_done);
          config_expected = 1'b0;
          config_sent++;
        end else begin
          check("walk done with the slot", walk_done && int'(walk_done_slot) < SLOTS);
          if (walk_done && int'(walk_done_slot) < SLOTS) begin
            check($sformatf("slot %0d answers once", walk_done_slot),
                  at_port[walk_done_slot] && !answered[walk_done_slot]);
            check($sformatf("slot %0d payload", walk_done_slot),
                  {rsp_entry, rsp_size, rsp_perm, rsp_status, rsp_ctx, rsp_tag} == expected[walk_done_slot]);
            check($sformatf("slot %0d leaves in commit order", walk_done_slot),
                  order.size() > 0 && order[0] == int'(walk_done_slot));
            if (order.size() == 0 || order[0] != int'(walk_done_slot)) begin
              order_misses++;
            end
            forget(int'(walk_done_slot));
            answered[walk_done_slot] = 1'b1;
            at_port[walk_done_slot] = 1'b0;
            live[walk_done_slot] = 1'b0;
            slot_done[walk_done_slot] <= 1'b0;
            sent++;
          end
        end
      end

      // Accept the commit as the walk engine would
      if (commit_valid && !commit_kill) begin
        answered[commit_slot] = 1'b0;
        live[commit_slot] = 1'b1;
        expected[commit_slot] = commit_response;
        order.push_back(int'(commit_slot));
        slot_done[commit_slot] <= 1'b1;
        if (!direct_ready && !queue_ready) begin
          parked[commit_slot] = 1'b1;
          slot_parked[commit_slot] <= 1'b1;
        end
      end

      // Keep the park number of each slot, as the top level does
      check("park reported", park_valid == (commit_valid && !direct_ready && !queue_ready));
      if (park_valid) begin
        slot_ticket[commit_slot] <= park_ticket;
      end

      // Clear the parked bit at an unpark grant, as the slots do
      if (unpark_grant) begin
        check("unpark of a parked slot", int'(unpark_slot) < SLOTS && parked[unpark_slot]);
        parked[unpark_slot] = 1'b0;
        slot_parked[unpark_slot] <= 1'b0;
        arrival_pending <= 1'b1;
        arrival_slot <= int'(unpark_slot);
        unparked++;
      end else begin
        arrival_pending <= 1'b0;
      end

      // Record output loads
      if (load_valid) begin
        check("load of a live slot", int'(load_slot) < SLOTS && live[load_slot] && !parked[load_slot]);
        check("load not poisoned", !poison_now[load_slot]);
        at_port[load_slot] = 1'b1;
      end

      // Apply poison to the slot model
      for (int s = 0; s < SLOTS; s++) begin
        if (poison_now[s]) begin
          if (!at_port[s]) begin
            forget(s);
          end
          live[s] = 1'b0;
          parked[s] = 1'b0;
          slot_parked[s] <= 1'b0;
          slot_done[s] <= 1'b0;
          poisoned++;
        end
      end

      if (config_taken) begin
        config_response.valid <= 1'b0;
      end
    end
  end

  // Return the parked words a cycle after the grant
  always @(negedge clk) begin
    if (arrival_pending) begin
      unpark_entry <= expected[arrival_slot].entry;
      unpark_info <= {expected[arrival_slot].size, expected[arrival_slot].perm,
                      expected[arrival_slot].status, expected[arrival_slot].ctx,
                      expected[arrival_slot].tag};
    end
  end

  // Find a slot with nothing in flight
  function automatic int free_slot();
    int start;
    start = $urandom_range(0, SLOTS - 1);
    for (int i = 0; i < SLOTS; i++) begin
      int s;
      s = (start + i) % SLOTS;
      if (!live[s] && !at_port[s] && !(arrival_pending && arrival_slot == s) && !poison_now[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int victim_slot();
    int start;
    start = $urandom_range(0, SLOTS - 1);
    for (int i = 0; i < SLOTS; i++) begin
      int s;
      s = (start + i) % SLOTS;
      if (live[s] && !at_port[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic commit(input int slot, input logic kill);
    commit_valid = 1'b1;
    commit_kill = kill;
    commit_slot = SLOT_BITS'(slot);
    commit_response = make_response(slot);
  endtask

  task automatic idle_inputs();
    commit_valid = 1'b0;
    commit_kill = 1'b0;
    poison_now = '0;
    unpark_grant = 1'b0;
  endtask

  task automatic cycle();
    #0.1;
    if (unpark_request && !unpark_grant && $urandom_range(0, 3) != 0) begin
      unpark_grant = 1'b1;
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic drain(input int cycles);
    rsp_ready = 1'b1;
    repeat (cycles) begin
      cycle();
    end
  endtask

  function automatic int count_live();
    int n;
    n = 0;
    for (int s = 0; s < SLOTS; s++) begin
      n += int'(live[s]);
    end
    return n;
  endfunction

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    $display("direct response");
    check("direct ready when empty", direct_ready);
    commit(1, 1'b0);
    cycle();
    check("valid after direct load", rsp_valid && u_dut.out_slot_q == 6'd1);
    drain(2);
    check("direct response answered", answered[1]);

    $display("queued responses under back-pressure, one poisoned");
    rsp_ready = 1'b0;
    for (int s = 2; s <= 6; s++) begin
      commit(s, 1'b0);
      cycle();
    end
    check("queue full after four", !queue_ready && !direct_ready);
    poison_now[4] = 1'b1;
    cycle();
    drain(12);
    check("poisoned queued slot never sent", !answered[4]);
    check("other queued slots sent", answered[2] && answered[3] && answered[5] && answered[6]);

    $display("poisoned head at the handshake");
    rsp_ready = 1'b0;
    commit(7, 1'b0);
    cycle();
    commit(8, 1'b0);
    cycle();
    commit(9, 1'b0);
    cycle();
    rsp_ready = 1'b1;
    poison_now[8] = 1'b1;
    cycle();
    drain(8);
    check("poisoned head never sent", !answered[8]);
    check("slots around it sent", answered[7] && answered[9]);

    $display("killed commits");
    commit(10, 1'b1);
    cycle();
    rsp_ready = 1'b0;
    commit(11, 1'b0);
    cycle();
    commit(12, 1'b1);
    cycle();
    drain(8);
    check("killed direct commit never sent", !answered[10]);
    check("killed queued commit never sent", !answered[12]);
    check("live commit sent", answered[11]);

    $display("parked responses");
    rsp_ready = 1'b0;
    for (int s = 0; s < 8; s++) begin
      commit(s, 1'b0);
      cycle();
    end
    check("three parked", parked[5] && parked[6] && parked[7]);
    poison_now[6] = 1'b1;
    cycle();
    drain(30);
    check("parked slots unparked and sent", answered[5] && answered[7]);
    check("poisoned parked slot never sent", !answered[6]);

    $display("poison at the unpark arrival");
    rsp_ready = 1'b0;
    for (int s = 0; s < 6; s++) begin
      commit(s, 1'b0);
      cycle();
    end
    check("slot 5 parked", parked[5]);
    rsp_ready = 1'b1;
    while (!(unpark_request && unpark_slot == 6'd5)) begin
      @(negedge clk);
    end
    unpark_grant = 1'b1;
    @(negedge clk);
    idle_inputs();
    poison_now[5] = 1'b1;
    cycle();
    drain(10);
    check("poisoned arrival never sent", !answered[5]);

    $display("continuous refill under back-pressure");
    rsp_ready = 1'b0;
    for (int s = 1; s <= 5; s++) begin
      commit(s, 1'b0);
      cycle();
    end
    begin
      int next;
      next = 6;
      for (int c = 0; c < 60; c++) begin
        rsp_ready = c % 2 == 1;
        if (queue_ready && !live[next]) begin
          commit(next, 1'b0);
          next = next == SLOTS - 1 ? 6 : next + 1;
        end
        cycle();
      end
    end
    check("first queued responses leave while the queue refills",
          answered[2] && answered[3] && answered[4] && answered[5]);
    drain(20);
    check("refill drained", count_live() == 0);

    $display("parked responses in their turn");
    rsp_ready = 1'b0;
    for (int s = 0; s < 5; s++) begin
      commit(s, 1'b0);
      cycle();
    end
    for (int s = 15; s >= 11; s--) begin
      commit(s, 1'b0);
      cycle();
    end
    check("five parked", parked[15] && parked[14] && parked[13] && parked[12] && parked[11]);
    rsp_ready = 1'b1;
    for (int s = 5; s <= 8; s++) begin
      commit(s, 1'b0);
      cycle();
      check("a new response parks behind the parked ones", parked[s] || answered[15]);
    end
    drain(60);
    check("parked and later responses drained", count_live() == 0);
    check("no response overtook another", order_misses == 0);

    $display("park numbers used up by restarted parked walks");
    rsp_ready = 1'b0;
    for (int s = 0; s < 6; s++) begin
      commit(s, 1'b0);
      cycle();
    end
    check("oldest parked slot waits", parked[5]);
    for (int round = 0; round < 70; round++) begin
      commit(6, 1'b0);
      cycle();
      poison_now[6] = 1'b1;
      cycle();
    end
    commit(7, 1'b0);
    cycle();
    commit(8, 1'b0);
    cycle();
    check("later slots parked", parked[7] && parked[8]);
    drain(80);
    check("every parked response sent", answered[5] && answered[7] && answered[8] && count_live() == 0);
    check("order kept past the used-up numbers", order_misses == 0);

    $display("configuration answer ahead of walk responses");
    rsp_ready = 1'b0;
    for (int s = 0; s < 3; s++) begin
      commit(s, 1'b0);
      cycle();
    end
    config_response = '{valid: 1'b1, data: 64'h0123_4567_89AB_CDEF, status: STATUS_CFG_DATA, tag: 35'h5_1234_5678};
    config_copy = config_response;
    config_expected = 1'b1;
    cycle();
    rsp_ready = 1'b1;
    cycle();
    check("first walk response leaves", answered[0]);
    cycle();
    check("configuration answer next", config_sent == 1 && !answered[1] && !answered[2]);
    drain(10);
    check("remaining walk responses sent", answered[1] && answered[2]);

    $display("random traffic for %0d cycles", RANDOM_CYCLES);
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      int s;
      rsp_ready = $urandom_range(0, 99) < 40;
      if ($urandom_range(0, 99) < 45) begin
        s = free_slot();
        if (s >= 0) begin
          commit(s, $urandom_range(0, 99) < 5);
        end
      end
      if ($urandom_range(0, 99) < 8) begin
        s = victim_slot();
        if (s >= 0 && !(commit_valid && commit_slot == SLOT_BITS'(s))) begin
          poison_now[s] = 1'b1;
        end
      end
      if (!config_expected && !config_response.valid && $urandom_range(0, 999) < 5) begin
        config_response = '{valid: 1'b1, data: {$urandom, $urandom}, status: STATUS_CFG_DATA, tag: 35'($urandom)};
        config_copy = config_response;
        config_expected = 1'b1;
      end
      cycle();
    end
    drain(200);
    check("every live response drained", count_live() == 0);
    check("no configuration answer left", !config_expected);
    $display("sent %0d walk responses, %0d configuration answers, %0d poisons, %0d unparks, %0d out of order",
             sent, config_sent, poisoned, unparked, order_misses);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
