// Memory read port and line intake

module ptw_mem_port
  import ptw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 reset_start,

  output logic                                 mem_req_valid,
  input  logic                                 mem_req_ready,
  output logic [63:0]                          mem_req_addr,
  output logic [MEM_TAG_BITS-1:0]              mem_req_tag,
  input  logic                                 mem_rsp_valid,
  input  logic [MEM_TAG_BITS-1:0]              mem_rsp_tag,
  input  logic                                 mem_rsp_error,

  input  logic [FRAME_BITS-1:0]                root_base,
  input  logic [FRAME_BITS-1:0]                root_base_next,
  input  alloc_t                               alloc,
  input  resolve_t                             resolve,
  input  message_t                             message,

  input  logic [WALK_SLOTS-1:0]                slot_need_read,
  input  logic [WALK_SLOTS-1:0]                slot_read_inflight,
  input  logic [WALK_SLOTS-1:0]                slot_wait_restart,
  input  logic [WALK_SLOTS-1:0]                poison_now,
  input  logic [WALK_SLOTS-1:0][3:0]           slot_held,
  input  logic [WALK_SLOTS-1:0][2:0]           slot_level,
  input  logic [WALK_SLOTS-1:0][VPN_BITS-1:0]  slot_vpn,
  input  logic [WALK_SLOTS-1:0][CTX_BITS-1:0]  slot_ctx,

  output logic                                 issue_request,
  output logic [SLOT_BITS-1:0]                 issue_slot,
  output logic [2:0]                           issue_level,
  input  logic                                 issue_grant,
  input  logic [63:0]                          issue_word,
  input  logic [3:0]                           pending_valid,
  input  logic [3:0][SLOT_BITS-1:0]            pending_slot,
  output logic                                 resolve_drop,

  input  logic                                 commit_read_valid,
  input  logic                                 commit_kill,
  input  logic [SLOT_BITS-1:0]                 commit_read_slot,
  input  logic [41:0]                          commit_read_line,
  input  logic [2:0]                           commit_read_level,
  input  logic [2:0]                           commit_read_entry,

  output logic                                 line_write,
  output logic [SLOT_BITS-1:0]                 line_write_slot,
  output logic                                 arrival_valid,
  output logic [SLOT_BITS-1:0]                 arrival_slot,
  output logic                                 line_accept,
  output logic                                 line_use,
  output logic                                 line_stray,
  output logic                                 line_error,
  output logic                                 read_load,
  output logic [SLOT_BITS-1:0]                 read_load_slot,
  output logic [2:0]                           read_load_level,
  output logic [2:0]                           read_load_entry,
  output logic                                 issue_done,
  output logic [SLOT_BITS-1:0]                 issue_done_slot,
  output logic [2:0]                           issue_done_level,
  output logic [PERM_BITS-1:0]                 issue_done_perm
);

  localparam int INDEX_BITS = $clog2(WALK_SLOTS);
  localparam int LINE_ADDR_BITS = FRAME_BITS + 6;

  // Pick the line with bits 8 to 3 of the table index of a level
  function automatic logic [5:0] line_index(input logic [VPN_BITS-1:0] vpn, input logic [2:0] level);
    case (level)
      3'd1: return vpn[8:3];
      3'd2: return vpn[17:12];
      3'd3: return vpn[26:21];
      3'd4: return vpn[35:30];
      default: return vpn[44:39];
    endcase
  endfunction

  // Pick the entry in its line with bits 2 to 0 of the table index
  function automatic logic [2:0] line_entry(input logic [VPN_BITS-1:0] vpn, input logic [2:0] level);
    case (level)
      3'd1: return vpn[2:0];
      3'd2: return vpn[11:9];
      3'd3: return vpn[20:18];
      3'd4: return vpn[29:27];
      default: return vpn[38:36];
    endcase
  endfunction

  // Copy requests for the resolve read
  logic                       delay_valid_q [3];
  logic [SLOT_BITS-1:0]       delay_slot_q [3];
  logic [VPN_BITS-1:0]        delay_vpn_q [3];
  logic [CTX_BITS-1:0]        delay_ctx_q [3];
  logic [FRAME_BITS-1:0]      root_frame_q;

  // Follow each request from its alloc to its resolve
  // The lookup resolves exactly three cycles after the alloc, so this copy
  // gives the page number and context without a 64:1 read of the slots.
  for (genvar d = 0; d < 3; d++) begin : g_delay
    logic                  stage_clk;
    logic                  load;
    logic [SLOT_BITS-1:0]  slot_q;
    logic [VPN_BITS-1:0]   vpn_q;
    logic [CTX_BITS-1:0]   ctx_q;
    logic                  valid_q;

    if (d == 0) begin : g_first
      assign load = alloc.valid;
    end else begin : g_next
      assign load = delay_valid_q[d-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= load;
      end
    end

    ptw_clock_gate u_stage_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    if (d == 0) begin : g_first_data
      always_ff @(posedge stage_clk) begin
        slot_q <= alloc.slot;
        vpn_q <= alloc.vpn;
        ctx_q <= alloc.ctx;
      end
    end else begin : g_next_data
      always_ff @(posedge stage_clk) begin
        slot_q <= delay_slot_q[d-1];
        vpn_q <= delay_vpn_q[d-1];
        ctx_q <= delay_ctx_q[d-1];
      end
    end

    // Take the root as it will stand at the resolve, a ROOT_BASE write included
    if (d == 2) begin : g_root
      always_ff @(posedge stage_clk) begin
        root_frame_q <= root_base_next + FRAME_BITS'(delay_ctx_q[1]);
      end
    end

    assign delay_valid_q[d] = valid_q;
    assign delay_slot_q[d] = slot_q;
    assign delay_vpn_q[d] = vpn_q;
    assign delay_ctx_q[d] = ctx_q;
  end

  // Resolve read

  logic                       resolve_wait;
  logic                       resolve_match;
  logic [2:0]                 resolve_level;
  logic [FRAME_BITS-1:0]      resolve_frame;
  logic [LINE_ADDR_BITS-1:0]  resolve_line;

  assign resolve_wait = slot_wait_restart[resolve.slot[INDEX_BITS-1:0]];
  assign resolve_match = walk_matches(message, delay_vpn_q[2], delay_ctx_q[2], 3'd2);

  // Read below the deepest hit, or the root after a poisoned lookup
  always_comb begin
    resolve_level = 3'd5;
    resolve_frame = root_frame_q;
    if (!resolve_wait) begin
      for (int k = BANKS - 1; k >= 0; k--) begin
        if (resolve.hit[k]) begin
          resolve_level = 3'(k + 1);
          resolve_frame = resolve.frame[k];
        end
      end
    end
  end

  assign resolve_line = {resolve_frame, line_index(delay_vpn_q[2], resolve_level)};
  assign resolve_drop = resolve_match || resolve_wait;

  // Pick a slot that needs a slow-path read, round-robin
  // The pick is the first need_read slot above the slot picked last,
  // wrapping to the lowest, so a slot waits at most WALK_SLOTS - 1 picks.

  logic                       stage_valid_q;
  logic                       stage_poison_q;
  logic                       stage_live;
  logic                       hold_valid_q;
  logic [WALK_SLOTS-1:0]      pick_onehot;
  logic                       pick_any;
  logic [SLOT_BITS-1:0]       pick_slot;
  logic [2:0]                 pick_level;
  logic [3:0]                 pick_held;
  logic [VPN_BITS-1:0]        pick_vpn;
  logic [CTX_BITS-1:0]        pick_ctx;
  logic                       pick_poison;
  logic                       pick_held_here;
  logic                       pick_pending_here;
  logic                       pick_root;
  logic                       pick_go;
  logic [WALK_SLOTS-1:0]      pick_mask_q;

  assign pick_onehot = next_slot(slot_need_read, pick_mask_q);
  assign pick_any = slot_need_read != '0 && !stage_live && !hold_valid_q;
  assign pick_slot = encode_slot(pick_onehot);

  // Read the picked slot through its one-hot select
  always_comb begin
    pick_level = '0;
    pick_held = '0;
    pick_vpn = '0;
    pick_ctx = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      pick_level = pick_level | ({3{pick_onehot[s]}} & slot_level[s]);
      pick_held = pick_held | ({4{pick_onehot[s]}} & slot_held[s]);
      pick_vpn = pick_vpn | ({VPN_BITS{pick_onehot[s]}} & slot_vpn[s]);
      pick_ctx = pick_ctx | ({CTX_BITS{pick_onehot[s]}} & slot_ctx[s]);
    end
  end

  assign pick_poison = (pick_onehot & poison_now) != '0;

  // Read the frame word if held, wait for a resolve word still pending,
  // else fall back to the root
  always_comb begin
    pick_held_here = 1'b0;
    pick_pending_here = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (pick_level == 3'(k + 1)) begin
        pick_held_here = pick_held[k];
        pick_pending_here = pending_valid[k] && pending_slot[k] == pick_slot;
      end
    end
  end

  assign pick_root = !pick_held_here && !pick_pending_here;

  assign issue_request = pick_any && pick_held_here;
  assign issue_slot = pick_slot;
  assign issue_level = pick_level;

  assign pick_go = pick_any && (pick_root || issue_grant);

  // Move the round-robin mask above each pick that goes ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_mask_q <= '0;
    end else if (pick_go) begin
      pick_mask_q <= slots_above(pick_onehot);
    end
  end

  // Form the slow-path address a cycle later

  logic [SLOT_BITS-1:0]       stage_slot_q;
  logic [2:0]                 stage_level_q;
  logic                       stage_root_q;
  logic [VPN_BITS-1:0]        stage_vpn_q;
  logic [CTX_BITS-1:0]        stage_ctx_q;
  logic                       stage_clk;
  logic                       stage_match;
  logic                       stage_ok;
  logic [2:0]                 stage_read_level;
  logic [FRAME_BITS-1:0]      stage_frame;
  logic [LINE_ADDR_BITS-1:0]  stage_line;

  // Stage a poisoned pick as well, and cancel it from a flag a cycle later
  // This keeps the compare off the stage enable and its clock gate. The
  // poisoned slot keeps need_read, so it is picked again at its new level.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      stage_poison_q <= 1'b0;
    end else begin
      stage_valid_q <= pick_go;
      stage_poison_q <= pick_poison;
    end
  end

  assign stage_live = stage_valid_q && !stage_poison_q;

  // Open the stage gate at every pick attempt, while the stage is free
  ptw_clock_gate u_stage_gate (
    .clk(clk),
    .enable(pick_any),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot_q <= pick_slot;
    stage_level_q <= pick_level;
    stage_root_q <= pick_root;
    stage_vpn_q <= pick_vpn;
    stage_ctx_q <= pick_ctx;
  end

  // Compare at the level the slot holds, before the root fallback moves it
  assign stage_match = walk_matches(message, stage_vpn_q, stage_ctx_q, stage_level_q);
  assign stage_ok = stage_live && !stage_match;

  assign stage_read_level = stage_root_q ? 3'd5 : stage_level_q;
  assign stage_frame = stage_root_q ? root_base + FRAME_BITS'(stage_ctx_q) : issue_word[FRAME_BITS-1:0];
  assign stage_line = {stage_frame, line_index(stage_vpn_q, stage_read_level)};

  assign issue_done = stage_ok;
  assign issue_done_slot = stage_slot_q;
  assign issue_done_level = stage_read_level;
  assign issue_done_perm = stage_root_q ? '1 : issue_word[FRAME_BITS +: PERM_BITS];

  // Hold a slow-path read until the request register takes it

  logic [SLOT_BITS-1:0]       hold_slot_q;
  logic [2:0]                 hold_level_q;
  logic [VPN_BITS-1:0]        hold_vpn_q;
  logic [CTX_BITS-1:0]        hold_ctx_q;
  logic [LINE_ADDR_BITS-1:0]  hold_line_q;
  logic                       hold_clk;
  logic                       hold_load;
  logic                       hold_match;
  logic                       hold_ok;

  assign hold_match = walk_matches(message, hold_vpn_q, hold_ctx_q, hold_level_q);
  assign hold_ok = hold_valid_q && !hold_match;

  // Memory request register

  logic                       req_valid_q;
  logic [SLOT_BITS-1:0]       req_slot_q;
  logic [LINE_ADDR_BITS-1:0]  req_line_q;
  logic                       req_clk;
  logic                       loadable;
  logic                       sel_commit;
  logic                       sel_resolve;
  logic                       sel_hold;
  logic                       sel_stage;
  logic                       sel_kill;
  logic                       req_load;
  logic                       take_hold;
  logic                       take_stage;
  logic [SLOT_BITS-1:0]       load_slot;
  logic [LINE_ADDR_BITS-1:0]  load_line;
  logic [2:0]                 load_level;
  logic [2:0]                 load_entry;
  logic                       epoch_q;

  // Choose a parked slow-path read first, then the commit read, then the
  // resolve read, then the slow-path stage
  // A slow-path read that lost its first chance waits in the holding
  // register and goes first at the next, so it waits at most one load. A
  // bypass that cannot load sets need_read. The choice ignores the
  // invalidation compare, which only blocks the load. A chosen read whose
  // walk is poisoned now loads nothing, and its slot restarts. This keeps
  // the compare off the slot state and the choice.
  // Issue rule: the register never loads in the cycle after a load, so
  // reads issue at most one in two cycles. With a fixed round trip and
  // mem_req_ready high no two lines then arrive back to back, and each is
  // read in the next cycle.
  logic                       last_load_q;

  // No read loads in the first RETURN_BOUND cycles after a core reset, so
  // every line of a read from before the reset has returned by the first
  // read after it, and no walk takes such a line.
  logic [$clog2(RETURN_BOUND)-1:0] quiet_count_q;
  logic                       reads_open_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count_q <= '0;
      reads_open_q <= 1'b0;
    end else if (!reads_open_q) begin
      quiet_count_q <= quiet_count_q + 1'b1;
      reads_open_q <= &quiet_count_q;
    end
  end

  assign loadable = (!req_valid_q || mem_req_ready) && !last_load_q && reads_open_q;
  assign sel_hold = hold_valid_q;
  assign sel_commit = !hold_valid_q && commit_read_valid;
  assign sel_resolve = !hold_valid_q && !commit_read_valid && resolve.valid;
  assign sel_stage = !hold_valid_q && !commit_read_valid && !resolve.valid && stage_live;

  always_comb begin
    if (sel_hold) begin
      sel_kill = hold_match;
    end else if (sel_commit) begin
      sel_kill = commit_kill;
    end else if (sel_resolve) begin
      sel_kill = resolve_match;
    end else begin
      sel_kill = stage_match;
    end
  end

  assign read_load = loadable && (sel_commit || sel_resolve || sel_hold || sel_stage);
  assign req_load = read_load && !sel_kill;
  assign take_hold = req_load && sel_hold;
  assign take_stage = req_load && sel_stage;

  always_comb begin
    if (sel_hold) begin
      load_slot = hold_slot_q;
      load_line = hold_line_q;
      load_level = hold_level_q;
      load_entry = line_entry(hold_vpn_q, hold_level_q);
    end else if (sel_commit) begin
      load_slot = commit_read_slot;
      load_line = commit_read_line;
      load_level = commit_read_level;
      load_entry = commit_read_entry;
    end else if (sel_resolve) begin
      load_slot = resolve.slot;
      load_line = resolve_line;
      load_level = resolve_level;
      load_entry = line_entry(delay_vpn_q[2], resolve_level);
    end else begin
      load_slot = stage_slot_q;
      load_line = stage_line;
      load_level = stage_read_level;
      load_entry = line_entry(stage_vpn_q, stage_read_level);
    end
  end

  assign read_load_slot = load_slot;
  assign read_load_level = load_level;
  assign read_load_entry = load_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else if (req_load) begin
      req_valid_q <= 1'b1;
    end else if (mem_req_ready) begin
      req_valid_q <= 1'b0;
    end
  end

  ptw_clock_gate u_req_gate (
    .clk(clk),
    .enable(req_load),
    .test_enable(scan_en),
    .gated_clk(req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_slot_q <= load_slot;
    req_line_q <= load_line;
  end

  // Park a slow-path read that the request register cannot take now
  assign hold_load = stage_ok && !take_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
    end else if (hold_match || take_hold) begin
      hold_valid_q <= 1'b0;
    end
  end

  // Copy every live stage, because the holding register is empty then
  ptw_clock_gate u_hold_gate (
    .clk(clk),
    .enable(stage_live),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_slot_q <= stage_slot_q;
    hold_level_q <= stage_read_level;
    hold_vpn_q <= stage_vpn_q;
    hold_ctx_q <= stage_ctx_q;
    hold_line_q <= stage_line;
  end

  // Toggle the epoch at each core reset
  // The epoch is not reset. A line whose tag carries the other epoch is not
  // written.
  always_ff @(posedge clk) begin
    if (reset_start) begin
      epoch_q <= !epoch_q;
    end
  end

  assign mem_req_valid = req_valid_q && !rst;
  assign mem_req_addr = {16'b0, req_line_q, 6'b0};
  assign mem_req_tag = {epoch_q, req_slot_q};

  // Line intake
  // Every line of the current epoch is written from the pins straight into
  // both line buffer macros at its slot's row, in its arrival cycle. Only the
  // write enable and the row leave here for the macros: the epoch compare
  // and the valid gate. The data pins go to the line buffer directly.
  assign line_write = mem_rsp_valid && (mem_rsp_tag[SLOT_BITS] == epoch_q);
  assign line_write_slot = mem_rsp_tag[SLOT_BITS-1:0];

  // Register the write enable, the slot and the error bit
  logic                       arr_valid_q;
  logic [SLOT_BITS-1:0]       arr_slot_q;
  logic                       arr_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      arr_valid_q <= 1'b0;
    end else begin
      arr_valid_q <= line_write;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rsp_valid) begin
      arr_slot_q <= mem_rsp_tag[SLOT_BITS-1:0];
      arr_error_q <= mem_rsp_error;
    end
  end

  // Remember the read loaded in the last cycle
  // A line that was at the pins in that cycle cannot answer it, because the
  // read reaches the pins only now. Such a line is not the slot's line.
  logic [SLOT_BITS-1:0]       last_load_slot_q;
  logic                       arr_too_early;
  logic                       arr_in_range;
  logic                       arr_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_load_q <= 1'b0;
    end else begin
      last_load_q <= req_load;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      last_load_slot_q <= load_slot;
    end
  end

  // Check the registered arrival against its slot
  // A line for a slot with a read in flight is accepted, and discarded by
  // the slots when the walk waits to restart. A line for any other slot is
  // stray: it has overwritten that slot's row, so the slots drop a line that
  // waits there.
  assign arr_too_early = last_load_q && last_load_slot_q == arr_slot_q;
  assign arr_in_range = int'(arr_slot_q) < WALK_SLOTS;
  assign arr_waiting = slot_read_inflight[arr_slot_q[INDEX_BITS-1:0]] && !arr_too_early;

  assign arrival_valid = arr_valid_q;
  assign arrival_slot = arr_slot_q;
  assign line_accept = arr_valid_q && arr_in_range && arr_waiting;
  assign line_use = line_accept && !slot_wait_restart[arr_slot_q[INDEX_BITS-1:0]];
  assign line_stray = arr_valid_q && arr_in_range && !arr_waiting;
  assign line_error = arr_error_q;

`ifndef SYNTHESIS
  // Check only after the first core reset, since the state is undefined before it
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the request copy tracks the lookup
  a_resolve_tracks_alloc: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    resolve.valid |-> delay_valid_q[2] && delay_slot_q[2] == resolve.slot);

  // Check that a resolve reads the root in effect in its own cycle
  a_resolve_root: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    delay_valid_q[2] |-> root_frame_q == root_base + FRAME_BITS'(delay_ctx_q[2]));

  // Check the slow path state
  a_pick_level: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    pick_any |-> pick_level inside {[3'd1:3'd5]});
  a_stage_hold_exclusive: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(stage_live && hold_valid_q));

  // Check that a cancelled stage leaves its slot to be picked again
  a_cancelled_stage_reads_again: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    stage_valid_q && stage_poison_q |-> slot_need_read[stage_slot_q[INDEX_BITS-1:0]]);

  // Check that a loaded read belongs to a walk that is not poisoned now
  a_load_not_poisoned: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    req_load |-> !poison_now[load_slot[INDEX_BITS-1:0]]);
  a_kill_is_poison: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    read_load && sel_kill |-> poison_now[load_slot[INDEX_BITS-1:0]]);

  // Check the issue rule and the round-robin pick
  a_no_load_after_load: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    req_load |=> !req_load);
  a_pick_onehot: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    slot_need_read != '0 |-> $onehot(pick_onehot) && (pick_onehot & slot_need_read) != '0);

  // Check that a line is either the slot's line or stray
  a_accept_or_stray: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(line_accept && line_stray));
`endif

endmodule
