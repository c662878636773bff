// Walk slot state memories

module ptw_slot_state
  import ptw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 commit_write_valid,
  input  logic [SLOT_BITS-1:0]                 commit_write_slot,
  input  logic                                 commit_write_park,
  input  logic [2:0]                           commit_write_level,
  input  logic [63:0]                          commit_frame_word,
  input  logic [63:0]                          commit_park_entry,
  input  logic [63:0]                          commit_park_info,

  input  resolve_t                             resolve,
  input  logic                                 resolve_drop,
  input  logic                                 alloc_valid,
  input  logic [SLOT_BITS-1:0]                 alloc_slot,
  input  logic [WALK_SLOTS-1:0]                poison_now,

  input  logic                                 issue_request,
  input  logic [SLOT_BITS-1:0]                 issue_slot,
  input  logic [2:0]                           issue_level,
  output logic                                 issue_grant,
  output logic [63:0]                          issue_word,

  input  logic [PORTS-1:0]                     unpark_request,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]      unpark_slot,
  output logic [PORTS-1:0]                     unpark_grant,
  output logic                                 unpark_valid,
  output logic [SLOT_BITS-1:0]                 unpark_granted_slot,
  output logic [63:0]                          unpark_entry,
  output logic [63:0]                          unpark_info,

  output logic [3:0]                           held_set_valid,
  output logic [3:0][SLOT_BITS-1:0]            held_set_slot,
  output logic [3:0]                           pending_valid,
  output logic [3:0][SLOT_BITS-1:0]            pending_slot,
  output logic                                 pending_empty,

  input  logic                                 bist_select,
  input  logic                                 bist_ce,
  input  logic                                 bist_we,
  input  logic [7:0]                           bist_addr,
  input  logic                                 bist_data,
  input  logic                                 bist_compare,
  input  logic                                 bist_expect,
  input  logic                                 bist_clear,
  output logic [2:0]                           bist_fail
);

  localparam int INDEX_BITS = $clog2(WALK_SLOTS);
  localparam int WORD_BITS = PERM_BITS + FRAME_BITS;

  // Keep the frame words of table levels 1 to 4 in (m0, r0), (m1, r0),
  // (m2, r0) and (m0, r1), a parked entry in (m1, r1) and its other fields
  // in (m2, r1). Pending word k holds the frame of the level k+1 table from
  // bank k.

  logic [2:0]                 macro_ce;
  logic [2:0]                 macro_we;
  logic [2:0][6:0]            macro_addr;
  logic [2:0][63:0]           macro_wdata;
  logic [2:0][63:0]           macro_rdata;

  logic [3:0]                 pend_valid_q;
  logic [SLOT_BITS-1:0]       pend_slot_q [4];
  logic [WORD_BITS-1:0]       pend_word_q [4];
  logic [3:0]                 pend_load;
  logic [3:0]                 pend_grant;
  logic [3:0]                 pend_drop;

  logic [2:0]                 commit_on;
  logic                       commit_row;
  logic [1:0]                 issue_macro;
  logic                       issue_row;
  logic [2:0]                 issue_on;
  logic [2:0]                 busy;
  logic                       unpark_free;
  logic [1:0]                 unpark_last_q;
  logic [1:0]                 unpark_port;
  logic [1:0]                 unpark_try;
  logic                       unpark_any;
  logic                       unpark_refused_q;

  logic [1:0]                 issue_macro_q;

  // Place the commit write
  assign commit_on[0] = commit_write_valid && !commit_write_park
                        && (commit_write_level == 3'd1 || commit_write_level == 3'd4);
  assign commit_on[1] = commit_write_valid && (commit_write_park || commit_write_level == 3'd2);
  assign commit_on[2] = commit_write_valid && (commit_write_park || commit_write_level == 3'd3);
  assign commit_row = commit_write_park || commit_write_level == 3'd4;

  // Register the poison of each slot for the pending writes
  // A write granted in the poison cycle itself is harmless, because the slot
  // table masks the held bits of that cycle below the restart level. Taking
  // the poison a cycle late keeps the slot compare off this unit's paths.
  // A poisoned word can still be written a cycle later, which keeps the
  // poison off the macro inputs, but it sets no held bit. Its row is read
  // only after a later write of that row sets the bit.
  logic [WALK_SLOTS-1:0] poison_q;
  logic [3:0]            pend_poisoned;

  always_ff @(posedge clk) begin
    if (rst) begin
      poison_q <= '0;
    end else begin
      poison_q <= poison_now;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pending_poison
    assign pend_poisoned[k] = poison_q[pend_slot_q[k][INDEX_BITS-1:0]];
  end

  // Grant pending resolve writes below commits
  // On macros 1 and 2 they also wait in the cycle after an unpark request
  // was refused, which then goes to the unpark read. Lookups that hit in
  // banks 1 and 2 can keep a word pending in every cycle, and an unpark read
  // that waited for free macros would never get its turn.
  assign pend_grant[0] = pend_valid_q[0] && !commit_on[0];
  assign pend_grant[3] = pend_valid_q[3] && !commit_on[0] && !pend_valid_q[0];
  assign pend_grant[1] = pend_valid_q[1] && !commit_on[1] && !unpark_refused_q;
  assign pend_grant[2] = pend_valid_q[2] && !commit_on[2] && !unpark_refused_q;

  assign busy[0] = commit_on[0] || pend_valid_q[0] || pend_valid_q[3];
  assign busy[1] = commit_on[1] || pend_valid_q[1] || unpark_refused_q;
  assign busy[2] = commit_on[2] || pend_valid_q[2] || unpark_refused_q;

  // Grant a slow-path read next
  always_comb begin
    case (issue_level)
      3'd2: issue_macro = 2'd1;
      3'd3: issue_macro = 2'd2;
      default: issue_macro = 2'd0;
    endcase
  end

  assign issue_row = issue_level == 3'd4;
  assign issue_grant = issue_request && !busy[issue_macro];
  assign issue_on = issue_grant ? 3'(1) << issue_macro : '0;

  // Grant one unpark read in the cycle after a refusal, round robin over the ports
  // A request is always refused in its first cycle, so the grant waits
  // only for commits and never for the slow-path read request, which
  // arrives late in the cycle. The port to try steps by a 2-bit count that
  // wraps by itself, and each grant bit compares the chosen port. The
  // earlier form, a size cast of a signed integer sum, kept its sign, so
  // ports 2 and 3 indexed below 0 and never unparked in the netlist.
  assign unpark_free = unpark_refused_q && !commit_on[1] && !commit_on[2];

  always_comb begin
    unpark_any = 1'b0;
    unpark_port = unpark_last_q;
    unpark_try = unpark_last_q;
    for (int offset = 1; offset <= PORTS; offset++) begin
      unpark_try = unpark_try + 2'd1;
      if (!unpark_any && unpark_request[unpark_try]) begin
        unpark_any = 1'b1;
        unpark_port = unpark_try;
      end
    end
    unpark_any = unpark_any && unpark_free;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_unpark_grant
    assign unpark_grant[p] = unpark_any && unpark_port == 2'(p);
  end
  assign unpark_valid = unpark_any;
  assign unpark_granted_slot = unpark_slot[unpark_port];

  always_ff @(posedge clk) begin
    if (rst) begin
      unpark_last_q <= '0;
    end else if (unpark_any) begin
      unpark_last_q <= unpark_port;
    end
  end

  // Remember a refused unpark read for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      unpark_refused_q <= 1'b0;
    end else begin
      unpark_refused_q <= unpark_request != '0 && !unpark_any;
    end
  end

  // Drive macro 0
  assign macro_ce[0] = commit_on[0] || pend_grant[0] || pend_grant[3] || issue_on[0];
  assign macro_we[0] = commit_on[0] || pend_grant[0] || pend_grant[3];

  always_comb begin
    if (commit_on[0]) begin
      macro_addr[0] = {commit_write_slot, commit_row};
      macro_wdata[0] = commit_frame_word;
    end else if (pend_grant[0]) begin
      macro_addr[0] = {pend_slot_q[0], 1'b0};
      macro_wdata[0] = 64'(pend_word_q[0]);
    end else if (pend_grant[3]) begin
      macro_addr[0] = {pend_slot_q[3], 1'b1};
      macro_wdata[0] = 64'(pend_word_q[3]);
    end else begin
      macro_addr[0] = {issue_slot, issue_row};
      macro_wdata[0] = 64'(pend_word_q[3]);
    end
  end

  // Drive macros 1 and 2
  for (genvar m = 1; m < 3; m++) begin : g_drive
    assign macro_ce[m] = commit_on[m] || pend_grant[m] || issue_on[m] || unpark_any;
    assign macro_we[m] = commit_on[m] || pend_grant[m];

    always_comb begin
      if (commit_on[m]) begin
        macro_addr[m] = {commit_write_slot, commit_row};
      end else if (pend_grant[m]) begin
        macro_addr[m] = {pend_slot_q[m], 1'b0};
      end else if (issue_on[m]) begin
        macro_addr[m] = {issue_slot, 1'b0};
      end else begin
        macro_addr[m] = {unpark_granted_slot, 1'b1};
      end
    end
  end

  always_comb begin
    if (commit_on[1] && commit_write_park) begin
      macro_wdata[1] = commit_park_entry;
    end else if (commit_on[1]) begin
      macro_wdata[1] = commit_frame_word;
    end else begin
      macro_wdata[1] = 64'(pend_word_q[1]);
    end
  end

  always_comb begin
    if (commit_on[2] && commit_write_park) begin
      macro_wdata[2] = commit_park_info;
    end else if (commit_on[2]) begin
      macro_wdata[2] = commit_frame_word;
    end else begin
      macro_wdata[2] = 64'(pend_word_q[2]);
    end
  end

  // Instantiate the three macros
  for (genvar i = 0; i < 3; i++) begin : g_sram
    ptw_sram_128x64 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(macro_ce[i]),
      .we(macro_we[i]),
      .addr(macro_addr[i]),
      .wdata(macro_wdata[i]),
      .rdata(macro_rdata[i]),
      .bist_select(bist_select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[i])
    );
  end

  // Route read data a cycle later
  always_ff @(posedge clk) begin
    if (issue_grant) begin
      issue_macro_q <= issue_macro;
    end
  end

  assign issue_word = macro_rdata[issue_macro_q];
  assign unpark_entry = macro_rdata[1];
  assign unpark_info = macro_rdata[2];

  // Hold resolve words until their macro is free
  // A new resolve replaces an unwritten word of the same kind. The old walk
  // then lacks that held bit and restarts higher, which is safe.
  for (genvar k = 0; k < 4; k++) begin : g_pending
    logic                 word_clk;
    logic [SLOT_BITS-1:0] slot_q;
    logic [WORD_BITS-1:0] word_q;

    assign pend_load[k] = resolve.valid && resolve.hit[k] && !resolve_drop;
    assign pend_drop[k] = pend_grant[k]
                          || pend_poisoned[k]
                          || (alloc_valid && alloc_slot == pend_slot_q[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        pend_valid_q[k] <= 1'b0;
      end else if (pend_load[k]) begin
        pend_valid_q[k] <= 1'b1;
      end else if (pend_drop[k]) begin
        pend_valid_q[k] <= 1'b0;
      end
    end

    ptw_clock_gate u_word_gate (
      .clk(clk),
      .enable(pend_load[k]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      slot_q <= resolve.slot;
      word_q <= {resolve.perm[k], resolve.frame[k]};
    end

    assign pend_slot_q[k] = slot_q;
    assign pend_word_q[k] = word_q;

    assign held_set_valid[k] = pend_grant[k] && !pend_poisoned[k];
    assign held_set_slot[k] = pend_slot_q[k];
    assign pending_slot[k] = pend_slot_q[k];
  end

  assign pending_valid = pend_valid_q;
  assign pending_empty = pend_valid_q == '0;

`ifndef SYNTHESIS
  // Check only after the first core reset, since the state is undefined before it
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check one access per macro and cycle
  a_macro0_once: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0({commit_on[0], pend_grant[0], pend_grant[3], issue_on[0]}));
  a_macro1_once: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0({commit_on[1], pend_grant[1], issue_on[1], unpark_any}));
  a_macro2_once: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0({commit_on[2], pend_grant[2], issue_on[2], unpark_any}));

  // Check request encodings
  a_commit_level: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    commit_write_valid && !commit_write_park |-> commit_write_level inside {[3'd1:3'd4]});
  a_issue_level: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    issue_request |-> issue_level inside {[3'd1:3'd4]});
  a_unpark_onehot: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0(unpark_grant));

  // Check that BIST finds the macros idle
  a_idle_in_bist: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    bist_select |-> macro_ce == '0);
`endif

endmodule
