// Walk engine

module ptw_walk
  import ptw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  message_t                             message,
  input  logic [WALK_SLOTS-1:0]                poison_now,
  input  logic [WALK_SLOTS-1:0]                slot_line_ready,
  input  logic [WALK_SLOTS-1:0]                slot_line_error,
  input  logic [WALK_SLOTS-1:0]                slot_line_gen,
  input  logic [WALK_SLOTS-1:0][PERM_BITS-1:0] slot_perm,
  input  logic [WALK_SLOTS-1:0][VPN_BITS-1:0]  slot_vpn,
  input  logic [WALK_SLOTS-1:0][CTX_BITS-1:0]  slot_ctx,
  input  logic [WALK_SLOTS-1:0][TAG_BITS-1:0]  slot_tag,
  input  logic [WALK_SLOTS-1:0][1:0]           slot_port,

  input  logic                                 read_load,
  input  logic [SLOT_BITS-1:0]                 read_load_slot,
  input  logic [2:0]                           read_load_level,
  input  logic [2:0]                           read_load_entry,

  input  logic                                 line_write,
  input  logic                                 arrival_valid,
  input  logic [SLOT_BITS-1:0]                 arrival_slot,
  input  logic                                 line_use,
  output logic [1:0]                           buffer_read,
  output logic [SLOT_BITS-1:0]                 buffer_read_slot,
  input  logic [LINE_BITS-1:0]                 buffer_line,
  output logic                                 take_valid,
  output logic [SLOT_BITS-1:0]                 take_slot,

  output logic                                 commit_valid,
  output logic [SLOT_BITS-1:0]                 commit_slot,
  output logic                                 commit_next,
  output logic [2:0]                           commit_level,
  output logic [PERM_BITS-1:0]                 commit_perm,
  output logic                                 commit_park,
  output logic                                 commit_kill,

  output logic                                 commit_read_valid,
  output logic [41:0]                          commit_read_line,
  output logic [2:0]                           commit_read_level,
  output logic [2:0]                           commit_read_entry,

  output logic                                 commit_write_valid,
  output logic                                 commit_write_park,
  output logic [2:0]                           commit_write_level,
  output logic [63:0]                          commit_frame_word,
  output logic [63:0]                          commit_park_entry,
  output logic [63:0]                          commit_park_info,

  output logic [PORTS-1:0]                     rsp_commit_valid,
  output logic [PTE_BITS-1:0]                  rsp_entry,
  output logic [1:0]                           rsp_size,
  output logic [PERM_BITS-1:0]                 rsp_perm,
  output logic [STATUS_BITS-1:0]               rsp_status,
  output logic [CTX_BITS-1:0]                  rsp_ctx,
  output logic [TAG_BITS-1:0]                  rsp_tag,
  input  logic [PORTS-1:0]                     direct_ready,
  input  logic [PORTS-1:0]                     queue_ready,

  output install_t                             install
);

  localparam int INDEX_BITS = $clog2(WALK_SLOTS);
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // Keep the level and entry index of each slot's read
  // They are written as the read loads and hold until its line commits,
  // because a slot has one read at a time. The buffer read registers them
  // beside its slot, so the entry select does not wait for a slot field read.
  logic [2:0]            read_level_q [WALK_SLOTS];
  logic [2:0]            read_entry_q [WALK_SLOTS];

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_read
    always_ff @(posedge clk) begin
      if (read_load && read_load_slot == SLOT_BITS'(s)) begin
        read_level_q[s] <= read_load_level;
        read_entry_q[s] <= read_load_entry;
      end
    end
  end

  // Take queue: the slots of accepted lines in arrival order
  // A circular buffer of WALK_SLOTS slot numbers with one queued flag a
  // slot. A slot has at most one entry: a line that returns while its slot's
  // dropped entry is still queued takes that entry. So the queue never
  // overflows.
  logic [SLOT_BITS-1:0]  queue_q [WALK_SLOTS];
  logic [SLOT_BITS-1:0]  head_q;
  logic [SLOT_BITS-1:0]  tail_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [WALK_SLOTS-1:0] queued_q;
  logic [WALK_SLOTS-1:0] head_onehot;
  logic [SLOT_BITS-1:0]  head_slot;
  logic                  queue_empty;
  logic                  head_ready;

  always_comb begin
    head_slot = '0;
    for (int p = 0; p < WALK_SLOTS; p++) begin
      head_onehot[p] = head_q == SLOT_BITS'(p);
      head_slot = head_slot | ({SLOT_BITS{head_onehot[p]}} & queue_q[p]);
    end
  end

  assign queue_empty = count_q == '0;
  assign head_ready = select_slot(slot_line_ready, head_slot);

  // Choose the read of this cycle from flops
  // The ready head, oldest first, or with an empty queue the line that
  // arrived in the last cycle. The macro is the one that holds the entry.
  logic                  read_head;
  logic                  read_arrival;
  logic                  read_want;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [WALK_SLOTS-1:0] read_onehot;
  logic [2:0]            read_level;
  logic [2:0]            read_entry;

  assign read_head = !queue_empty && head_ready;
  assign read_arrival = queue_empty && arrival_valid;
  assign read_want = read_head || read_arrival;
  assign read_slot = queue_empty ? arrival_slot : head_slot;

  always_comb begin
    read_level = '0;
    read_entry = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      read_onehot[s] = read_slot == SLOT_BITS'(s);
      read_level = read_level | ({3{read_onehot[s]}} & read_level_q[s]);
      read_entry = read_entry | ({3{read_onehot[s]}} & read_entry_q[s]);
    end
  end

  assign buffer_read[0] = read_want && !read_entry[2];
  assign buffer_read[1] = read_want && read_entry[2];
  assign buffer_read_slot = read_slot;

  // Act on the write enable at the pins
  // A line at the pins writes both macros, so no read happens then. A head
  // whose line was dropped (ready bit clear) is popped in any cycle.
  logic                  read_go;
  logic                  read_direct;
  logic                  pop;
  logic                  push;
  logic                  arrival_queued;

  assign read_go = read_want && !line_write;
  assign read_direct = read_arrival && !line_write;
  assign pop = !queue_empty && (!head_ready || !line_write);
  assign arrival_queued = select_slot(queued_q, arrival_slot)
                          && !(pop && head_slot == arrival_slot);
  assign push = line_use && !read_direct && !arrival_queued;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      queued_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_q == SLOT_BITS'(WALK_SLOTS - 1) ? '0 : head_q + 1'b1;
      end
      if (push) begin
        tail_q <= tail_q == SLOT_BITS'(WALK_SLOTS - 1) ? '0 : tail_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
      for (int s = 0; s < WALK_SLOTS; s++) begin
        if (push && arrival_slot == SLOT_BITS'(s)) begin
          queued_q[s] <= 1'b1;
        end else if (pop && head_slot == SLOT_BITS'(s)) begin
          queued_q[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < WALK_SLOTS; p++) begin : g_queue
    always_ff @(posedge clk) begin
      if (push && tail_q == SLOT_BITS'(p)) begin
        queue_q[p] <= arrival_slot;
      end
    end
  end

  // Buffer read stage: register the slot, its read record and generation
  // A poison or a dropped line in the read cycle advances the slot's
  // generation, so the take finds the registered copy stale.
  logic                  read_valid_q;
  logic [SLOT_BITS-1:0]  read_slot_q;
  logic [2:0]            read_level_reg_q;
  logic [2:0]            read_entry_reg_q;
  logic                  read_gen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= (read_head && !line_write) || (read_direct && line_use);
    end
  end

  always_ff @(posedge clk) begin
    if (read_want) begin
      read_slot_q <= read_slot;
      read_level_reg_q <= read_level;
      read_entry_reg_q <= read_entry;
      read_gen_q <= select_slot(slot_line_gen, read_slot);
    end
  end

  assign take_valid = read_valid_q;
  assign take_slot = read_slot_q;

  // Take stage: select the entry from the macro that was read
  logic                  take_error;
  logic                  take_squash;
  logic [PTE_BITS-1:0]   take_entry;

  always_comb begin
    take_entry = '0;
    for (int e = 0; e < 8; e++) begin
      if (read_entry_reg_q == 3'(e)) begin
        take_entry = buffer_line[e*PTE_BITS +: PTE_BITS];
      end
    end
  end

  assign take_error = select_slot(slot_line_error, read_slot_q);
  assign take_squash = (read_gen_q != select_slot(slot_line_gen, read_slot_q))
                       || select_slot(poison_now, read_slot_q);

  // Register the entry and the slot fields for the commit
  logic                  commit_valid_q;
  logic                  commit_squash_q;
  logic [SLOT_BITS-1:0]  commit_slot_q;
  logic                  commit_error_q;
  logic [PTE_BITS-1:0]   commit_entry_q;
  logic [VPN_BITS-1:0]   commit_vpn_q;
  logic [CTX_BITS-1:0]   commit_ctx_q;
  logic [TAG_BITS-1:0]   commit_tag_q;
  logic [1:0]            commit_port_q;
  logic [PERM_BITS-1:0]  commit_perm_q;
  logic [2:0]            commit_level_q;
  logic                  commit_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid_q <= 1'b0;
    end else begin
      commit_valid_q <= take_valid;
    end
  end

  ptw_clock_gate u_commit_gate (
    .clk(clk),
    .enable(take_valid),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_squash_q <= take_squash;
    commit_slot_q <= read_slot_q;
    commit_error_q <= take_error;
    commit_entry_q <= take_entry;
    commit_vpn_q <= slot_vpn[read_slot_q[INDEX_BITS-1:0]];
    commit_ctx_q <= slot_ctx[read_slot_q[INDEX_BITS-1:0]];
    commit_tag_q <= slot_tag[read_slot_q[INDEX_BITS-1:0]];
    commit_port_q <= slot_port[read_slot_q[INDEX_BITS-1:0]];
    commit_perm_q <= slot_perm[read_slot_q[INDEX_BITS-1:0]];
    commit_level_q <= read_level_reg_q;
  end

  // Decode the entry
  logic                    live;
  logic                    entry_valid;
  logic                    entry_leaf;
  logic [PERM_BITS-1:0]    entry_perm;
  logic [FRAME_BITS-1:0]   entry_frame;
  logic [PERM_BITS-1:0]    perm_through;
  logic                    misaligned;
  logic                    next;
  logic [STATUS_BITS-1:0]  status;
  logic [1:0]              size;
  logic [5:0]              next_index;
  logic                    park;

  assign live = commit_valid_q && !commit_squash_q;
  assign entry_valid = commit_entry_q[PTE_VALID];
  assign entry_leaf = commit_entry_q[PTE_LEAF];
  assign entry_perm = commit_entry_q[PTE_PERM_LO +: PERM_BITS];
  assign entry_frame = commit_entry_q[PTE_FRAME_LO +: FRAME_BITS];
  assign perm_through = commit_perm_q & entry_perm;

  always_comb begin
    case (commit_level_q)
      3'd2: misaligned = entry_frame[8:0] != '0;
      3'd3: misaligned = entry_frame[17:0] != '0;
      default: misaligned = 1'b0;
    endcase
  end

  always_comb begin
    next = 1'b0;
    size = SIZE_4K;
    if (commit_error_q) begin
      status = STATUS_MEM_ERROR;
    end else if (!entry_valid) begin
      status = STATUS_NOT_PRESENT;
    end else if (entry_leaf && commit_level_q >= 3'd4) begin
      status = STATUS_BAD_LEAF;
    end else if (entry_leaf || commit_level_q == 3'd1) begin
      if (misaligned) begin
        status = STATUS_MISALIGNED;
      end else begin
        status = STATUS_OK;
        case (commit_level_q)
          3'd2: size = SIZE_2M;
          3'd3: size = SIZE_1G;
          default: size = SIZE_4K;
        endcase
      end
    end else begin
      status = STATUS_OK;
      next = 1'b1;
    end
  end

  // Squash a commit of a walk that the message of this cycle poisons
  assign commit_kill = walk_matches(message, commit_vpn_q, commit_ctx_q, commit_level_q);

  // Report the commit to the slots
  assign park = !direct_ready[commit_port_q] && !queue_ready[commit_port_q];

  assign commit_valid = live;
  assign commit_slot = commit_slot_q;
  assign commit_next = next;
  assign commit_level = commit_level_q;
  assign commit_perm = perm_through;
  assign commit_park = park;

  // Issue the read of the next level
  always_comb begin
    case (commit_level_q)
      3'd2: next_index = commit_vpn_q[8:3];
      3'd3: next_index = commit_vpn_q[17:12];
      3'd4: next_index = commit_vpn_q[26:21];
      default: next_index = commit_vpn_q[35:30];
    endcase
  end

  // Find the entry of the next read in its line
  logic [2:0]            next_entry;

  always_comb begin
    case (commit_level_q)
      3'd2: next_entry = commit_vpn_q[2:0];
      3'd3: next_entry = commit_vpn_q[11:9];
      3'd4: next_entry = commit_vpn_q[20:18];
      default: next_entry = commit_vpn_q[29:27];
    endcase
  end

  assign commit_read_valid = live && next;
  assign commit_read_line = {entry_frame, next_index};
  assign commit_read_level = commit_level_q - 3'd1;
  assign commit_read_entry = next_entry;

  // Write the next table frame, or park the response
  // These writes are not squashed by the message of this cycle, because a
  // squashed walk restarts above the level written and drops its held bit.
  assign commit_write_valid = live && (next || park);
  assign commit_write_park = !next;
  assign commit_write_level = commit_level_q - 3'd1;
  assign commit_frame_word = 64'({perm_through, entry_frame});

  // Build the response
  assign rsp_entry = commit_error_q ? '0 : commit_entry_q;
  assign rsp_size = size;
  assign rsp_perm = commit_error_q ? commit_perm_q : perm_through;
  assign rsp_status = status;
  assign rsp_ctx = commit_ctx_q;
  assign rsp_tag = commit_tag_q;

  assign commit_park_entry = rsp_entry;
  assign commit_park_info = {rsp_size, rsp_perm, rsp_status, rsp_ctx, rsp_tag};

  for (genvar p = 0; p < PORTS; p++) begin : g_rsp
    assign rsp_commit_valid[p] = live && !next && commit_port_q == 2'(p);
  end

  // Register the directory install
  logic                  install_valid_q;
  logic [1:0]            install_bank_q;
  logic [CTX_BITS-1:0]   install_ctx_q;
  logic [FRAME_BITS-1:0] install_prefix_q;
  logic [FRAME_BITS-1:0] install_frame_q;
  logic [PERM_BITS-1:0]  install_perm_q;
  logic                  install_load;
  logic                  install_clk;

  assign install_load = live && next && !commit_kill;

  // Right-align the page number bits above the level
  logic [FRAME_BITS-1:0] install_prefix;

  always_comb begin
    case (commit_level_q)
      3'd2: install_prefix = commit_vpn_q[44:9];
      3'd3: install_prefix = FRAME_BITS'(commit_vpn_q[44:18]);
      3'd4: install_prefix = FRAME_BITS'(commit_vpn_q[44:27]);
      default: install_prefix = FRAME_BITS'(commit_vpn_q[44:36]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      install_valid_q <= 1'b0;
    end else begin
      install_valid_q <= install_load;
    end
  end

  ptw_clock_gate u_install_gate (
    .clk(clk),
    .enable(install_load),
    .test_enable(scan_en),
    .gated_clk(install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_bank_q <= 2'(commit_level_q - 3'd2);
    install_ctx_q <= commit_ctx_q;
    install_prefix_q <= install_prefix;
    install_frame_q <= entry_frame;
    install_perm_q <= perm_through;
  end

  assign install = '{
    valid: install_valid_q,
    bank: install_bank_q,
    ctx: install_ctx_q,
    prefix: install_prefix_q,
    frame: install_frame_q,
    perm: install_perm_q
  };

`ifndef SYNTHESIS
  // Check only after the first core reset, since the state is undefined before it
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the take queue
  a_queue_room: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    push |-> count_q < COUNT_BITS'(WALK_SLOTS) || pop);
  a_queue_count: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    int'(count_q) == $countones(queued_q));
  a_read_no_write: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    read_valid_q |-> $past(!line_write));
  a_next_level: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    live && next |-> commit_level_q inside {[3'd2:3'd5]});

  // Check the read record against the page number of the slot
  a_take_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    take_valid && !take_squash |-> read_level_reg_q inside {[3'd1:3'd5]}
      && read_entry_reg_q == slot_vpn[read_slot_q[INDEX_BITS-1:0]][9 * (read_level_reg_q - 3'd1) +: 3]);
`endif

endmodule
