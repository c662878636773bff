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
  logic [WALK_SLOTS-1:0]               slot_line_ready = '0;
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
  logic                                line_intake_valid = 1'b0;
  logic [SLOT_BITS-1:0]                arrival_slot = '0;
  logic                                line_valid = 1'b0;
  logic [SLOT_BITS-1:0]                line_slot = '0;
  logic                                line_error = 1'b0;
  logic [LINE_BITS-1:0]                line_data = '0;
  logic [LINE_BITS-1:0]                buffer_line = '0;
  logic                                pick_valid;
  logic [SLOT_BITS-1:0]                pick_slot;
  logic                                take_busy;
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
    .slot_perm(slot_perm),
    .slot_vpn(slot_vpn),
    .slot_ctx(slot_ctx),
    .slot_tag(slot_tag),
    .slot_port(slot_port),
    .read_load(read_load),
    .read_load_slot(read_load_slot),
    .read_load_level(read_load_level),
    .read_load_entry(read_load_entry),
    .line_intake_valid(line_intake_valid),
    .arrival_slot(arrival_slot),
    .line_valid(line_valid),
    .line_slot(line_slot),
    .line_error(line_error),
    .line_data(line_data),
    .buffer_line(buffer_line),
    .pick_valid(pick_valid),
    .pick_slot(pick_slot),
    .take_busy(take_busy),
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

  always #0.476 clk = ~clk;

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
    line_valid = 1'b0;
    line_intake_valid = 1'b0;
    poison_now = '0;
    message = '0;
  endtask

  // Hand a line to the engine by the bypass and step to its commit
  // The tag is at the pins a cycle before the line reaches the engine.
  task automatic bypass(input int slot, input logic [LINE_BITS-1:0] line, input logic error);
    arrival_slot = SLOT_BITS'(slot);
    @(negedge clk);
    line_intake_valid = 1'b1;
    line_valid = 1'b1;
    line_slot = SLOT_BITS'(slot);
    line_error = error;
    line_data = line;
    cycle();
  endtask

  logic [VPN_BITS-1:0] vpn;

  initial begin
    vpn = 45'h15_5A5A_3C3C;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    $display("non-leaf entry at level 4");
    set_slot(2, 4, vpn, 8'hF7, 1);
    bypass(2, line_with(pte(1'b1, 1'b0, 8'h7E, 36'h1_2345_6780), entry_of(vpn, 4)), 1'b0);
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
        bypass(3 + i, line_with(entry, entry_of(vpn ^ 45'(i * 4681), cases[i].level)), cases[i].error);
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
    bypass(12, line_with(pte(1'b1, 1'b0, 8'hAA, 36'h5), entry_of(vpn, 1)), 1'b0);
    #0.1;
    check("response parks", commit_park && commit_write_valid && commit_write_park
          && commit_park_entry == pte(1'b1, 1'b0, 8'hAA, 36'h5)
          && commit_park_info == {SIZE_4K, 8'hAA, STATUS_OK, 16'h10C, 35'h4_0000_000C});
    direct_ready[3] = 1'b1;
    queue_ready[3] = 1'b1;
    cycle();

    $display("buffer pick and take");
    set_slot(13, 3, vpn, 8'hFF, 0);
    set_slot(14, 2, vpn, 8'hFF, 0);
    slot_line_ready[14] = 1'b1;
    slot_line_ready[13] = 1'b1;
    #0.1;
    check("lowest ready slot picked", pick_valid && pick_slot == 6'd13);
    @(negedge clk);
    slot_line_ready[13] = 1'b0;
    buffer_line = line_with(pte(1'b1, 1'b0, 8'hFF, 36'h40), entry_of(vpn, 3));
    line_intake_valid = 1'b1;
    #0.1;
    check("take busy after a pick", take_busy);
    check("no pick while the buffer is written", !pick_valid);
    cycle();
    #0.1;
    check("commit of the picked line", commit_valid && commit_slot == 6'd13 && commit_next
          && commit_read_line == {36'h40, vpn[17:12]});
    check("next pick", pick_valid && pick_slot == 6'd14);
    cycle();
    slot_line_ready[14] = 1'b0;
    cycle();

    $display("squash by poison at the pick, the take and the commit");
    set_slot(TOP - 4, 2, vpn, 8'hFF, 0);
    slot_line_ready[TOP - 4] = 1'b1;
    poison_now[TOP - 4] = 1'b1;
    @(negedge clk);
    slot_line_ready[TOP - 4] = 1'b0;
    poison_now = '0;
    buffer_line = line_with(pte(1'b1, 1'b0, 8'hFF, 36'h50), entry_of(vpn, 2));
    cycle();
    #0.1;
    check("poisoned pick squashed", !commit_valid && !commit_read_valid && !commit_write_valid);
    cycle();
    set_slot(TOP - 3, 2, vpn, 8'hFF, 0);
    arrival_slot = SLOT_BITS'(TOP - 3);
    @(negedge clk);
    line_intake_valid = 1'b1;
    line_valid = 1'b1;
    line_slot = SLOT_BITS'(TOP - 3);
    line_error = 1'b0;
    line_data = line_with(pte(1'b1, 1'b0, 8'hFF, 36'h51), entry_of(vpn, 2));
    poison_now[TOP - 3] = 1'b1;
    cycle();
    #0.1;
    check("poisoned take squashed", !commit_valid && !commit_read_valid);
    cycle();
    set_slot(TOP - 2, 2, vpn, 8'hFF, 0);
    bypass(TOP - 2, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h52), entry_of(vpn, 2)), 1'b0);
    message = make_message(16'(16'h100 + TOP - 2), vpn, 0, 2);
    #0.1;
    check("matching commit killed", commit_valid && commit_kill);
    cycle();
    check("killed commit installs nothing", !install.valid);
    set_slot(TOP - 1, 2, vpn, 8'hFF, 0);
    bypass(TOP - 1, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h53), entry_of(vpn, 2)), 1'b0);
    message = make_message(16'(16'h100 + TOP - 1), vpn, 0, 1);
    #0.1;
    check("message below the level does not kill", commit_valid && !commit_kill && commit_read_valid);
    cycle();
    set_slot(TOP, 1, vpn, 8'hFF, 2);
    bypass(TOP, line_with(pte(1'b1, 1'b0, 8'hFF, 36'h54), entry_of(vpn, 1)), 1'b0);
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
