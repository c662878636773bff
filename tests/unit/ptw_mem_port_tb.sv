// Memory port unit test

`timescale 1ns/1ps

module ptw_mem_port_tb;

  import ptw_pkg::*;

  logic                                clk = 1'b0;
  logic                                rst = 1'b1;
  logic                                reset_start = 1'b0;
  logic                                mem_req_valid;
  logic                                mem_req_ready = 1'b1;
  logic [63:0]                         mem_req_addr;
  logic [MEM_TAG_BITS-1:0]             mem_req_tag;
  logic                                mem_rsp_valid = 1'b0;
  logic [MEM_TAG_BITS-1:0]             mem_rsp_tag = '0;
  logic                                mem_rsp_error = 1'b0;
  logic [FRAME_BITS-1:0]               root_base = 36'h0_0010_0000;
  logic [FRAME_BITS-1:0]               root_base_next;
  logic                                root_write = 1'b0;
  logic [FRAME_BITS-1:0]               root_written = '0;
  alloc_t                              alloc = '0;
  resolve_t                            resolve = '0;
  message_t                            message = '0;
  logic [WALK_SLOTS-1:0]               slot_need_read = '0;
  logic [WALK_SLOTS-1:0]               slot_read_inflight = '0;
  logic [WALK_SLOTS-1:0]               slot_wait_restart = '0;
  logic [WALK_SLOTS-1:0]               poison_now = '0;
  logic [WALK_SLOTS-1:0][3:0]          slot_held = '0;
  logic [WALK_SLOTS-1:0][2:0]          slot_level = '0;
  logic [WALK_SLOTS-1:0][VPN_BITS-1:0] slot_vpn = '0;
  logic [WALK_SLOTS-1:0][CTX_BITS-1:0] slot_ctx = '0;
  logic                                issue_request;
  logic [SLOT_BITS-1:0]                issue_slot;
  logic [2:0]                          issue_level;
  logic                                issue_grant = 1'b0;
  logic [63:0]                         issue_word = '0;
  logic [3:0]                          pending_valid = '0;
  logic [3:0][SLOT_BITS-1:0]           pending_slot = '0;
  logic                                resolve_drop;
  logic                                commit_read_valid = 1'b0;
  logic                                commit_kill = 1'b0;
  logic [SLOT_BITS-1:0]                commit_read_slot = '0;
  logic [41:0]                         commit_read_line = '0;
  logic [2:0]                          commit_read_level = '0;
  logic [2:0]                          commit_read_entry = '0;
  logic                                line_write;
  logic [SLOT_BITS-1:0]                line_write_slot;
  logic                                arrival_valid;
  logic [SLOT_BITS-1:0]                arrival_slot;
  logic                                line_accept;
  logic                                line_use;
  logic                                line_stray;
  logic                                line_error;
  logic                                read_load;
  logic [SLOT_BITS-1:0]                read_load_slot;
  logic [2:0]                          read_load_level;
  logic [2:0]                          read_load_entry;
  logic                                issue_done;
  logic [SLOT_BITS-1:0]                issue_done_slot;
  logic [2:0]                          issue_done_level;
  logic [PERM_BITS-1:0]                issue_done_perm;

  int                                  passed = 0;
  int                                  failed = 0;

  // Give the next root as the configuration registers do
  assign root_base_next = root_write ? root_written : root_base;

  ptw_mem_port u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .reset_start(reset_start),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_tag(mem_req_tag),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_tag(mem_rsp_tag),
    .mem_rsp_error(mem_rsp_error),
    .root_base(root_base),
    .root_base_next(root_base_next),
    .alloc(alloc),
    .resolve(resolve),
    .message(message),
    .slot_need_read(slot_need_read),
    .slot_read_inflight(slot_read_inflight),
    .slot_wait_restart(slot_wait_restart),
    .poison_now(poison_now),
    .slot_held(slot_held),
    .slot_level(slot_level),
    .slot_vpn(slot_vpn),
    .slot_ctx(slot_ctx),
    .issue_request(issue_request),
    .issue_slot(issue_slot),
    .issue_level(issue_level),
    .issue_grant(issue_grant),
    .issue_word(issue_word),
    .pending_valid(pending_valid),
    .pending_slot(pending_slot),
    .resolve_drop(resolve_drop),
    .commit_read_valid(commit_read_valid),
    .commit_kill(commit_kill),
    .commit_read_slot(commit_read_slot),
    .commit_read_line(commit_read_line),
    .commit_read_level(commit_read_level),
    .commit_read_entry(commit_read_entry),
    .line_write(line_write),
    .line_write_slot(line_write_slot),
    .arrival_valid(arrival_valid),
    .arrival_slot(arrival_slot),
    .line_accept(line_accept),
    .line_use(line_use),
    .line_stray(line_stray),
    .line_error(line_error),
    .read_load(read_load),
    .read_load_slot(read_load_slot),
    .read_load_level(read_load_level),
    .read_load_entry(read_load_entry),
    .issue_done(issue_done),
    .issue_done_slot(issue_done_slot),
    .issue_done_level(issue_done_level),
    .issue_done_perm(issue_done_perm)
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

  function automatic logic [63:0] line_address(input logic [35:0] frame, input logic [VPN_BITS-1:0] vpn,
                                               input int level);
    logic [8:0] index;
    index = vpn[9*(level-1) +: 9];
    return {16'b0, frame, index[8:3], 6'b0};
  endfunction

  // Build a decoded message as the invalidation unit does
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

  task automatic cycle();
    @(negedge clk);
    alloc = '0;
    resolve = '0;
    message = '0;
    poison_now = '0;
    commit_read_valid = 1'b0;
    issue_grant = 1'b0;
    mem_rsp_valid = 1'b0;
    reset_start = 1'b0;
  endtask

  task automatic alloc_request(input int slot, input logic [VPN_BITS-1:0] vpn, input logic [CTX_BITS-1:0] ctx);
    alloc.valid = 1'b1;
    alloc.slot = SLOT_BITS'(slot);
    alloc.vpn = vpn;
    alloc.ctx = ctx;
    slot_vpn[slot] = vpn;
    slot_ctx[slot] = ctx;
  endtask

  task automatic line(input int slot, input logic epoch, input logic error);
    mem_rsp_valid = 1'b1;
    mem_rsp_tag = {epoch, SLOT_BITS'(slot)};
    mem_rsp_error = error;
  endtask

  logic [VPN_BITS-1:0] vpn_a;
  logic [VPN_BITS-1:0] vpn_b;
  logic                epoch;

  initial begin
    vpn_a = 45'h1A_2B3C_4D5E;
    vpn_b = 45'h0F_EDCB_A987;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Offer a commit read in every cycle of the quiet window
    // The first cycle out of reset has passed above.
    $display("no read in the first %0d cycles after reset", RETURN_BOUND);
    begin
      int loads;
      loads = 0;
      for (int count = 1; count < RETURN_BOUND; count++) begin
        commit_read_valid = 1'b1;
        commit_read_slot = 6'd5;
        #0.1;
        if (read_load || mem_req_valid) loads++;
        cycle();
      end
      check("no read loads in the quiet window", loads == 0);
      commit_read_valid = 1'b1;
      commit_read_slot = 6'd5;
      #0.1;
      check("first read loads after the quiet window", read_load && u_dut.req_load);
      cycle();
      check("first read after the quiet window shown", mem_req_valid && mem_req_tag[5:0] == 6'd5);
      cycle();
      cycle();
    end

    $display("resolve read below the deepest hit");
    alloc_request(3, vpn_a, 16'h0042);
    cycle();
    cycle();
    cycle();
    resolve.valid = 1'b1;
    resolve.slot = 6'd3;
    resolve.hit = 4'b1010;
    resolve.frame[1] = 36'h1_2345_6789;
    resolve.frame[3] = 36'h9_8765_4321;
    #0.1;
    check("resolve read loads", read_load && read_load_slot == 6'd3 && !resolve_drop);
    check("resolve read record", read_load_level == 3'd2 && read_load_entry == vpn_a[11:9]);
    cycle();
    check("resolve read address", mem_req_valid && mem_req_addr == line_address(36'h1_2345_6789, vpn_a, 2)
          && mem_req_tag[5:0] == 6'd3);
    epoch = mem_req_tag[6];
    cycle();
    check("request register empties", !mem_req_valid);

    $display("resolve read of the root");
    alloc_request(4, vpn_b, 16'h0107);
    cycle();
    cycle();
    cycle();
    resolve.valid = 1'b1;
    resolve.slot = 6'd4;
    resolve.hit = 4'b0000;
    cycle();
    check("root read address", mem_req_valid && mem_req_addr == line_address(root_base + 36'h107, vpn_b, 5));

    $display("root frame loaded in the cycle of a ROOT_BASE write");
    alloc_request(26, vpn_b, 16'h0026);
    cycle();
    cycle();
    root_write = 1'b1;
    root_written = 36'h5_14d1_1efa;
    cycle();
    root_base = root_written;
    root_write = 1'b0;
    resolve.valid = 1'b1;
    resolve.slot = 6'd26;
    resolve.hit = 4'b0000;
    cycle();
    check("root read at the new root", mem_req_valid && mem_req_addr == line_address(36'h5_14d1_1efa + 36'h26, vpn_b, 5));

    // Restore the root with no resolve in flight
    root_write = 1'b1;
    root_written = 36'h0_0010_0000;
    cycle();
    root_base = root_written;
    root_write = 1'b0;
    cycle();

    $display("poisoned lookup reads the root");
    alloc_request(5, vpn_a, 16'h0042);
    cycle();
    cycle();
    cycle();
    slot_wait_restart[5] = 1'b1;
    resolve.valid = 1'b1;
    resolve.slot = 6'd5;
    resolve.hit = 4'b0001;
    resolve.frame[0] = 36'h5_5555_5555;
    #0.1;
    check("poisoned lookup drops its words", resolve_drop);
    cycle();
    slot_wait_restart[5] = 1'b0;
    check("poisoned lookup root read", mem_req_valid && mem_req_addr == line_address(root_base + 36'h42, vpn_a, 5));

    $display("message in the resolve cycle");
    alloc_request(6, vpn_a, 16'h0042);
    cycle();
    cycle();
    cycle();
    resolve.valid = 1'b1;
    resolve.slot = 6'd6;
    resolve.hit = 4'b0001;
    message = make_message(16'h0042, vpn_a, 0, 2);
    poison_now[6] = 1'b1;
    #0.1;
    check("matching resolve loads nothing", read_load && !u_dut.req_load && resolve_drop);
    cycle();

    $display("commit read ahead of the resolve read");
    alloc_request(7, vpn_b, 16'h0001);
    cycle();
    cycle();
    cycle();
    resolve.valid = 1'b1;
    resolve.slot = 6'd7;
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd8;
    commit_read_line = 42'h2AB_CDEF_0123;
    commit_read_level = 3'd4;
    commit_read_entry = 3'd5;
    #0.1;
    check("commit read wins", read_load && read_load_slot == 6'd8);
    check("commit read record", read_load_level == 3'd4 && read_load_entry == 3'd5);
    cycle();
    check("commit read address", mem_req_addr == {16'b0, 42'h2AB_CDEF_0123, 6'b0} && mem_req_tag[5:0] == 6'd8);

    $display("killed commit read blocks the load");
    alloc_request(17, vpn_a, 16'h0011);
    cycle();
    cycle();
    cycle();
    resolve.valid = 1'b1;
    resolve.slot = 6'd17;
    commit_read_valid = 1'b1;
    commit_kill = 1'b1;
    commit_read_slot = 6'd18;
    poison_now[18] = 1'b1;
    #0.1;
    check("killed commit chosen but not loaded", read_load && read_load_slot == 6'd18 && !u_dut.req_load);
    cycle();
    commit_kill = 1'b0;
    check("nothing raised", !mem_req_valid);

    $display("back-pressure on the request register");
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd9;
    cycle();
    mem_req_ready = 1'b0;
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd10;
    #0.1;
    check("full register takes nothing", !read_load && mem_req_valid && mem_req_tag[5:0] == 6'd9);
    cycle();
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd10;
    #0.1;
    check("full register still takes nothing", !read_load && mem_req_valid && mem_req_tag[5:0] == 6'd9);
    mem_req_ready = 1'b1;
    #0.1;
    check("register reloads at the handshake", read_load && read_load_slot == 6'd10);
    cycle();

    $display("slow-path read of a held frame");
    slot_need_read[11] = 1'b1;
    slot_level[11] = 3'd3;
    slot_held[11] = 4'b0100;
    slot_vpn[11] = vpn_b;
    slot_ctx[11] = 16'h0033;
    #0.1;
    check("frame word requested", issue_request && issue_slot == 6'd11 && issue_level == 3'd3);
    issue_grant = 1'b1;
    cycle();
    slot_need_read[11] = 1'b0;
    issue_word = {20'b0, 8'h5A, 36'h3_3333_3333};
    #0.1;
    check("issue done with the word", issue_done && issue_done_slot == 6'd11 && issue_done_level == 3'd3
          && issue_done_perm == 8'h5A && read_load && read_load_slot == 6'd11);
    check("slow-path read record", read_load_level == 3'd3 && read_load_entry == vpn_b[20:18]);
    cycle();
    check("slow-path address", mem_req_addr == line_address(36'h3_3333_3333, vpn_b, 3));

    $display("slow-path root fallback and wait for a pending word");
    slot_need_read[12] = 1'b1;
    slot_level[12] = 3'd2;
    slot_held[12] = 4'b0000;
    slot_vpn[12] = vpn_a;
    slot_ctx[12] = 16'h0012;
    pending_valid[1] = 1'b1;
    pending_slot[1] = 6'd12;
    #0.1;
    check("pending word waited for", !issue_request && !u_dut.pick_go);
    cycle();
    pending_valid[1] = 1'b0;
    #0.1;
    check("root fallback needs no word", !issue_request && u_dut.pick_go);
    cycle();
    slot_need_read[12] = 1'b0;
    #0.1;
    check("root fallback done", issue_done && issue_done_level == 3'd5 && issue_done_perm == 8'hFF);
    check("root fallback record", read_load && read_load_level == 3'd5 && read_load_entry == vpn_a[38:36]);
    cycle();
    check("root fallback address", mem_req_addr == line_address(root_base + 36'h12, vpn_a, 5));

    $display("slow path poisoned at the pick and at the address");
    slot_need_read[13] = 1'b1;
    slot_level[13] = 3'd5;
    slot_vpn[13] = vpn_a;
    slot_ctx[13] = 16'h0013;
    poison_now[13] = 1'b1;
    #0.1;
    check("poisoned pick staged to be cancelled", u_dut.pick_go && u_dut.pick_poison);
    cycle();
    message = make_message(16'h0013, vpn_a, 0, 5);
    #0.1;
    check("poisoned pick not staged", !u_dut.stage_live && !issue_done && !u_dut.req_load);
    check("picked again", u_dut.pick_go);
    cycle();
    slot_need_read[13] = 1'b0;
    message = make_message(16'h0013, vpn_a, 45, 5);
    poison_now[13] = 1'b1;
    #0.1;
    check("matching stage dropped", !issue_done && !u_dut.req_load);
    cycle();
    check("nothing held", !u_dut.hold_valid_q && !u_dut.stage_valid_q);

    $display("slow path waits in the holding register");
    slot_need_read[14] = 1'b1;
    slot_level[14] = 3'd5;
    slot_vpn[14] = vpn_b;
    slot_ctx[14] = 16'h0014;
    cycle();
    slot_need_read[14] = 1'b0;
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd15;
    #0.1;
    check("stage loses to the commit read", issue_done && read_load && read_load_slot == 6'd15);
    cycle();
    check("read held", u_dut.hold_valid_q);
    mem_req_ready = 1'b0;
    cycle();
    cycle();
    mem_req_ready = 1'b1;
    #0.1;
    check("held read loads", read_load && read_load_slot == 6'd14);
    check("held read record", read_load_level == 3'd5 && read_load_entry == vpn_b[38:36]);
    cycle();
    check("held read address", mem_req_addr == line_address(root_base + 36'h14, vpn_b, 5));
    slot_need_read[16] = 1'b1;
    slot_level[16] = 3'd5;
    slot_vpn[16] = vpn_b;
    slot_ctx[16] = 16'h0016;
    mem_req_ready = 1'b0;
    cycle();
    slot_need_read[16] = 1'b0;
    cycle();
    check("second read held", u_dut.hold_valid_q);
    message = make_message(16'h0016, vpn_b, 0, 5);
    poison_now[16] = 1'b1;
    cycle();
    check("poisoned held read dropped", !u_dut.hold_valid_q);
    mem_req_ready = 1'b1;
    cycle();

    $display("line intake");
    slot_read_inflight[20] = 1'b1;
    line(20, epoch, 1'b1);
    #0.1;
    check("write enable from the pins", line_write && line_write_slot == 6'd20);
    cycle();
    #0.1;
    check("line accepted a cycle later", arrival_valid && arrival_slot == 6'd20 && line_accept && line_use
          && !line_stray && line_error);
    line(20, !epoch, 1'b0);
    #0.1;
    check("old epoch not written", !line_write);
    cycle();
    #0.1;
    check("old epoch dropped", !arrival_valid && !line_accept && !line_use && !line_stray);
    line(21, epoch, 1'b0);
    #0.1;
    check("line for a slot not waiting is written", line_write && line_write_slot == 6'd21);
    cycle();
    #0.1;
    check("line for a slot not waiting is stray", arrival_valid && !line_accept && !line_use && line_stray
          && arrival_slot == 6'd21 && !line_error);
    slot_wait_restart[20] = 1'b1;
    line(20, epoch, 1'b0);
    cycle();
    #0.1;
    check("poisoned walk line accepted, not used", line_accept && !line_use && !line_stray);
    slot_wait_restart[20] = 1'b0;
    cycle();
    #0.1;
    check("no arrival", !arrival_valid && !line_accept && !line_stray);

    $display("line at the pins before its read is raised");
    slot_read_inflight[22] = 1'b0;
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd22;
    line(22, epoch, 1'b0);
    cycle();
    slot_read_inflight[22] = 1'b1;
    #0.1;
    check("line older than the read is stray", arrival_valid && !line_accept && !line_use && line_stray);
    cycle();
    line(22, epoch, 1'b0);
    cycle();
    #0.1;
    check("next line accepted", line_accept && line_use && arrival_slot == 6'd22);
    cycle();

    $display("issue rule: no load in the cycle after a load");
    slot_read_inflight = '0;
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd23;
    #0.1;
    check("first commit read loads", read_load && u_dut.req_load);
    cycle();
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd24;
    #0.1;
    check("commit read in the next cycle does not load", !read_load && !u_dut.req_load);
    cycle();
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd25;
    #0.1;
    check("commit read a cycle later loads", read_load && read_load_slot == 6'd25);
    cycle();
    cycle();

    $display("slow path picks round-robin");
    begin
      int order [$];
      slot_need_read = '0;
      slot_level = '0;
      slot_held = '0;
      for (int s = 0; s < WALK_SLOTS; s++) begin
        slot_level[s] = 3'd5;
      end
      // Slots 30, 5 and 40 wait; slot 5 may not be picked twice before the others
      slot_need_read[30] = 1'b1;
      slot_need_read[5] = 1'b1;
      slot_need_read[40] = 1'b1;
      for (int c = 0; c < 40 && order.size() < 6; c++) begin
        #0.1;
        if (u_dut.pick_go) begin
          order.push_back(int'(u_dut.pick_slot));
        end
        if (read_load) begin
          // The read loads: the slot stops needing it, and slot 5 asks again at once
          slot_need_read[read_load_slot[5:0]] = 1'b0;
          if (read_load_slot == 6'd5) begin
            slot_need_read[5] = 1'b1;
          end
        end
        cycle();
      end
      $display("  picks %p", order);
      check("round-robin order", order.size() >= 4 && order[0] != order[1] && order[1] != order[2]
            && order[0] != order[2] && order[3] == 5);
      slot_need_read = '0;
      cycle();
      cycle();
    end

    $display("a parked slow-path read goes before the commit read");
    mem_req_ready = 1'b0;
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd32;
    slot_need_read[33] = 1'b1;
    slot_level[33] = 3'd5;
    #0.1;
    check("commit read fills the register", read_load && read_load_slot == 6'd32);
    cycle();
    slot_need_read[33] = 1'b0;
    cycle();
    #0.1;
    check("slow read parked", u_dut.hold_valid_q);
    mem_req_ready = 1'b1;
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd34;
    #0.1;
    check("parked read loads first", read_load && read_load_slot == 6'd33 && u_dut.req_load);
    cycle();
    cycle();
    cycle();

    $display("epoch toggles at reset");
    reset_start = 1'b1;
    rst = 1'b1;
    cycle();
    cycle();
    rst = 1'b0;
    repeat (RETURN_BOUND) cycle();
    commit_read_valid = 1'b1;
    commit_read_slot = 6'd1;
    cycle();
    check("new epoch", mem_req_valid && mem_req_tag[6] == !epoch);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
