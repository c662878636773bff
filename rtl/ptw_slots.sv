// Walk slots

module ptw_slots
  import ptw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  alloc_t                               alloc,
  input  message_t                             message,
  input  message_t                             message_next,
  input  logic                                 message_load,
  input  resolve_t                             resolve,

  input  logic                                 line_accept,
  input  logic                                 line_stray,
  input  logic [SLOT_BITS-1:0]                 line_slot,
  input  logic                                 line_error,
  input  logic                                 read_load,
  input  logic [SLOT_BITS-1:0]                 read_load_slot,
  input  logic                                 issue_done,
  input  logic [SLOT_BITS-1:0]                 issue_done_slot,
  input  logic [2:0]                           issue_done_level,
  input  logic [PERM_BITS-1:0]                 issue_done_perm,

  input  logic                                 take_valid,
  input  logic [SLOT_BITS-1:0]                 take_slot,
  input  logic                                 commit_valid,
  input  logic [SLOT_BITS-1:0]                 commit_slot,
  input  logic                                 commit_next,
  input  logic [2:0]                           commit_level,
  input  logic [PERM_BITS-1:0]                 commit_perm,
  input  logic                                 commit_park,

  input  logic [3:0]                           held_set_valid,
  input  logic [3:0][SLOT_BITS-1:0]            held_set_slot,
  input  logic                                 unpark_valid,
  input  logic [SLOT_BITS-1:0]                 unpark_slot,
  input  logic                                 pending_empty,

  input  logic [PORTS-1:0]                     at_port_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]      at_port_slot,
  input  logic [PORTS-1:0]                     walk_done,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]      walk_done_slot,

  output logic [SLOT_BITS-1:0]                 next_free_slot,
  output logic [6:0]                           free_slots,
  output logic [7:0]                           slots_in_use,
  output logic                                 core_idle,
  output logic                                 poison_any,
  output logic [WALK_SLOTS-1:0]                poison_now,
  output logic [WALK_SLOTS-1:0]                done_match,

  output logic [WALK_SLOTS-1:0]                slot_valid,
  output logic [WALK_SLOTS-1:0]                slot_need_read,
  output logic [WALK_SLOTS-1:0]                slot_read_inflight,
  output logic [WALK_SLOTS-1:0]                slot_wait_restart,
  output logic [WALK_SLOTS-1:0]                slot_line_ready,
  output logic [WALK_SLOTS-1:0]                slot_line_error,
  output logic [WALK_SLOTS-1:0]                slot_line_gen,
  output logic [WALK_SLOTS-1:0]                slot_parked,
  output logic [WALK_SLOTS-1:0]                slot_done,
  output logic [WALK_SLOTS-1:0][3:0]           slot_held,
  output logic [WALK_SLOTS-1:0][2:0]           slot_level,
  output logic [WALK_SLOTS-1:0][PERM_BITS-1:0] slot_perm,
  output logic [WALK_SLOTS-1:0][TAG_BITS-1:0]  slot_tag,
  output logic [WALK_SLOTS-1:0][1:0]           slot_port
);

  typedef enum logic [1:0] {
    PHASE_LOOKUP = 2'd0,
    PHASE_WALK   = 2'd1,
    PHASE_DONE   = 2'd2
  } phase_e;

  function automatic logic [WALK_SLOTS-1:0] decode_slot(input logic valid, input logic [SLOT_BITS-1:0] slot);
    logic [WALK_SLOTS-1:0] hit;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      hit[s] = valid && slot == SLOT_BITS'(s);
    end
    return hit;
  endfunction

  // Decode the events of this cycle
  logic [WALK_SLOTS-1:0]      alloc_here;
  logic [WALK_SLOTS-1:0]      resolve_here;
  logic [WALK_SLOTS-1:0]      line_here;
  logic [WALK_SLOTS-1:0]      stray_here;
  logic [WALK_SLOTS-1:0]      take_here;
  logic [WALK_SLOTS-1:0]      commit_here;
  logic [WALK_SLOTS-1:0]      issue_here;
  logic [WALK_SLOTS-1:0]      load_read_here;
  logic [WALK_SLOTS-1:0]      unpark_here;
  logic [WALK_SLOTS-1:0]      at_port;
  logic [WALK_SLOTS-1:0]      free_here;
  logic [WALK_SLOTS-1:0][3:0] held_here;

  assign alloc_here = decode_slot(alloc.valid, alloc.slot);
  assign resolve_here = decode_slot(resolve.valid, resolve.slot);
  assign line_here = decode_slot(line_accept, line_slot);
  assign stray_here = decode_slot(line_stray, line_slot);
  assign take_here = decode_slot(take_valid, take_slot);
  assign commit_here = decode_slot(commit_valid, commit_slot);
  assign issue_here = decode_slot(issue_done, issue_done_slot);
  assign load_read_here = decode_slot(read_load, read_load_slot);
  assign unpark_here = decode_slot(unpark_valid, unpark_slot);

  // Exclude walks whose response is valid at a port
  // This comes from the output registers of the ports, so the poison of a
  // queued response never loops back into the compare.
  always_comb begin
    at_port = '0;
    free_here = '0;
    for (int p = 0; p < PORTS; p++) begin
      at_port = at_port | decode_slot(at_port_valid[p], at_port_slot[p]);
      free_here = free_here | decode_slot(walk_done[p], walk_done_slot[p]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [WALK_SLOTS-1:0] landed;
      landed = decode_slot(held_set_valid[k], held_set_slot[k]);
      for (int s = 0; s < WALK_SLOTS; s++) begin
        held_here[s][k] = landed[s];
      end
    end
  end

  // Resolve the deepest hit for the slot fields
  logic [2:0]            resolve_level;
  logic [PERM_BITS-1:0]  resolve_perm;

  always_comb begin
    resolve_level = 3'd5;
    resolve_perm = '1;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (resolve.hit[k]) begin
        resolve_level = 3'(k + 1);
        resolve_perm = resolve.perm[k];
      end
    end
  end

  // Keep copies of the message register, one for each group of slots
  // Each copy loads with the register in the invalidation unit, so the
  // compare of every slot reads flops beside it and only poison_now leaves
  // the slot table.
  localparam int COPIES = 4;
  localparam int GROUP = (WALK_SLOTS + COPIES - 1) / COPIES;

  message_t message_copy [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_message
    logic                  valid_q;
    logic                  copy_clk;
    logic                  all_ctx_q;
    logic [CTX_BITS-1:0]   ctx_q;
    logic [VPN_BITS-1:0]   base_q;
    logic [VPN_BITS-1:0]   compare_mask_q;
    logic [2:0]            level_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= message_next.valid;
      end
    end

    ptw_clock_gate u_copy_gate (
      .clk(clk),
      .enable(message_load),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      all_ctx_q <= message_next.all_ctx;
      ctx_q <= message_next.ctx;
      base_q <= message_next.base;
      compare_mask_q <= message_next.compare_mask;
      level_q <= message_next.level;
    end

    assign message_copy[c] = '{
      valid: valid_q,
      all_ctx: all_ctx_q,
      ctx: ctx_q,
      base: base_q,
      compare_mask: compare_mask_q,
      level: level_q,
      sweep: 1'b0
    };
  end

  // Compare the request being written into its slot
  logic alloc_match;

  assign alloc_match = walk_matches(message_copy[0], alloc.vpn, alloc.ctx, 3'd2);

  // Keep the state of each slot
  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot
    logic                  request_clk;
    logic [VPN_BITS-1:0]   vpn_q;
    logic [CTX_BITS-1:0]   ctx_q;
    logic [TAG_BITS-1:0]   tag_q;
    logic [1:0]            port_q;

    logic                  valid_q;
    phase_e                phase_q;
    logic [2:0]            level_q;
    logic [PERM_BITS-1:0]  perm_q;
    logic [3:0]            held_q;
    logic                  read_inflight_q;
    logic                  need_read_q;
    logic                  line_ready_q;
    logic                  line_error_q;
    logic                  line_gen_q;
    logic                  wait_restart_q;
    logic [2:0]            restart_level_q;
    logic                  parked_q;

    logic                  valid_d;
    phase_e                phase_d;
    logic [2:0]            level_d;
    logic [PERM_BITS-1:0]  perm_d;
    logic [3:0]            held_d;
    logic                  read_inflight_d;
    logic                  need_read_d;
    logic                  line_ready_d;
    logic                  line_error_d;
    logic                  wait_restart_d;
    logic [2:0]            restart_level_d;
    logic                  parked_d;

    logic [2:0]            compare_level;
    logic                  poison;
    logic [3:0]            held_now;
    logic [2:0]            restart_first;
    logic [3:0]            held_kept;
    logic [2:0]            restart_level;
    logic                  read_pending;
    logic                  line_drop;
    message_t              local_message;

    assign local_message = message_copy[s / GROUP];

    // Write the request fields at alloc only
    ptw_clock_gate u_request_gate (
      .clk(clk),
      .enable(alloc_here[s]),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      vpn_q <= alloc.vpn;
      ctx_q <= alloc.ctx;
      tag_q <= alloc.tag;
      port_q <= alloc.port;
    end

    // Compare the message with this walk
    // A walk in its lookup counts as reading level 2, and a walk whose
    // response is built counts as having used every level.
    always_comb begin
      case (phase_q)
        PHASE_LOOKUP: compare_level = 3'd2;
        PHASE_DONE: compare_level = 3'd0;
        default: compare_level = level_q;
      endcase
    end

    assign poison = (valid_q && !at_port[s] && walk_matches(local_message, vpn_q, ctx_q, compare_level))
                    || (alloc_here[s] && alloc_match);

    // Match the walk as a finished one, for the response ports
    // Every slot that a port holds is in DONE and not at its port, so this
    // equals the poison there without the level, state and alloc terms.
    assign done_match[s] = walk_matches(local_message, vpn_q, ctx_q, 3'd0);

    // Work out the restart level
    // The level of an unserved earlier message is kept when it is higher,
    // and a level whose table frame is not held restarts at the root.
    assign held_now = held_q | held_here[s];

    always_comb begin
      restart_first = local_message.level;
      if (wait_restart_q && restart_level_q > local_message.level) begin
        restart_first = restart_level_q;
      end
      if (phase_q == PHASE_LOOKUP) begin
        restart_first = 3'd5;
      end
      for (int k = 0; k < 4; k++) begin
        held_kept[k] = held_now[k] && 3'(k + 1) >= restart_first;
      end
      restart_level = restart_first;
      for (int k = 0; k < 4; k++) begin
        if (restart_first == 3'(k + 1) && !held_kept[k]) begin
          restart_level = 3'd5;
        end
      end
    end

    assign read_pending = read_inflight_q && !line_here[s];

    // Drop a waiting line whose row a stray line has overwritten
    // A line already read is safe, since its data was registered before the
    // write, and one read in this cycle is squashed by the generation.
    assign line_drop = stray_here[s] && line_ready_q;

    // Merge every event of this cycle
    always_comb begin
      valid_d = valid_q;
      phase_d = phase_q;
      level_d = level_q;
      perm_d = perm_q;
      held_d = held_now;
      read_inflight_d = read_inflight_q;
      need_read_d = need_read_q;
      line_ready_d = line_ready_q;
      line_error_d = line_error_q;
      wait_restart_d = wait_restart_q;
      restart_level_d = restart_level_q;
      parked_d = parked_q;

      if (alloc_here[s]) begin
        // Start a walk, poisoned if the message matches its request
        valid_d = 1'b1;
        phase_d = PHASE_LOOKUP;
        level_d = 3'd5;
        perm_d = '1;
        held_d = '0;
        read_inflight_d = 1'b0;
        need_read_d = 1'b0;
        line_ready_d = 1'b0;
        line_error_d = 1'b0;
        wait_restart_d = alloc_match;
        restart_level_d = 3'd5;
        parked_d = 1'b0;
      end else if (poison) begin
        held_d = held_kept;
        if (phase_q == PHASE_LOOKUP && !resolve_here[s]) begin
          // Ignore the lookup result when it resolves
          wait_restart_d = 1'b1;
          restart_level_d = 3'd5;
        end else if (read_pending) begin
          // Wait for the line in flight and discard it
          wait_restart_d = 1'b1;
          restart_level_d = restart_level;
        end else begin
          // Drop any line or response and read the restart level
          phase_d = PHASE_WALK;
          level_d = restart_level;
          read_inflight_d = 1'b0;
          need_read_d = 1'b1;
          line_ready_d = 1'b0;
          wait_restart_d = 1'b0;
          parked_d = 1'b0;
        end
      end else begin
        // Leave the lookup below the deepest hit, or at the root
        if (resolve_here[s]) begin
          phase_d = PHASE_WALK;
          read_inflight_d = load_read_here[s];
          need_read_d = !load_read_here[s];
          if (wait_restart_q) begin
            level_d = 3'd5;
            perm_d = '1;
            held_d = '0;
            wait_restart_d = 1'b0;
          end else begin
            level_d = resolve_level;
            perm_d = resolve_perm;
          end
        end

        // The line read from the buffer in the last cycle is taken now
        if (take_here[s]) begin
          line_ready_d = 1'b0;
        end

        // Accept a returning line, or restart on it after a poison
        // The line is already in the buffer. Its error bit stays with the
        // slot until the line commits.
        if (line_here[s]) begin
          read_inflight_d = 1'b0;
          if (wait_restart_q) begin
            level_d = restart_level_q;
            need_read_d = 1'b1;
            wait_restart_d = 1'b0;
          end else begin
            line_ready_d = 1'b1;
            line_error_d = line_error;
          end
        end

        // Read the same level again after a stray line overwrote the row
        if (line_drop) begin
          line_ready_d = 1'b0;
          need_read_d = 1'b1;
        end

        // Step down a level or build the response
        if (commit_here[s]) begin
          if (commit_next) begin
            level_d = commit_level - 3'd1;
            perm_d = commit_perm;
            held_d[2'(commit_level - 3'd2)] = 1'b1;
            read_inflight_d = load_read_here[s];
            need_read_d = !load_read_here[s];
          end else begin
            phase_d = PHASE_DONE;
            level_d = 3'd0;
            parked_d = commit_park;
          end
        end

        // Take the permissions kept with the restart frame
        if (issue_here[s]) begin
          need_read_d = 1'b0;
          level_d = issue_done_level;
          perm_d = issue_done_perm;
        end

        if (load_read_here[s]) begin
          read_inflight_d = 1'b1;
        end

        if (unpark_here[s]) begin
          parked_d = 1'b0;
        end

        if (free_here[s]) begin
          valid_d = 1'b0;
        end
      end
    end

    // Advance the line generation at each poison and each dropped line
    // The buffer read registers it, and the take compares, so a line read
    // in the cycle of a poison or a drop is never committed.
    always_ff @(posedge clk) begin
      if (rst) begin
        line_gen_q <= 1'b0;
      end else if (poison || line_drop) begin
        line_gen_q <= !line_gen_q;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        read_inflight_q <= 1'b0;
        need_read_q <= 1'b0;
        line_ready_q <= 1'b0;
        wait_restart_q <= 1'b0;
        parked_q <= 1'b0;
        held_q <= '0;
        phase_q <= PHASE_LOOKUP;
      end else begin
        valid_q <= valid_d;
        read_inflight_q <= read_inflight_d;
        need_read_q <= need_read_d;
        line_ready_q <= line_ready_d;
        wait_restart_q <= wait_restart_d;
        parked_q <= parked_d;
        held_q <= held_d;
        phase_q <= phase_d;
      end
    end

    always_ff @(posedge clk) begin
      level_q <= level_d;
      perm_q <= perm_d;
      line_error_q <= line_error_d;
      restart_level_q <= restart_level_d;
    end

    assign poison_now[s] = poison;
    assign slot_valid[s] = valid_q;
    assign slot_need_read[s] = need_read_q;
    assign slot_read_inflight[s] = read_inflight_q;
    assign slot_wait_restart[s] = wait_restart_q;
    assign slot_line_ready[s] = line_ready_q;
    assign slot_line_error[s] = line_error_q;
    assign slot_line_gen[s] = line_gen_q;
    assign slot_parked[s] = parked_q;
    assign slot_done[s] = valid_q && phase_q == PHASE_DONE;
    assign slot_held[s] = held_q;
    assign slot_level[s] = level_q;
    assign slot_perm[s] = perm_q;
    assign slot_tag[s] = tag_q;
    assign slot_port[s] = port_q;
  end

  // Count free slots, with handshakes of this cycle
  logic [6:0] free_count_q;
  logic [2:0] frees_now;

  always_comb begin
    frees_now = '0;
    for (int p = 0; p < PORTS; p++) begin
      frees_now = frees_now + 3'(walk_done[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= 7'(WALK_SLOTS);
    end else begin
      free_count_q <= free_count_q + 7'(frees_now) - 7'(alloc.valid);
    end
  end

  assign free_slots = free_count_q + 7'(frees_now);
  assign slots_in_use = 8'(WALK_SLOTS) - 8'(free_count_q);
  assign next_free_slot = encode_slot(lowest_slot(~slot_valid));
  assign core_idle = free_count_q == 7'(WALK_SLOTS) && pending_empty;

  // Flag messages that poisoned a walk
  always_ff @(posedge clk) begin
    if (rst) begin
      poison_any <= 1'b0;
    end else begin
      poison_any <= poison_now != '0;
    end
  end

`ifndef SYNTHESIS
  // Check only after the first core reset, since the state is undefined before it
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that every copy of the message register follows the register
  for (genvar c = 0; c < COPIES; c++) begin : g_copy_check
    a_message_copy: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      message_copy[c].valid == message.valid
      && (!message.valid || (message_copy[c].all_ctx == message.all_ctx && message_copy[c].ctx == message.ctx && message_copy[c].base == message.base
                             && message_copy[c].compare_mask == message.compare_mask
                             && message_copy[c].level == message.level)));
  end

  // Check allocation, counts and event ordering
  a_alloc_free: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    alloc.valid |-> (alloc_here & slot_valid) == '0 && int'(alloc.slot) < WALK_SLOTS);
  a_free_count: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    int'(free_count_q) == WALK_SLOTS - $countones(slot_valid));
  a_at_port_is_done: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (at_port & ~slot_done) == '0);
  a_line_for_waiting_slot: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (line_here & ~slot_read_inflight) == '0);
  a_ready_not_inflight: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (slot_line_ready & slot_read_inflight) == '0);

  // Check that the finished-walk match is the poison of every finished walk
  a_done_match: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    ((done_match ^ poison_now) & slot_done & ~at_port) == '0);
`endif

endmodule
