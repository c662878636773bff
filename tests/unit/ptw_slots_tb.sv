// Walk slots unit test

`timescale 1ns/1ps

module ptw_slots_tb;

  import ptw_pkg::*;

  logic                                 clk = 1'b0;
  logic                                 rst = 1'b1;
  alloc_t                               alloc = '0;
  message_t                             message = '0;
  message_t                             message_next = '0;
  logic                                 message_load = 1'b0;
  resolve_t                             resolve = '0;
  logic                                 line_accept = 1'b0;
  logic                                 line_stray = 1'b0;
  logic [SLOT_BITS-1:0]                 line_slot = '0;
  logic                                 line_error = 1'b0;
  logic                                 read_load = 1'b0;
  logic [SLOT_BITS-1:0]                 read_load_slot = '0;
  logic                                 issue_done = 1'b0;
  logic [SLOT_BITS-1:0]                 issue_done_slot = '0;
  logic [2:0]                           issue_done_level = '0;
  logic [PERM_BITS-1:0]                 issue_done_perm = '0;
  logic                                 take_valid = 1'b0;
  logic [SLOT_BITS-1:0]                 take_slot = '0;
  logic                                 take_next = 1'b0;
  logic [SLOT_BITS-1:0]                 take_next_slot = '0;
  logic                                 commit_valid = 1'b0;
  logic [SLOT_BITS-1:0]                 commit_slot = '0;
  logic                                 commit_next = 1'b0;
  logic [2:0]                           commit_level = '0;
  logic [PERM_BITS-1:0]                 commit_perm = '0;
  logic                                 commit_park = 1'b0;
  logic [3:0]                           held_set_valid = '0;
  logic [3:0][SLOT_BITS-1:0]            held_set_slot = '0;
  logic                                 unpark_valid = 1'b0;
  logic [SLOT_BITS-1:0]                 unpark_slot = '0;
  logic                                 pending_empty = 1'b1;
  logic [PORTS-1:0]                     at_port_valid = '0;
  logic [PORTS-1:0][SLOT_BITS-1:0]      at_port_slot = '0;
  logic [PORTS-1:0]                     walk_done = '0;
  logic [PORTS-1:0][SLOT_BITS-1:0]      walk_done_slot = '0;
  logic [SLOT_BITS-1:0]                 next_free_slot;
  logic [6:0]                           free_slots;
  logic [7:0]                           slots_in_use;
  logic                                 core_idle;
  logic                                 poison_any;
  logic [WALK_SLOTS-1:0]                poison_now;
  logic [WALK_SLOTS-1:0]                done_match;
  logic [WALK_SLOTS-1:0]                slot_valid;
  logic [WALK_SLOTS-1:0]                slot_need_read;
  logic [WALK_SLOTS-1:0]                slot_read_inflight;
  logic [WALK_SLOTS-1:0]                slot_wait_restart;
  logic [WALK_SLOTS-1:0]                slot_line_ready;
  logic [WALK_SLOTS-1:0]                slot_line_error;
  logic [WALK_SLOTS-1:0]                slot_line_gen;
  logic [WALK_SLOTS-1:0]                slot_parked;
  logic [WALK_SLOTS-1:0]                slot_done;
  logic [WALK_SLOTS-1:0][3:0]           slot_held;
  logic [WALK_SLOTS-1:0][2:0]           slot_level;
  logic [WALK_SLOTS-1:0][PERM_BITS-1:0] slot_perm;
  logic [WALK_SLOTS-1:0][TAG_BITS-1:0]  slot_tag;
  logic [WALK_SLOTS-1:0][1:0]           slot_port;

  int                                   passed = 0;
  int                                   failed = 0;

  ptw_slots u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .alloc(alloc),
    .message(message),
    .message_next(message_next),
    .message_load(message_load),
    .resolve(resolve),
    .line_accept(line_accept),
    .line_stray(line_stray),
    .line_slot(line_slot),
    .line_error(line_error),
    .read_load(read_load),
    .read_load_slot(read_load_slot),
    .issue_done(issue_done),
    .issue_done_slot(issue_done_slot),
    .issue_done_level(issue_done_level),
    .issue_done_perm(issue_done_perm),
    .take_valid(take_valid),
    .take_slot(take_slot),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .commit_next(commit_next),
    .commit_level(commit_level),
    .commit_perm(commit_perm),
    .commit_park(commit_park),
    .held_set_valid(held_set_valid),
    .held_set_slot(held_set_slot),
    .unpark_valid(unpark_valid),
    .unpark_slot(unpark_slot),
    .pending_empty(pending_empty),
    .at_port_valid(at_port_valid),
    .at_port_slot(at_port_slot),
    .walk_done(walk_done),
    .walk_done_slot(walk_done_slot),
    .next_free_slot(next_free_slot),
    .free_slots(free_slots),
    .slots_in_use(slots_in_use),
    .core_idle(core_idle),
    .poison_any(poison_any),
    .poison_now(poison_now),
    .done_match(done_match),
    .slot_valid(slot_valid),
    .slot_need_read(slot_need_read),
    .slot_read_inflight(slot_read_inflight),
    .slot_wait_restart(slot_wait_restart),
    .slot_line_ready(slot_line_ready),
    .slot_line_error(slot_line_error),
    .slot_line_gen(slot_line_gen),
    .slot_parked(slot_parked),
    .slot_done(slot_done),
    .slot_held(slot_held),
    .slot_level(slot_level),
    .slot_perm(slot_perm),
    .slot_tag(slot_tag),
    .slot_port(slot_port)
  );

  always #0.476 clk = ~clk;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  function automatic message_t make_message(input logic [CTX_BITS-1:0] ctx, input logic [VPN_BITS-1:0] base,
                                            input int size, input int highest);
    message_t m;
    int low;
    low = size > 9 * (highest - 1) ? size : 9 * (highest - 1);
    m.valid = 1'b1;
    m.ctx = ctx;
    m.base = base;
    for (int b = 0; b < VPN_BITS; b++) begin
      m.compare_mask[b] = b >= low;
    end
    m.level = 3'(highest);
    m.sweep = highest >= 2;
    return m;
  endfunction

  // Register the message as the invalidation unit does
  always @(posedge clk) begin
    message.valid <= !rst && message_next.valid;
    if (message_load) begin
      message.ctx <= message_next.ctx;
      message.base <= message_next.base;
      message.compare_mask <= message_next.compare_mask;
      message.level <= message_next.level;
      message.sweep <= message_next.sweep;
    end
  end

  // Load a message, which is compared in the cycle after this one
  task automatic send(input message_t m);
    message_next = m;
    message_load = 1'b1;
    @(negedge clk);
    message_next = '0;
    message_load = 1'b0;
  endtask

  task automatic cycle();
    @(negedge clk);
    alloc = '0;
    resolve = '0;
    line_accept = 1'b0;
    line_stray = 1'b0;
    read_load = 1'b0;
    issue_done = 1'b0;
    take_valid = take_next;
    take_slot = take_next_slot;
    take_next = 1'b0;
    commit_valid = 1'b0;
    held_set_valid = '0;
    unpark_valid = 1'b0;
    walk_done = '0;
  endtask

  task automatic allocate(input int slot, input logic [VPN_BITS-1:0] vpn, input logic [CTX_BITS-1:0] ctx,
                          input int port);
    alloc.valid = 1'b1;
    alloc.slot = SLOT_BITS'(slot);
    alloc.vpn = vpn;
    alloc.ctx = ctx;
    alloc.tag = 35'(slot * 1000 + 7);
    alloc.port = 2'(port);
  endtask

  task automatic resolve_slot(input int slot, input logic [3:0] hits, input logic loaded);
    resolve.valid = 1'b1;
    resolve.slot = SLOT_BITS'(slot);
    resolve.hit = hits;
    for (int k = 0; k < 4; k++) begin
      resolve.frame[k] = 36'(k + 1);
      resolve.perm[k] = 8'(8'hF0 | k);
    end
    read_load = loaded;
    read_load_slot = SLOT_BITS'(slot);
  endtask

  task automatic land(input int slot, input int level);
    held_set_valid[level - 1] = 1'b1;
    held_set_slot[level - 1] = SLOT_BITS'(slot);
  endtask

  // Accept a line; with taken set, the engine reads it at once, so the
  // take clears the ready bit in the next cycle
  task automatic line_in(input int slot, input logic taken);
    line_accept = 1'b1;
    line_slot = SLOT_BITS'(slot);
    line_error = 1'b0;
    take_next = taken;
    take_next_slot = SLOT_BITS'(slot);
  endtask

  // A line for a slot that is not waiting
  task automatic stray_in(input int slot);
    line_stray = 1'b1;
    line_slot = SLOT_BITS'(slot);
    line_error = 1'b1;
  endtask

  task automatic commit(input int slot, input logic next, input int level, input logic [7:0] perm,
                        input logic loaded, input logic park);
    commit_valid = 1'b1;
    commit_slot = SLOT_BITS'(slot);
    commit_next = next;
    commit_level = 3'(level);
    commit_perm = perm;
    commit_park = park;
    read_load = loaded;
    read_load_slot = SLOT_BITS'(slot);
  endtask

  task automatic issue(input int slot, input int level, input logic [7:0] perm);
    issue_done = 1'b1;
    issue_done_slot = SLOT_BITS'(slot);
    issue_done_level = 3'(level);
    issue_done_perm = perm;
  endtask

  // Bring a slot to the walk phase, reading the given level with a read in flight
  task automatic walk_to(input int slot, input logic [VPN_BITS-1:0] vpn, input logic [CTX_BITS-1:0] ctx,
                         input logic [3:0] hits);
    allocate(slot, vpn, ctx, slot % 4);
    cycle();
    cycle();
    cycle();
    resolve_slot(slot, hits, 1'b1);
    cycle();
    for (int k = 0; k < 4; k++) begin
      if (hits[k]) begin
        land(slot, k + 1);
      end
    end
    cycle();
  endtask

  logic [VPN_BITS-1:0] vpn_a;
  logic [VPN_BITS-1:0] vpn_b;
  message_t            empty_message;

  initial begin
    vpn_a = 45'h0A_1234_5678;
    vpn_b = 45'h1F_0F0F_0F0F;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    $display("allocation");
    check("all free after reset", free_slots == 7'(WALK_SLOTS) && next_free_slot == 6'd0 && core_idle);
    allocate(0, vpn_a, 16'h0005, 1);
    cycle();
    check("slot 0 in lookup", slot_valid[0] && !slot_done[0] && !slot_need_read[0] && u_dut.g_slot[0].vpn_q == vpn_a
          && u_dut.g_slot[0].ctx_q == 16'h0005 && slot_port[0] == 2'd1 && slot_tag[0] == 35'd7);
    check("counts after alloc", free_slots == 7'(WALK_SLOTS - 1) && next_free_slot == 6'd1 && slots_in_use == 8'd1
          && !core_idle);

    $display("message in the lookup phase");
    send(make_message(16'h0005, vpn_a, 0, 1));
    #0.1;
    check("level 1 message misses a lookup", !poison_now[0]);
    cycle();
    send(make_message(16'h0005, vpn_a, 0, 2));
    #0.1;
    check("level 2 message poisons a lookup", poison_now[0]);
    cycle();
    check("lookup waits to restart", slot_wait_restart[0]);
    check("poison counted", poison_any);
    cycle();
    resolve_slot(0, 4'b0011, 1'b1);
    cycle();
    check("poisoned lookup reads the root", slot_level[0] == 3'd5 && slot_perm[0] == 8'hFF
          && slot_held[0] == '0 && slot_read_inflight[0] && !slot_wait_restart[0]);

    $display("message with the alloc and with the resolve");
    send(make_message(16'h0005, vpn_a, 45, 5));
    allocate(1, vpn_a, 16'h0005, 0);
    #0.1;
    check("request poisoned as it is written", poison_now[1]);
    cycle();
    check("new walk waits to restart", slot_wait_restart[1]);
    allocate(2, vpn_b, 16'h0006, 0);
    cycle();
    cycle();
    send(make_message(16'h0006, vpn_b, 0, 3));
    resolve_slot(2, 4'b0100, 1'b0);
    #0.1;
    check("resolve poisoned", poison_now[2]);
    cycle();
    check("resolve restarts at the root now", slot_need_read[2] && slot_level[2] == 3'd5
          && !slot_wait_restart[2] && slot_held[2] == '0);

    $display("resolve below the deepest hit");
    walk_to(3, vpn_b, 16'h0007, 4'b1010);
    check("reading level 2", slot_level[3] == 3'd2 && slot_perm[3] == 8'hF1 && slot_read_inflight[3]
          && !slot_need_read[3]);
    check("held words landed", slot_held[3] == 4'b1010);

    $display("second message raises the restart level");
    send(make_message(16'h0007, vpn_b, 0, 2));
    cycle();
    check("wait with restart level 2", slot_wait_restart[3] && u_dut.g_slot[3].restart_level_q == 3'd2
          && slot_held[3] == 4'b1010);
    send(make_message(16'h0007, vpn_b, 0, 4));
    cycle();
    check("restart level raised to 4", u_dut.g_slot[3].restart_level_q == 3'd4 && slot_held[3] == 4'b1000);
    send(make_message(16'h0007, vpn_b, 0, 3));
    cycle();
    check("lower message keeps 4", u_dut.g_slot[3].restart_level_q == 3'd4);
    line_in(3, 1'b1);
    cycle();
    check("line discarded and refetched", slot_need_read[3] && slot_level[3] == 3'd4 && !slot_read_inflight[3]
          && !slot_wait_restart[3] && !slot_line_ready[3]);

    $display("restart with permissions restored");
    issue(3, 4, 8'h3C);
    read_load = 1'b1;
    read_load_slot = 6'd3;
    cycle();
    check("permissions from the frame word", slot_perm[3] == 8'h3C && slot_level[3] == 3'd4
          && !slot_need_read[3] && slot_read_inflight[3]);

    $display("restart falls back to the root without the frame");
    walk_to(4, vpn_a, 16'h0008, 4'b0001);
    send(make_message(16'h0008, vpn_a, 0, 3));
    cycle();
    check("root restart level", u_dut.g_slot[4].restart_level_q == 3'd5 && slot_held[4] == '0);
    line_in(4, 1'b0);
    cycle();
    check("restart at the root", slot_need_read[4] && slot_level[4] == 3'd5);

    $display("a line and a message in the same cycle");
    walk_to(5, vpn_a, 16'h0009, 4'b0011);
    send(make_message(16'h0009, vpn_a, 0, 1));
    line_in(5, 1'b0);
    cycle();
    check("line dropped and restart now", slot_need_read[5] && !slot_line_ready[5] && !slot_wait_restart[5]
          && !slot_read_inflight[5] && slot_level[5] == 3'd1);
    check("held frame kept", slot_held[5] == 4'b0011);

    $display("message against a ready line and a taken line");
    walk_to(6, vpn_a, 16'h000A, 4'b0001);
    line_in(6, 1'b0);
    cycle();
    check("line ready", slot_line_ready[6]);
    send(make_message(16'h000A, vpn_a, 0, 1));
    cycle();
    check("ready line dropped", !slot_line_ready[6] && slot_need_read[6]);
    issue(6, 1, 8'hF0);
    read_load = 1'b1;
    read_load_slot = 6'd6;
    cycle();
    line_in(6, 1'b0);
    cycle();
    take_valid = 1'b1;
    take_slot = 6'd6;
    cycle();
    check("taken line cleared", !slot_line_ready[6] && !slot_need_read[6]);
    send(make_message(16'h000A, vpn_a, 0, 1));
    commit(6, 1'b0, 1, 8'hF0, 1'b0, 1'b0);
    cycle();
    check("commit squashed by poison", slot_need_read[6] && !slot_done[6]);

    $display("commit steps down a level");
    walk_to(7, vpn_b, 16'h000B, 4'b1000);
    line_in(7, 1'b1);
    cycle();
    commit(7, 1'b1, 3, 8'h77, 1'b0, 1'b0);
    cycle();
    check("level 2 next, read needed", slot_level[7] == 3'd2 && slot_perm[7] == 8'h77 && slot_need_read[7]
          && slot_held[7] == 4'b1010);

    $display("message in the done phase, queued and parked");
    walk_to(8, vpn_b, 16'h000C, 4'b0001);
    line_in(8, 1'b1);
    cycle();
    commit(8, 1'b0, 1, 8'h11, 1'b0, 1'b1);
    cycle();
    check("parked", slot_done[8] && slot_parked[8] && slot_level[8] == 3'd0);
    send(make_message(16'h000C, vpn_b, 0, 1));
    #0.1;
    check("level 1 message poisons a done walk", poison_now[8]);
    cycle();
    check("parked response dropped", !slot_parked[8] && !slot_done[8] && slot_need_read[8]
          && slot_level[8] == 3'd1);
    issue(8, 1, 8'h11);
    read_load = 1'b1;
    read_load_slot = 6'd8;
    cycle();
    line_in(8, 1'b1);
    cycle();
    commit(8, 1'b0, 1, 8'h11, 1'b0, 1'b1);
    cycle();
    unpark_valid = 1'b1;
    unpark_slot = 6'd8;
    cycle();
    check("unparked and queued", slot_done[8] && !slot_parked[8]);

    $display("response at the port is not compared");
    at_port_valid[2] = 1'b1;
    at_port_slot[2] = 6'd8;
    cycle();
    send(make_message(16'h000C, vpn_b, 45, 5));
    #0.1;
    check("no poison at the port", !poison_now[8]);
    walk_done[2] = 1'b1;
    walk_done_slot[2] = 6'd8;
    #0.1;
    check("handshake counts as free now", free_slots == 7'(WALK_SLOTS - 8));
    cycle();
    at_port_valid[2] = 1'b0;
    check("slot 8 free", !slot_valid[8] && next_free_slot == 6'd8);

    $display("messages that miss");
    send(make_message(16'h000B, vpn_b ^ 45'h200, 9, 2));
    #0.1;
    check("range just outside", !poison_now[7]);
    send(make_message(16'h000B, vpn_b ^ 45'h200, 10, 2));
    #0.1;
    check("range just covering", poison_now[7]);
    send(make_message(16'h000D, vpn_b, 45, 5));
    #0.1;
    check("other context", !poison_now[7]);
    empty_message = make_message(16'h000B, vpn_b, 45, 5);
    empty_message.valid = 1'b0;
    send(empty_message);
    #0.1;
    check("empty mask", poison_now == '0);
    cycle();

    $display("line generation, error bit and stray lines");
    begin
      logic gen;
      walk_to(20, vpn_a, 16'h0020, 4'b0001);
      gen = slot_line_gen[20];
      send(make_message(16'h0020, vpn_a, 0, 1));
      cycle();
      check("a poison advances the generation", slot_line_gen[20] == !gen && slot_wait_restart[20]);
      walk_to(21, vpn_b, 16'h0021, 4'b0001);
      gen = slot_line_gen[21];
      line_in(21, 1'b0);
      line_error = 1'b1;
      cycle();
      check("accepted line ready with its error bit", slot_line_ready[21] && slot_line_error[21]
            && !slot_read_inflight[21] && slot_line_gen[21] == gen);
      cycle();
      check("error bit kept while the line waits", slot_line_ready[21] && slot_line_error[21]);
      stray_in(21);
      cycle();
      check("a stray line drops the waiting line", !slot_line_ready[21] && slot_need_read[21]
            && slot_level[21] == 3'd1 && slot_line_gen[21] == !gen && !slot_wait_restart[21]);
      issue(21, 1, 8'hF0);
      read_load = 1'b1;
      read_load_slot = 6'd21;
      cycle();
      gen = slot_line_gen[21];
      stray_in(21);
      cycle();
      check("a stray line with no waiting line changes nothing", slot_read_inflight[21] && !slot_need_read[21]
            && !slot_line_ready[21] && slot_line_gen[21] == gen);
      line_in(21, 1'b1);
      cycle();
      check("line read at once is ready for one cycle", slot_line_ready[21]);
      cycle();
      check("the take clears it", !slot_line_ready[21]);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
