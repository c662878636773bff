// Slot state unit test

`timescale 1ns/1ps

module ptw_slot_state_tb;

  import ptw_pkg::*;

  localparam int RANDOM_CYCLES = 20000;

  logic                             clk = 1'b0;
  logic                             rst = 1'b1;
  logic                             commit_write_valid = 1'b0;
  logic [SLOT_BITS-1:0]             commit_write_slot = '0;
  logic                             commit_write_park = 1'b0;
  logic [2:0]                       commit_write_level = 3'd1;
  logic [63:0]                      commit_frame_word = '0;
  logic [63:0]                      commit_park_entry = '0;
  logic [63:0]                      commit_park_info = '0;
  resolve_t                         resolve = '0;
  logic                             resolve_drop = 1'b0;
  logic                             alloc_valid = 1'b0;
  logic [SLOT_BITS-1:0]             alloc_slot = '0;
  logic [WALK_SLOTS-1:0]            poison_now = '0;
  logic                             issue_request = 1'b0;
  logic [SLOT_BITS-1:0]             issue_slot = '0;
  logic [2:0]                       issue_level = 3'd1;
  logic                             issue_grant;
  logic [63:0]                      issue_word;
  logic [PORTS-1:0]                 unpark_request = '0;
  logic [PORTS-1:0][SLOT_BITS-1:0]  unpark_slot = '0;
  logic [PORTS-1:0]                 unpark_grant;
  logic                             unpark_valid;
  logic [SLOT_BITS-1:0]             unpark_granted_slot;
  logic [63:0]                      unpark_entry;
  logic [63:0]                      unpark_info;
  logic [3:0]                       held_set_valid;
  logic [3:0][SLOT_BITS-1:0]        held_set_slot;
  logic [3:0]                       pending_valid;
  logic [3:0][SLOT_BITS-1:0]        pending_slot;
  logic                             pending_empty;
  logic [2:0]                       bist_fail;

  // Shadow of the three macros
  logic [63:0]                      shadow [3][128];
  bit                               known [3][128];
  logic                             issue_check = 1'b0;
  logic [1:0]                       issue_check_macro;
  logic [6:0]                       issue_check_row;
  logic                             unpark_check = 1'b0;
  logic [6:0]                       unpark_check_row;
  int                               passed = 0;
  int                               failed = 0;
  int                               data_checks = 0;
  logic [PORTS-1:0]                 held_request;
  logic [PORTS-1:0][SLOT_BITS-1:0]  held_slot;
  int                               random_grants = 0;

  ptw_slot_state u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .commit_write_valid(commit_write_valid),
    .commit_write_slot(commit_write_slot),
    .commit_write_park(commit_write_park),
    .commit_write_level(commit_write_level),
    .commit_frame_word(commit_frame_word),
    .commit_park_entry(commit_park_entry),
    .commit_park_info(commit_park_info),
    .resolve(resolve),
    .resolve_drop(resolve_drop),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .poison_now(poison_now),
    .issue_request(issue_request),
    .issue_slot(issue_slot),
    .issue_level(issue_level),
    .issue_grant(issue_grant),
    .issue_word(issue_word),
    .unpark_request(unpark_request),
    .unpark_slot(unpark_slot),
    .unpark_grant(unpark_grant),
    .unpark_valid(unpark_valid),
    .unpark_granted_slot(unpark_granted_slot),
    .unpark_entry(unpark_entry),
    .unpark_info(unpark_info),
    .held_set_valid(held_set_valid),
    .held_set_slot(held_set_slot),
    .pending_valid(pending_valid),
    .pending_slot(pending_slot),
    .pending_empty(pending_empty),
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

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  function automatic int word_macro(input int level);
    return level == 4 ? 0 : level - 1;
  endfunction

  function automatic int word_row(input int slot, input int level);
    return slot * 2 + (level == 4 ? 1 : 0);
  endfunction

  // Follow writes and check reads against the shadow
  always @(posedge clk) begin
    if (issue_check) begin
      if (known[issue_check_macro][issue_check_row]) begin
        check("issue read data", issue_word == shadow[issue_check_macro][issue_check_row]);
        data_checks++;
      end
    end
    if (unpark_check) begin
      if (known[1][unpark_check_row] && known[2][unpark_check_row]) begin
        check("unpark read data", unpark_entry == shadow[1][unpark_check_row]
              && unpark_info == shadow[2][unpark_check_row]);
        data_checks++;
      end
    end
    issue_check <= issue_grant;
    issue_check_macro <= 2'(word_macro(int'(issue_level)));
    issue_check_row <= 7'(word_row(int'(issue_slot), int'(issue_level)));
    unpark_check <= unpark_valid;
    unpark_check_row <= {unpark_granted_slot, 1'b1};
    for (int m = 0; m < 3; m++) begin
      if (u_dut.macro_ce[m] && u_dut.macro_we[m]) begin
        shadow[m][u_dut.macro_addr[m]] <= u_dut.macro_wdata[m];
        known[m][u_dut.macro_addr[m]] <= 1'b1;
      end
    end
  end

  task automatic idle_inputs();
    commit_write_valid = 1'b0;
    commit_write_park = 1'b0;
    resolve = '0;
    resolve_drop = 1'b0;
    alloc_valid = 1'b0;
    poison_now = '0;
    issue_request = 1'b0;
    unpark_request = '0;
  endtask

  task automatic cycle();
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic commit_frame(input int slot, input int level, input logic [63:0] word);
    commit_write_valid = 1'b1;
    commit_write_park = 1'b0;
    commit_write_slot = SLOT_BITS'(slot);
    commit_write_level = 3'(level);
    commit_frame_word = word;
  endtask

  task automatic commit_park(input int slot, input logic [63:0] entry, input logic [63:0] info);
    commit_write_valid = 1'b1;
    commit_write_park = 1'b1;
    commit_write_slot = SLOT_BITS'(slot);
    commit_park_entry = entry;
    commit_park_info = info;
  endtask

  task automatic resolve_hits(input int slot, input logic [3:0] hits);
    resolve.valid = 1'b1;
    resolve.slot = SLOT_BITS'(slot);
    resolve.hit = hits;
    for (int k = 0; k < 4; k++) begin
      resolve.frame[k] = {4'(k), 32'($urandom)};
      resolve.perm[k] = 8'($urandom);
    end
  endtask

  task automatic issue(input int slot, input int level);
    issue_request = 1'b1;
    issue_slot = SLOT_BITS'(slot);
    issue_level = 3'(level);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    $display("priority on macro 0: commit, pending level 1, pending level 4, slow-path read");
    resolve_hits(3, 4'b1001);
    cycle();
    check("two words pending", pending_valid == 4'b1001 && pending_slot[0] == 6'd3 && pending_slot[3] == 6'd3);
    commit_frame(5, 1, 64'h11);
    issue(7, 4);
    #0.1;
    check("commit takes macro 0", u_dut.macro_ce[0] && u_dut.macro_addr[0] == 7'd10
          && held_set_valid == '0 && !issue_grant);
    cycle();
    issue(7, 4);
    #0.1;
    check("pending level 1 next", held_set_valid == 4'b0001 && held_set_slot[0] == 6'd3 && !issue_grant);
    cycle();
    issue(7, 4);
    #0.1;
    check("pending level 4 next", held_set_valid == 4'b1000 && held_set_slot[3] == 6'd3 && !issue_grant);
    cycle();
    issue(7, 4);
    #0.1;
    check("slow-path read last", issue_grant && pending_empty);
    cycle();

    $display("priority on macros 1 and 2: park, pending, slow-path read, unpark");
    unpark_request = 4'b0100;
    unpark_slot[2] = 6'd12;
    commit_park(20, 64'hAAAA, 64'hBBBB);
    #0.1;
    check("park blocks unpark", unpark_grant == '0 && u_dut.macro_ce[1] && u_dut.macro_ce[2]
          && u_dut.macro_addr[1] == 7'd41 && u_dut.macro_addr[2] == 7'd41);
    cycle();

    // Leave a cycle without requests, so that no refused unpark is remembered
    cycle();
    unpark_request = 4'b0100;
    unpark_slot[2] = 6'd20;
    issue(9, 2);
    #0.1;
    check("slow-path read blocks unpark", issue_grant && unpark_grant == '0);
    cycle();
    unpark_request = 4'b0100;
    unpark_slot[2] = 6'd20;
    resolve_hits(4, 4'b0010);
    #0.1;
    check("unpark granted when free", unpark_grant == 4'b0100 && unpark_granted_slot == 6'd20);
    cycle();
    unpark_request = 4'b0001;
    issue(9, 2);
    #0.1;
    check("pending level 2 before read and unpark", held_set_valid == 4'b0010 && !issue_grant
          && unpark_grant == '0);
    check("unpark data", unpark_entry == 64'hAAAA && unpark_info == 64'hBBBB);
    cycle();

    $display("pending word dropped by poison, alloc and a newer resolve");
    commit_frame(1, 3, 64'h33);
    resolve_hits(9, 4'b0100);
    cycle();
    commit_frame(2, 3, 64'h34);
    poison_now[9] = 1'b1;
    #0.1;
    check("poisoned pending not written", held_set_valid == '0);
    cycle();
    poison_now = '0;
    #0.1;
    check("poisoned pending not written a cycle later", held_set_valid == '0);
    cycle();
    check("poisoned pending dropped", pending_valid == '0);
    commit_frame(1, 2, 64'h22);
    resolve_hits(10, 4'b0010);
    cycle();
    commit_frame(1, 2, 64'h23);
    alloc_valid = 1'b1;
    alloc_slot = 6'd10;
    cycle();
    check("allocated slot pending dropped", pending_valid == '0);
    commit_frame(1, 2, 64'h24);
    resolve_hits(11, 4'b0010);
    cycle();
    commit_frame(1, 2, 64'h25);
    resolve_hits(12, 4'b0010);
    cycle();
    #0.1;
    check("newer resolve replaces the word", held_set_valid == 4'b0010 && held_set_slot[1] == 6'd12);
    cycle();
    resolve_hits(13, 4'b1111);
    resolve_drop = 1'b1;
    cycle();
    check("dropped resolve leaves nothing pending", pending_empty);

    $display("round robin over unpark requests, each granted in the cycle after a refusal");
    for (int i = 0; i < 8; i++) begin
      unpark_request = 4'b1111;
      for (int p = 0; p < 4; p++) begin
        unpark_slot[p] = 6'(p + 40);
      end
      #0.1;
      check($sformatf("unpark refused before grant %0d", i), unpark_grant == '0);
      cycle();
      unpark_request = 4'b1111;
      for (int p = 0; p < 4; p++) begin
        unpark_slot[p] = 6'(p + 40);
      end
      #0.1;
      check($sformatf("unpark grant %0d", i), unpark_grant == 4'(1) << ((i + 3) % 4));
      cycle();
    end

    $display("unpark read against a resolve write and a slow-path read in every cycle");
    begin
      int wait_cycles;
      int longest_wait;
      int grants;

      wait_cycles = 0;
      longest_wait = 0;
      grants = 0;
      for (int c = 0; c < 64; c++) begin
        resolve_hits(20 + c % 8, 4'b0110);
        issue(30 + c % 8, 2 + c % 2);
        unpark_request = 4'b0010;
        unpark_slot[1] = 6'(c % WALK_SLOTS);
        #0.1;
        if (unpark_grant[1]) begin
          grants++;
          wait_cycles = 0;
        end else begin
          wait_cycles++;
        end
        if (wait_cycles > longest_wait) begin
          longest_wait = wait_cycles;
        end
        cycle();
      end
      $display("%0d unpark grants in 64 cycles, longest wait %0d cycles", grants, longest_wait);
      check("unpark granted against resolve writes", grants >= 30 && longest_wait <= 1);
      repeat (2) cycle();
    end

    $display("a refused unpark read still waits for commits");
    resolve_hits(21, 4'b0010);
    cycle();
    resolve_hits(22, 4'b0010);
    unpark_request = 4'b0001;
    unpark_slot[0] = 6'd3;
    #0.1;
    check("pending write first", held_set_valid == 4'b0010 && unpark_grant == '0);
    cycle();
    commit_frame(4, 3, 64'h44);
    unpark_request = 4'b0001;
    unpark_slot[0] = 6'd3;
    #0.1;
    check("commit before the refused unpark", unpark_grant == '0 && held_set_valid == '0);
    cycle();
    unpark_request = 4'b0001;
    unpark_slot[0] = 6'd3;
    issue(5, 2);
    #0.1;
    check("refused unpark before pending write and read", unpark_grant == 4'b0001
          && held_set_valid == '0 && !issue_grant);
    cycle();
    #0.1;
    check("pending write after the unpark", held_set_valid == 4'b0010 && held_set_slot[1] == 6'd22);
    cycle();

    $display("frame words read back");
    for (int s = 0; s < WALK_SLOTS; s += 5) begin
      for (int level = 1; level <= 4; level++) begin
        commit_frame(s, level, {32'(s), 32'(level)});
        cycle();
      end
    end
    for (int s = 0; s < WALK_SLOTS; s += 5) begin
      for (int level = 1; level <= 4; level++) begin
        issue(s, level);
        #0.1;
        check("read granted when idle", issue_grant);
        cycle();
        check("frame word", issue_word == {32'(s), 32'(level)});
      end
    end

    $display("random traffic for %0d cycles", RANDOM_CYCLES);
    held_request = '0;
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      if ($urandom_range(0, 99) < 40) begin
        if ($urandom_range(0, 3) == 0) begin
          commit_park($urandom_range(0, WALK_SLOTS - 1), {$urandom, $urandom}, {$urandom, $urandom});
        end else begin
          commit_frame($urandom_range(0, WALK_SLOTS - 1), $urandom_range(1, 4), {$urandom, $urandom});
        end
      end
      if ($urandom_range(0, 99) < 20) begin
        resolve_hits($urandom_range(0, WALK_SLOTS - 1), 4'($urandom));
        resolve_drop = $urandom_range(0, 9) == 0;
      end
      if ($urandom_range(0, 99) < 5) begin
        poison_now[$urandom_range(0, WALK_SLOTS - 1)] = 1'b1;
      end
      if ($urandom_range(0, 99) < 30) begin
        issue($urandom_range(0, WALK_SLOTS - 1), $urandom_range(1, 4));
      end
      // Hold each unpark request until its grant, as a response port does
      for (int p = 0; p < 4; p++) begin
        if (!held_request[p]) begin
          held_request[p] = $urandom_range(0, 99) < 15;
          held_slot[p] = 6'($urandom_range(0, WALK_SLOTS - 1));
        end
        unpark_request[p] = held_request[p];
        unpark_slot[p] = held_slot[p];
      end
      #0.1;
      for (int p = 0; p < 4; p++) begin
        if (unpark_grant[p]) begin
          held_request[p] = 1'b0;
          random_grants++;
        end
      end
      cycle();
    end
    $display("%0d unpark grants in random traffic", random_grants);
    check("unpark grants in random traffic", random_grants > RANDOM_CYCLES / 10);
    repeat (4) cycle();
    check("pending words drain", pending_empty);
    $display("%0d read data checks", data_checks);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
