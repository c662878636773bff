// Walk engine unit test

`timescale 1ns/1ps

module ptw_walk_tb;

  import ptw_pkg::*;

  // Highest slot, where the squash cases run
  localparam int TOP = WALK_SLOTS - 1;

  logic                                clk = 1'b0;
  logic                                rst = 1'b1;
  message_t                            message = '0;
  logic [WALK_SLOTS-1:0]               poison_now = '0;
  logic [WALK_SLOTS-1:0]               slot_line_ready;
  logic [WALK_SLOTS-1:0]               slot_line_error = '0;
  logic [WALK_SLOTS-1:0][PERM_BITS-1:0] slot_perm = '0;
  logic [WALK_SLOTS-1:0][VPN_BITS-1:0] slot_vpn = '0;
  logic [WALK_SLOTS-1:0][CTX_BITS-1:0] slot_ctx = '0;
  logic [WALK_SLOTS-1:0][TAG_BITS-1:0] slot_tag = '0;
  logic [WALK_SLOTS-1:0][1:0]          slot_port = '0;
  logic                                read_load = 1'b0;
  logic [SLOT_BITS-1:0]                read_load_slot = '0;
  logic [2:0]                          read_load_level = '0;
  logic [2:0]                          read_load_entry = '0;
  logic                                line_write = 1'b0;
  logic [SLOT_BITS-1:0]                write_slot = '0;
  logic [LINE_BITS-1:0]                write_data = '0;
  logic                                arrival_valid = 1'b0;
  logic [SLOT_BITS-1:0]                arrival_slot = '0;
  logic                                line_use;
  logic [1:0]                          buffer_read;
  logic [SLOT_BITS-1:0]                buffer_read_slot;
  logic [LINE_BITS-1:0]                buffer_line;
  logic                                take_valid;
  logic [SLOT_BITS-1:0]                take_slot;
  logic [WALK_SLOTS-1:0]               slot_line_gen;
  logic [1:0]                          bist_fail;
  logic                                commit_valid;
  logic [SLOT_BITS-1:0]                commit_slot;
  logic                                commit_next;
  logic [2:0]                          commit_level;
  logic [PERM_BITS-1:0]                commit_perm;
  logic                                commit_park;
  logic                                commit_kill;
  logic                                commit_read_valid;
  logic [41:0]                         commit_read_line;
  logic [2:0]                          commit_read_level;
  logic [2:0]                          commit_read_entry;
  logic                                commit_write_valid;
  logic                                commit_write_park;
  logic [2:0]                          commit_write_level;
  logic [63:0]                         commit_frame_word;
  logic [63:0]                         commit_park_entry;
  logic [63:0]                         commit_park_info;
  logic [PORTS-1:0]                    rsp_commit_valid;
  logic [PTE_BITS-1:0]                 rsp_entry;
  logic [1:0]                          rsp_size;
  logic [PERM_BITS-1:0]                rsp_perm;
  logic [STATUS_BITS-1:0]              rsp_status;
  logic [CTX_BITS-1:0]                 rsp_ctx;
  logic [TAG_BITS-1:0]                 rsp_tag;
  logic [PORTS-1:0]                    direct_ready = '1;
  logic [PORTS-1:0]                    queue_ready = '1;
  install_t                            install;

  int                                  passed = 0;
  int                                  failed = 0;

  ptw_walk u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .message(message),
    .poison_now(poison_now),
    .slot_line_ready(slot_line_ready),
    .slot_line_error(slot_line_error),
    .slot_line_gen(slot_line_gen),
    .slot_perm(slot_perm),
    .slot_vpn(slot_vpn),
    .slot_ctx(slot_ctx),
    .slot_tag(slot_tag),
    .slot_port(slot_port),
    .read_load(read_load),
    .read_load_slot(read_load_slot),
    .read_load_level(read_load_level),
    .read_load_entry(read_load_entry),
    .line_write(line_write),
    .arrival_valid(arrival_valid),
    .arrival_slot(arrival_slot),
    .line_use(line_use),
    .buffer_read(buffer_read),
    .buffer_read_slot(buffer_read_slot),
    .buffer_line(buffer_line),
    .take_valid(take_valid),
    .take_slot(take_slot),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .commit_next(commit_next),
    .commit_level(commit_level),
    .commit_perm(commit_perm),
    .commit_park(commit_park),
    .commit_kill(commit_kill),
    .commit_read_valid(commit_read_valid),
    .commit_read_line(commit_read_line),
    .commit_read_level(commit_read_level),
    .commit_read_entry(commit_read_entry),
    .commit_write_valid(commit_write_valid),
    .commit_write_park(commit_write_park),
    .commit_write_level(commit_write_level),
    .commit_frame_word(commit_frame_word),
    .commit_park_entry(commit_park_entry),
    .commit_park_info(commit_park_info),
    .rsp_commit_valid(rsp_commit_valid),
    .rsp_entry(rsp_entry),
    .rsp_size(rsp_size),
    .rsp_perm(rsp_perm),
    .rsp_status(rsp_status),
    .rsp_ctx(rsp_ctx),
    .rsp_tag(rsp_tag),
    .direct_ready(direct_ready),
    .queue_ready(queue_ready),
    .install(install)
  );

  // The line buffer, written from the pins
  ptw_line_buffer u_line_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(line_write),
    .write_slot(write_slot),
    .write_line(write_data),
    .read_request(buffer_read),
    .read_slot(buffer_read_slot),
    .read_line(buffer_line),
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

  // Register the arrival as the memory port does; accept it unless told not to
  logic                                accept_next = 1'b1;
  logic                                use_q = 1'b0;

  always_ff @(posedge clk) begin
    arrival_valid <= line_write;
    use_q <= line_write && accept_next;
    if (line_write) begin
      arrival_slot <= write_slot;
    end
  end

  assign line_use = arrival_valid && use_q;

  // The slots' ready and generation bits: an accepted line sets ready, the
  // take clears it, and a drop (poison) clears it and advances the generation
  logic [WALK_SLOTS-1:0]               ready_q = '0;
  logic [WALK_SLOTS-1:0]               gen_q = '0;
  logic [WALK_SLOTS-1:0]               drop_now = '0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (drop_now[s]) begin
        ready_q[s] <= 1'b0;
        gen_q[s] <= !gen_q[s];
      end else if (line_use && arrival_slot == SLOT_BITS'(s)) begin
        ready_q[s] <= 1'b1;
      end else if (take_valid && take_slot == SLOT_BITS'(s)) begin
        ready_q[s] <= 1'b0;
      end
    end
  end

  assign slot_line_ready = ready_q;
  assign slot_line_gen = gen_q;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  function automatic logic [63:0] pte(input logic valid, input logic leaf, input logic [7:0] perm,
                                      input logic [35:0] frame);
    return {16'h0, frame, 2'b00, perm, leaf, valid};
  endfunction

  function automatic logic [2:0] entry_of(input logic [VPN_BITS-1:0] vpn, input int level);
    return vpn[9*(level-1) +: 3];
  endfunction

  // Place an entry in its line and fill the rest with noise
  function automatic logic [LINE_BITS-1:0] line_with(input logic [63:0] entry, input logic [2:0] index);
    logic [LINE_BITS-1:0] line;
    for (int e = 0; e < 8; e++) begin
      line[e*64 +: 64] = {$urandom, $urandom};
    end
    line[index*64 +: 64] = entry;
    return line;
  endfunction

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

  // Set the slot fields and load the slot's read at the given level
  task automatic set_slot(input int slot, input int level, input logic [VPN_BITS-1:0] vpn,
                          input logic [7:0] perm, input int port);
    slot_vpn[slot] = vpn;
    slot_ctx[slot] = 16'(16'h100 + slot);
    slot_tag[slot] = 35'(35'h4_0000_0000 + slot);
    slot_perm[slot] = perm;
    slot_port[slot] = 2'(port);
    read_load = 1'b1;
    read_load_slot = SLOT_BITS'(slot);
    read_load_level = 3'(level);
    read_load_entry = entry_of(vpn, level);
    @(negedge clk);
    read_load = 1'b0;
  endtask

  task automatic cycle();
    @(negedge clk);
    line_write = 1'b0;
    accept_next = 1'b1;
    poison_now = '0;
    drop_now = '0;
    message = '0;
  endtask

  // Put a line at the pins for one cycle (call at a negative edge)
  task automatic arrive(input int slot, input logic [LINE_BITS-1:0] line, input logic error);
    line_write = 1'b1;
    write_slot = SLOT_BITS'(slot);
    write_data = line;
    slot_line_error[slot] = error;
  endtask

  // Poison a slot in this cycle: the slots clear ready and advance the generation
  task automatic poison(input int slot);
    poison_now[slot] = 1'b1;
    drop_now[slot] = 1'b1;
  endtask

  // A line at the pins in t is read in t+1, taken in t+2 and committed in
  // t+3; this returns in t+3
  task automatic deliver(input int slot, input logic [LINE_BITS-1:0] line, input logic error);
    arrive(slot, line, error);
    cycle();
    cycle();
    cycle();
  endtask

  // Count cycles and record every commit with the cycle it is in
  longint cyc = 0;
  int commit_order [$];
  logic [35:0] commit_frame [$];

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  always @(posedge clk) begin
    if (!rst && commit_valid) begin
      commit_order.push_back(int'(commit_slot));
      commit_frame.push_back(u_dut.entry_frame);
    end
  end

  logic [VPN_BITS-1:0] vpn;

  initial begin
    vpn = 45'h15_5A5A_3C3C;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    $display("non-leaf entry at level 4");
    set_slot(2, 4, vpn, 8'hF7, 1);
    deliver(2, line_with(pte(1'b1, 1'b0, 8'h7E, 36'h1_2345_6780), entry_of(vpn, 4)), 1'b0);
    #0.1;
    check("commit steps down", commit_valid && commit_slot == 6'd2 && commit_next && commit_level == 3'd4
          && commit_perm == 8'h76 && !commit_kill);
    check("next read address", commit_read_valid && commit_read_line == {36'h1_2345_6780, vpn[26:21]}
          && commit_read_level == 3'd3 && commit_read_entry == entry_of(vpn, 3));
    check("frame word of level 3", commit_write_valid && !commit_write_park && commit_write_level == 3'd3
          && commit_frame_word == {20'b0, 8'h76, 36'h1_2345_6780});
    check("no response", rsp_commit_valid == '0);
    cycle();
    check("install of level 4", install.valid && install.bank == 2'd2 && install.ctx == 16'h102
          && install.prefix == 36'(vpn[44:27]) && install.frame == 36'h1_2345_6780 && install.perm == 8'h76);
    cycle();
    check("one install only", !install.valid);

    $display("leaves and faults");
    begin
      struct {int level; logic valid; logic leaf; logic [35:0] frame; logic error;
              logic [2:0] status; logic [1:0] size;} cases [9];
      cases[0] = '{1, 1'b1, 1'b0, 36'h0_0000_1234, 1'b0, STATUS_OK, SIZE_4K};
      cases[1] = '{2, 1'b1, 1'b1, 36'h0_0000_1200, 1'b0, STATUS_OK, SIZE_2M};
      cases[2] = '{2, 1'b1, 1'b1, 36'h0_0000_1201, 1'b0, STATUS_MISALIGNED, SIZE_4K};
      cases[3] = '{3, 1'b1, 1'b1, 36'h0_0004_0000, 1'b0, STATUS_OK, SIZE_1G};
      cases[4] = '{3, 1'b1, 1'b1, 36'h0_0004_0200, 1'b0, STATUS_MISALIGNED, SIZE_4K};
      cases[5] = '{4, 1'b1, 1'b1, 36'h0_0000_0000, 1'b0, STATUS_BAD_LEAF, SIZE_4K};
      cases[6] = '{5, 1'b1, 1'b1, 36'h0_0000_0000, 1'b0, STATUS_BAD_LEAF, SIZE_4K};
      cases[7] = '{3, 1'b0, 1'b1, 36'h0_0000_0000, 1'b0, STATUS_NOT_PRESENT, SIZE_4K};
      cases[8] = '{2, 1'b1, 1'b0, 36'h0_0000_0000, 1'b1, STATUS_MEM_ERROR, SIZE_4K};
      for (int i = 0; i < 9; i++) begin
        logic [63:0] entry;
        entry = pte(cases[i].valid, cases[i].leaf, 8'hC3, cases[i].frame);
        set_slot(3 + i, cases[i].level, vpn ^ 45'(i * 4681), 8'h5F, i % 4);
        deliver(3 + i, line_with(entry, entry_of(vpn ^ 45'(i * 4681), cases[i].level)), cases[i].error);
        #0.1;
        check($sformatf("case %0d response", i), commit_valid && !commit_next
              && rsp_commit_valid == 4'(1) << (i % 4) && !commit_read_valid);
        check($sformatf("case %0d status", i), rsp_status == cases[i].status && rsp_size == cases[i].size);
        check($sformatf("case %0d entry", i), rsp_entry == (cases[i].error ? 64'd0 : entry));
        check($sformatf("case %0d perm", i), rsp_perm == (cases[i].error ? 8'h5F : 8'h43));
        check($sformatf("case %0d fields", i), rsp_ctx == 16'(16'h100 + 3 + i)
              && rsp_tag == 35'(35'h4_0000_0000 + 3 + i));
        cycle();
        check($sformatf("case %0d no install", i), !install.valid);
      end
    end

    $display("parking when the port is full");
    set_slot(12, 1, vpn, 8'hFF, 3);
    direct_ready[3] = 1'b0;
    queue_ready[3] = 1'b0;
    deliver(12, line_with(pte(1'b1, 1'b0, 8'hAA, 36'h5), entry_of(vpn, 1)), 1'b0);
    #0.1;
    check("response parks", commit_park && commit_write_valid && commit_write_park
          && commit_park_entry == pte(1'b1, 1'b0, 8'hAA, 36'h5)
          && commit_park_info == {SIZE_4K, 8'hAA, STATUS_OK, 16'h10C, 35'h4_0000_000C});
    direct_ready[3] = 1'b1;
    queue_ready[3] = 1'b1;
    cycle();

    $display("a take reads only the macro of its entry, in the cycle after the line");
    for (int half = 0; half < 2; half++) begin
      logic [VPN_BITS-1:0] v;
      v = vpn;
      v[2:0] = half == 0 ? 3'd2 : 3'd6;
      set_slot(30, 1, v, 8'hFF, 0);
      commit_order.delete();
      commit_frame.delete();
      arrive(30, line_with(pte(1'b1, 1'b0, 8'hFF, 36'(36'h300 + half)), v[2:0]), 1'b0);
      #0.1;
      check($sformatf("half %0d: no read while the line is at the pins", half), !u_dut.read_go);
      cycle();
      #0.1;
      check($sformatf("half %0d: read of one macro in t+1", half), u_dut.read_go
            && buffer_read == 2'(1 << half) && buffer_read_slot == 6'd30);
      cycle();
      #0.1;
      check($sformatf("half %0d: take in t+2", half), take_valid && take_slot == 6'd30 && !commit_valid);
      cycle();
      #0.1;
      check($sformatf("half %0d: commit in t+3", half), commit_valid && commit_slot == 6'd30
            && rsp_commit_valid == 4'b0001 && rsp_entry == pte(1'b1, 1'b0, 8'hFF, 36'(36'h300 + half)));
      cycle();
    end

    $display("lines back to back wait and are taken oldest first");
    for (int i = 0; i < 3; i++) begin
      set_slot(15 - i, 1, vpn ^ 45'(i), 8'hFF, 0);
    end
    commit_order.delete();
    commit_frame.delete();
    for (int i = 0; i < 3; i++) begin
      arrive(15 - i, line_with(pte(1'b1, 1'b0, 8'hFF, 36'(36'h150 + i)), entry_of(vpn ^ 45'(i), 1)), 1'b0);
      #0.1;
      check($sformatf("no read while line %0d is at the pins", i), !u_dut.read_go);
      @(negedge clk);
      line_write = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      #0.1;
      check($sformatf("read %0d is the oldest line", i), u_dut.read_go && buffer_read_slot == 6'(15 - i));
      cycle();
    end
    repeat (3) cycle();
    check("commits in arrival order", commit_order.size() == 3 && commit_order[0] == 15
          && commit_order[1] == 14 && commit_order[2] == 13);
    check("each commit has its own line", commit_frame.size() == 3 && commit_frame[0] == 36'h150
          && commit_frame[1] == 36'h151 && commit_frame[2] == 36'h152);

    $display("a dropped line's entry is popped without a read");
    for (int i = 0; i < 3; i++) begin
      set_slot(16 + i, 1, vpn ^ 45'(i), 8'hFF, 0);
    end
    commit_order.delete();
    commit_frame.delete();
    arrive(16, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h160), entry_of(vpn, 1)), 1'b0);
    cycle();
    arrive(17, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h161), entry_of(vpn ^ 45'(1), 1)), 1'b0);
    cycle();
    arrive(18, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h162), entry_of(vpn ^ 45'(2), 1)), 1'b0);
    poison(16);
    cycle();
    #0.1;
    check("dropped head popped, no read", u_dut.pop && !u_dut.read_go && u_dut.head_slot == 6'd16);
    cycle();
    #0.1;
    check("next line read after the dropped one", u_dut.read_go && buffer_read_slot == 6'd17);
    repeat (5) cycle();
    check("dropped line never commits", commit_order.size() == 2 && commit_order[0] == 17
          && commit_order[1] == 18);

    $display("a refetched line takes the place of its dropped line");
    for (int i = 0; i < 7; i++) begin
      set_slot(20 + i, 1, vpn ^ 45'(i), 8'hFF, 0);
    end
    commit_order.delete();
    commit_frame.delete();
    arrive(20, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h200), entry_of(vpn, 1)), 1'b0);
    cycle();
    arrive(21, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h210), entry_of(vpn ^ 45'(1), 1)), 1'b0);
    cycle();
    arrive(22, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h220), entry_of(vpn ^ 45'(2), 1)), 1'b0);
    cycle();
    arrive(23, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h230), entry_of(vpn ^ 45'(3), 1)), 1'b0);
    poison(21);
    cycle();
    for (int i = 4; i < 7; i++) begin
      arrive(20 + i, line_with(pte(1'b1, 1'b0, 8'hFF, 36'(36'h200 + 16 * i)), entry_of(vpn ^ 45'(i), 1)), 1'b0);
      cycle();
    end
    arrive(21, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h211), entry_of(vpn ^ 45'(1), 1)), 1'b0);
    cycle();
    #0.1;
    check("refetched line not pushed again", line_use && !u_dut.push && u_dut.queued_q[21]);
    repeat (12) cycle();
    check("refetched line taken in its old place", commit_order.size() == 7 && commit_order[0] == 20
          && commit_order[1] == 21 && commit_order[2] == 22 && commit_order[6] == 26);
    check("refetched line is the new one", commit_frame.size() == 7 && commit_frame[1] == 36'h211);

    $display("poison in the read cycle: the generation squashes the take");
    set_slot(27, 1, vpn, 8'hFF, 0);
    commit_order.delete();
    arrive(27, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h270), entry_of(vpn, 1)), 1'b0);
    cycle();
    poison(27);
    poison_now = '0;
    #0.1;
    check("line read in the poison cycle", u_dut.read_go);
    cycle();
    #0.1;
    check("take squashed by the generation", take_valid && u_dut.take_squash);
    cycle();
    #0.1;
    check("no commit after a poison in the read cycle", !commit_valid);
    cycle();
    set_slot(28, 1, vpn, 8'hFF, 0);
    set_slot(29, 1, vpn ^ 45'(1), 8'hFF, 0);
    commit_order.delete();
    arrive(28, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h280), entry_of(vpn, 1)), 1'b0);
    cycle();
    arrive(29, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h290), entry_of(vpn ^ 45'(1), 1)), 1'b0);
    cycle();
    poison(28);
    poison_now = '0;
    #0.1;
    check("waiting line read in the poison cycle", u_dut.read_go && buffer_read_slot == 6'd28);
    repeat (6) cycle();
    check("only the line that was not poisoned commits", commit_order.size() == 1 && commit_order[0] == 29);

    $display("poison in the take cycle squashes the take");
    set_slot(31, 1, vpn, 8'hFF, 0);
    commit_order.delete();
    arrive(31, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h310), entry_of(vpn, 1)), 1'b0);
    cycle();
    cycle();
    poison_now[31] = 1'b1;
    #0.1;
    check("take squashed by the poison", take_valid && u_dut.take_squash);
    cycle();
    #0.1;
    check("no commit after a poison in the take cycle", !commit_valid);
    cycle();

    $display("a line that is not used is read but never taken");
    set_slot(32, 1, vpn, 8'hFF, 0);
    commit_order.delete();
    arrive(32, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h320), entry_of(vpn, 1)), 1'b0);
    accept_next = 1'b0;
    cycle();
    #0.1;
    check("unused arrival: no read registered", !line_use && !u_dut.push);
    cycle();
    #0.1;
    check("unused arrival: no take", !take_valid);
    repeat (3) cycle();
    check("unused arrival: no commit", commit_order.size() == 0);

    $display("random arrivals with varying round trips");
    begin
      int          state [WALK_SLOTS];
      longint      due [WALK_SLOTS];
      longint      arrived [WALK_SLOTS];
      logic [35:0] frame [WALK_SLOTS];
      logic [VPN_BITS-1:0] sv [WALK_SLOTS];
      int          rr;
      bit          issued_last;
      int          worst;
      int          lines;
      int          drops;
      int          bad;
      int          busy;
      rr = 0;
      issued_last = 1'b0;
      worst = 0;
      lines = 0;
      drops = 0;
      bad = 0;
      for (int s = 0; s < WALK_SLOTS; s++) begin
        state[s] = 0;
        sv[s] = vpn ^ 45'(s * 977);
        slot_vpn[s] = sv[s];
        slot_ctx[s] = 16'(16'h100 + s);
        slot_port[s] = 2'(s % 4);
        slot_perm[s] = 8'hFF;
      end
      commit_order.delete();
      commit_frame.delete();
      for (int k = 0; k < 30000; k++) begin
        int pick;
        longint best;
        // Check the commits of the last cycle
        while (commit_order.size() > 0) begin
          int cs;
          logic [35:0] cf;
          int waited;
          cs = commit_order.pop_front();
          cf = commit_frame.pop_front();
          if (state[cs] != 2 || cf != frame[cs]) begin
            bad++;
            if (bad < 5) $display("  bad commit of slot %0d state %0d frame %h expected %h", cs, state[cs], cf, frame[cs]);
          end
          waited = int'(cyc - 1 - 2 - arrived[cs]);
          if (waited > worst) worst = waited;
          state[cs] = 0;
          lines++;
        end
        read_load = 1'b0;
        // Issue at most one read in two cycles
        if (!issued_last && k < 28000) begin
          pick = -1;
          for (int i = 0; i < WALK_SLOTS && pick < 0; i++) begin
            int s;
            s = (rr + i) % WALK_SLOTS;
            if (state[s] == 0) pick = s;
          end
          if (pick >= 0) begin
            state[pick] = 1;
            due[pick] = cyc + 2 + longint'($urandom_range(0, 3 * WALK_SLOTS));
            read_load = 1'b1;
            read_load_slot = SLOT_BITS'(pick);
            read_load_level = 3'd1;
            read_load_entry = entry_of(sv[pick], 1);
            rr = (pick + 1) % WALK_SLOTS;
            issued_last = 1'b1;
          end
        end else begin
          issued_last = 1'b0;
        end
        // Return the due line with the earliest due cycle
        pick = -1;
        best = 0;
        for (int s = 0; s < WALK_SLOTS; s++) begin
          if (state[s] == 1 && due[s] <= cyc && (pick < 0 || due[s] < best)) begin
            pick = s;
            best = due[s];
          end
        end
        if (pick >= 0) begin
          frame[pick] = 36'({$urandom} & 32'h0FFF_FFFF);
          arrive(pick, line_with(pte(1'b1, 1'b0, 8'hFF, frame[pick]), entry_of(sv[pick], 1)), 1'b0);
          state[pick] = 2;
          arrived[pick] = cyc;
        end
        // Now and then poison a line that arrived before this cycle and does not commit now
        if ($urandom_range(0, 99) < 3) begin
          int s;
          s = int'($urandom_range(0, WALK_SLOTS - 1));
          busy = u_dut.commit_valid_q && u_dut.commit_slot_q == SLOT_BITS'(s);
          if (state[s] == 2 && arrived[s] < cyc && !busy && s != pick) begin
            poison(s);
            state[s] = 0;
            drops++;
          end
        end
        cycle();
      end
      for (int s = 0; s < WALK_SLOTS; s++) begin
        if (state[s] != 0) bad++;
      end
      $display("  %0d lines committed, %0d dropped, longest wait in the buffer %0d cycles (bound %0d)",
               lines, drops, worst, 4 * WALK_SLOTS - 2);
      check("random arrivals: every line commits once with its own data", bad == 0 && lines > 1000);
      check("random arrivals: wait within the bound", worst <= 4 * WALK_SLOTS - 2);
    end
    read_load = 1'b0;
    cycle();

    set_slot(TOP - 2, 2, vpn, 8'hFF, 0);
    deliver(TOP - 2, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h52), entry_of(vpn, 2)), 1'b0);
    message = make_message(16'(16'h100 + TOP - 2), vpn, 0, 2);
    #0.1;
    check("matching commit killed", commit_valid && commit_kill);
    cycle();
    check("killed commit installs nothing", !install.valid);
    set_slot(TOP - 1, 2, vpn, 8'hFF, 0);
    deliver(TOP - 1, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h53), entry_of(vpn, 2)), 1'b0);
    message = make_message(16'(16'h100 + TOP - 1), vpn, 0, 1);
    #0.1;
    check("message below the level does not kill", commit_valid && !commit_kill && commit_read_valid);
    cycle();
    set_slot(TOP, 1, vpn, 8'hFF, 2);
    deliver(TOP, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h54), entry_of(vpn, 1)), 1'b0);
    message = make_message(16'(16'h100 + TOP), vpn ^ 45'h1000, 12, 1);
    #0.1;
    check("message outside the range does not kill", commit_valid && !commit_kill);
    message = make_message(16'(16'h100 + TOP), vpn ^ 45'h1000, 13, 1);
    #0.1;
    check("message covering the range kills", commit_valid && commit_kill);
    cycle();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
