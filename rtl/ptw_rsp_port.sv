// Response port

module ptw_rsp_port
  import ptw_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  output logic                                 rsp_valid,
  input  logic                                 rsp_ready,
  output logic [PTE_BITS-1:0]                  rsp_entry,
  output logic [1:0]                           rsp_size,
  output logic [PERM_BITS-1:0]                 rsp_perm,
  output logic [STATUS_BITS-1:0]               rsp_status,
  output logic [CTX_BITS-1:0]                  rsp_ctx,
  output logic [TAG_BITS-1:0]                  rsp_tag,

  input  logic                                 commit_valid,
  input  logic                                 commit_kill,
  input  logic [SLOT_BITS-1:0]                 commit_slot,
  input  logic [PTE_BITS-1:0]                  commit_entry,
  input  logic [1:0]                           commit_size,
  input  logic [PERM_BITS-1:0]                 commit_perm,
  input  logic [STATUS_BITS-1:0]               commit_status,
  input  logic [CTX_BITS-1:0]                  commit_ctx,
  input  logic [TAG_BITS-1:0]                  commit_tag,
  output logic                                 direct_ready,
  output logic                                 queue_ready,

  input  logic [WALK_SLOTS-1:0]                done_match,
  input  logic [WALK_SLOTS-1:0]                slot_parked,
  input  logic [WALK_SLOTS-1:0]                slot_done,
  input  logic [WALK_SLOTS-1:0][1:0]           slot_port,
  input  logic [WALK_SLOTS-1:0][SLOT_BITS-1:0] slot_ticket,

  output logic                                 park_valid,
  output logic [SLOT_BITS-1:0]                 park_ticket,

  output logic                                 unpark_request,
  output logic [SLOT_BITS-1:0]                 unpark_slot,
  input  logic                                 unpark_grant,
  input  logic [PTE_BITS-1:0]                  unpark_entry,
  input  logic [63:0]                          unpark_info,

  input  config_response_t                     config_response,
  output logic                                 config_taken,
  output logic                                 config_done,

  output logic                                 at_port_valid,
  output logic [SLOT_BITS-1:0]                 at_port_slot,
  output logic                                 walk_done,
  output logic [SLOT_BITS-1:0]                 walk_done_slot
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(WALK_SLOTS);

  typedef struct packed {
    logic [PTE_BITS-1:0]    entry;
    logic [1:0]             size;
    logic [PERM_BITS-1:0]   perm;
    logic [STATUS_BITS-1:0] status;
    logic [CTX_BITS-1:0]    ctx;
    logic [TAG_BITS-1:0]    tag;
  } response_t;

  function automatic logic [DEPTH-1:0] lowest_entry(input logic [DEPTH-1:0] requests);
    logic [DEPTH-1:0] below;
    below = '0;
    for (int i = 1; i < DEPTH; i++) begin
      below[i] = below[i-1] || requests[i-1];
    end
    return requests & ~below;
  endfunction

  // Find the index of the lowest set bit by a tree of 2-input selects
  // One select per level keeps it shallower than a priority mask followed by
  // an encoder.
  function automatic logic [SLOT_BITS-1:0] lowest_index(input logic [WALK_SLOTS-1:0] requests);
    logic [(1<<SLOT_BITS)-1:0] any;
    logic [SLOT_BITS-1:0]      index [1<<SLOT_BITS];
    any = (1<<SLOT_BITS)'(requests);
    for (int i = 0; i < (1 << SLOT_BITS); i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int i = 0; i < ((1 << SLOT_BITS) >> (level + 1)); i++) begin
        index[i] = any[2*i] ? index[2*i] : index[2*i+1] | SLOT_BITS'(1 << level);
        any[i] = any[2*i] || any[2*i+1];
      end
    end
    return index[0];
  endfunction

  logic                       out_valid_q;
  logic [DEPTH-1:0]           offered_q;
  logic                       out_stale;
  logic                       out_live;
  logic                       out_config_q;
  logic [SLOT_BITS-1:0]       out_slot_q;
  response_t                  out_q;
  logic [DEPTH-1:0]           entry_valid_q;
  logic [DEPTH-1:0]           entry_stale_q;
  logic [DEPTH-1:0]           entry_live;
  logic [DEPTH-1:0]           entry_reserved_q;
  logic [DEPTH-1:0][DEPTH-1:0] older_q;
  logic [SLOT_BITS-1:0]       entry_slot_q [DEPTH];
  response_t                  entry_q [DEPTH];
  logic                       arrive_valid_q;
  logic [DEPTH-1:0]           arrive_onehot_q;
  logic [SLOT_BITS-1:0]       arrive_slot_q;

  logic                       config_valid;
  logic                       handshake;
  logic                       out_free;
  logic [DEPTH-1:0]           open;
  logic                       commit_direct;
  logic                       commit_queue;
  logic [DEPTH-1:0]           commit_entry_onehot;
  logic [DEPTH-1:0]           reserve_onehot;
  logic [DEPTH-1:0]           place_onehot;
  logic [DEPTH-1:0]           arrive_onehot;
  logic                       arrive_done;
  logic                       arrive_poison;
  logic [DEPTH-1:0]           entry_poison;
  logic [DEPTH-1:0]           entry_stale;
  logic [DEPTH-1:0]           head;
  logic                       queue_offer;
  logic                       load_config;
  logic                       load_commit;
  logic                       load_any;
  logic                       load_data;
  logic [SLOT_BITS-1:0]       head_slot;
  response_t                  head_response;
  response_t                  commit_response;
  response_t                  config_answer;
  response_t                  arrive_response;
  response_t                  out_d;
  logic [WALK_SLOTS-1:0]      parked_here;
  logic [WALK_SLOTS-1:0]      parked_turn;
  logic                       parked_any;
  logic                       park;
  logic                       order_hold_q;
  logic [SLOT_BITS-1:0]       park_number_q;
  logic [SLOT_BITS-1:0]       serve_number_q;
  logic                       numbers_full;
  logic                       candidate_valid_q;
  logic [SLOT_BITS-1:0]       candidate_slot_q;
  logic                       candidate_live;
  logic                       shared_q;

  // Gather payloads
  assign commit_response = '{
    entry: commit_entry,
    size: commit_size,
    perm: commit_perm,
    status: commit_status,
    ctx: commit_ctx,
    tag: commit_tag
  };

  assign config_answer = '{
    entry: config_response.data,
    size: 2'd0,
    perm: '0,
    status: config_response.status,
    ctx: '0,
    tag: config_response.tag
  };

  assign arrive_response = '{
    entry: unpark_entry,
    size: unpark_info[63:62],
    perm: unpark_info[61:54],
    status: unpark_info[53:51],
    ctx: unpark_info[50:35],
    tag: unpark_info[34:0]
  };

  // Answer configuration reads on port 0 only
  assign config_valid = (PORT == 0) && config_response.valid;

  // Mask the entries that a poison cleared in the cycle before
  // The poison sets a stale flag, and the valid bit clears a cycle later. The
  // flag masks it meanwhile, so every use below sees an immediate clear. A
  // poisoned head still loads, and the flag of its entry masks the output.
  assign entry_live = entry_valid_q & ~entry_stale_q;
  assign out_stale = (offered_q & entry_stale_q) != '0;
  assign out_live = out_valid_q && !out_stale;

  assign handshake = out_live && rsp_ready;
  assign out_free = !out_live || handshake;

  // Report where a commit can go, from registers only
  // While a response of this port is parked or on its way back, every new
  // response parks behind it, so that no response overtakes a parked one.
  assign open = ~entry_live & ~entry_reserved_q;
  assign direct_ready = !out_live && (entry_live == '0) && !config_valid && !order_hold_q;
  assign queue_ready = (open != '0) && !order_hold_q;

  assign commit_direct = commit_valid && direct_ready;
  assign commit_queue = commit_valid && !direct_ready && queue_ready;
  assign commit_entry_onehot = commit_queue ? lowest_entry(open) : '0;

  // Look up poison of every queued slot and of the unparked slot
  // A slot here is a finished walk, so its match as one is its poison.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_poison
    assign entry_poison[i] = select_slot(done_match, entry_slot_q[i]);
  end

  assign arrive_poison = select_slot(done_match, arrive_slot_q);

  // Keep the placement order of the entries
  // older_q[i][j] is set when entry i was placed before entry j. Only the
  // pairs with i below j are stored, and the others are their complement. At
  // most one entry is placed a cycle, a commit or an unparked response,
  // because no commit enters while an unpark read is on its way.
  assign place_onehot = commit_entry_onehot | arrive_onehot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_order_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_order_column
      if (i < j) begin : g_pair
        always_ff @(posedge clk) begin
          if (rst) begin
            older_q[i][j] <= 1'b1;
          end else if (place_onehot[i]) begin
            older_q[i][j] <= 1'b0;
          end else if (place_onehot[j]) begin
            older_q[i][j] <= 1'b1;
          end
        end
      end else if (i > j) begin : g_mirror
        assign older_q[i][j] = !older_q[j][i];
      end else begin : g_self
        assign older_q[i][j] = 1'b0;
      end
    end
  end

  // Offer the oldest live entry
  // The head is chosen from registered bits, and a poisoned head is loaded
  // as stale. This keeps the poison select off the priority logic.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head[i] = entry_live[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && entry_live[j] && !older_q[i][j]) begin
          head[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    head_slot = '0;
    head_response = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i]) begin
        head_slot = entry_slot_q[i];
        head_response = entry_q[i];
      end
    end
  end

  // Choose the output register source
  // An offered head always loads, poisoned or not.
  assign queue_offer = out_free && !config_valid && !commit_direct && head != '0;
  assign load_config = out_free && config_valid;
  assign load_commit = out_free && !config_valid && commit_direct && !commit_kill;
  assign load_any = load_config || load_commit || queue_offer;

  // Load the output data whenever a source is offered, poisoned or not
  // Data loaded with the valid bit low is never seen.
  assign load_data = out_free && (config_valid || commit_direct || head != '0);

  // Select the output data from early terms only
  always_comb begin
    if (config_valid) begin
      out_d = config_answer;
    end else if (commit_direct) begin
      out_d = commit_response;
    end else begin
      out_d = head_response;
    end
  end

  // Hold the output until its handshake, or clear it a cycle after a poison
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (load_any) begin
      out_valid_q <= 1'b1;
    end else if (handshake || out_stale) begin
      out_valid_q <= 1'b0;
    end
  end

  // Remember which entry the output register took
  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q <= '0;
    end else begin
      offered_q <= queue_offer ? head : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_data) begin
      out_config_q <= config_valid;
      out_slot_q <= commit_direct ? commit_slot : head_slot;
    end
  end

  logic out_clk;

  ptw_clock_gate u_out_gate (
    .clk(clk),
    .enable(load_data),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= out_d;
  end

  // Number the responses that park here
  // Each park takes the next number, and the unpark search serves the
  // numbers in order. The count stops one short of a wrap past the number
  // being served, and later parks then share the last number.
  assign park = commit_valid && !direct_ready && !queue_ready;
  assign numbers_full = park_number_q + SLOT_BITS'(1) == serve_number_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_number_q <= '0;
    end else if (park && !numbers_full) begin
      park_number_q <= park_number_q + SLOT_BITS'(1);
    end
  end

  // Report each park and its number to the ticket table of the top level
  assign park_valid = park;
  assign park_ticket = numbers_full ? park_number_q - SLOT_BITS'(1) : park_number_q;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_turn
    assign parked_here[s] = slot_parked[s] && slot_port[s] == 2'(PORT);
    assign parked_turn[s] = parked_here[s] && slot_ticket[s] == serve_number_q;
  end

  assign parked_any = parked_here != '0;

  // Hold new responses back while any response of this port is parked
  // The hold also covers the cycle after the last unpark grant, so the
  // reserved entry is placed before a commit can enter.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_hold_q <= 1'b0;
    end else begin
      order_hold_q <= park || parked_any;
    end
  end

  // Find the parked slot whose number is served, a cycle ahead
  // The 64-slot search would otherwise sit in front of the unpark grant and
  // the slot state address. A candidate that was unparked or restarted
  // meanwhile is no longer parked and is skipped. A number whose slot has
  // restarted is passed over, and with nothing parked the served number
  // catches up with the next one to be given.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= parked_turn != '0;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot_q <= lowest_index(parked_turn);
  end

  assign candidate_live = candidate_valid_q && slot_parked[candidate_slot_q[INDEX_BITS-1:0]];
  assign unpark_slot = candidate_slot_q;

  // Remember that a number was shared until nothing of this port is parked
  always_ff @(posedge clk) begin
    if (rst) begin
      shared_q <= 1'b0;
    end else if (park && numbers_full) begin
      shared_q <= 1'b1;
    end else if (!parked_any) begin
      shared_q <= 1'b0;
    end
  end

  // Step to the next number after a grant or past a number that no slot holds
  // After numbers were shared, a grant does not step, and the number is
  // passed over only once no slot holds it. This keeps the count of its
  // holders off the path to this register.
  always_ff @(posedge clk) begin
    if (rst) begin
      serve_number_q <= '0;
    end else if (!parked_any) begin
      serve_number_q <= park_number_q;
    end else if ((unpark_grant && !shared_q) || parked_turn == '0) begin
      serve_number_q <= serve_number_q + SLOT_BITS'(1);
    end
  end

  // Reserve a queue entry for each unpark read
  // No commit enters the queue while a slot of this port is parked, so the
  // reservation has the open entries to itself.
  assign unpark_request = candidate_live && open != '0;
  assign reserve_onehot = unpark_grant ? lowest_entry(open) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid_q <= 1'b0;
    end else begin
      arrive_valid_q <= unpark_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (unpark_grant) begin
      arrive_onehot_q <= reserve_onehot;
      arrive_slot_q <= unpark_slot;
    end
  end

  // Accept the unparked words unless the slot restarted meanwhile
  // A poison of the arrival cycle marks the new entry stale.
  assign arrive_onehot = arrive_valid_q ? arrive_onehot_q : '0;
  assign arrive_done = slot_done[arrive_slot_q[INDEX_BITS-1:0]];

  // Update queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic      entry_clk;
    logic      entry_write;
    response_t payload_q;

    assign entry_write = commit_entry_onehot[i] || arrive_onehot[i];

    // Mark an entry stale when its slot is poisoned now
    // A commit written now is checked by the kill term instead.
    assign entry_stale[i] = (entry_poison[i] && !entry_write) || (arrive_onehot[i] && arrive_poison);

    // Clear an offered head whether it loads or is poisoned now, and a stale
    // entry one cycle after its poison
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid_q[i] <= 1'b0;
        entry_stale_q[i] <= 1'b0;
        entry_reserved_q[i] <= 1'b0;
      end else begin
        if (commit_entry_onehot[i]) begin
          entry_valid_q[i] <= !commit_kill;
        end else if (arrive_onehot[i]) begin
          entry_valid_q[i] <= arrive_done;
        end else if (entry_stale_q[i] || (queue_offer && head[i])) begin
          entry_valid_q[i] <= 1'b0;
        end

        entry_stale_q[i] <= entry_stale[i];

        if (reserve_onehot[i]) begin
          entry_reserved_q[i] <= 1'b1;
        end else if (arrive_onehot[i]) begin
          entry_reserved_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (entry_write) begin
        entry_slot_q[i] <= commit_entry_onehot[i] ? commit_slot : arrive_slot_q;
      end
    end

    ptw_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload_q <= commit_entry_onehot[i] ? commit_response : arrive_response;
    end

    assign entry_q[i] = payload_q;
  end

  // Drive the pins
  assign rsp_valid = out_live && !rst;
  assign rsp_entry = out_q.entry;
  assign rsp_size = out_q.size;
  assign rsp_perm = out_q.perm;
  assign rsp_status = out_q.status;
  assign rsp_ctx = out_q.ctx;
  assign rsp_tag = out_q.tag;

  // Report the walk response at the port and the handshakes
  assign config_taken = load_config;
  assign config_done = handshake && out_config_q;
  assign at_port_valid = out_live && !out_config_q;
  assign at_port_slot = out_slot_q;
  assign walk_done = handshake && !out_config_q;
  assign walk_done_slot = out_slot_q;

`ifndef SYNTHESIS
  // Check only after the first core reset, since the state is undefined before it
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the queue bookkeeping
  a_arrive_reserved: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    arrive_valid_q |-> $onehot(arrive_onehot_q) && (arrive_onehot_q & ~entry_reserved_q) == '0
      && (arrive_onehot_q & entry_valid_q) == '0);
  a_reserve_open: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    unpark_grant |-> unpark_request && (reserve_onehot & commit_entry_onehot) == '0);
  a_one_place: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(unpark_request && commit_queue) && $onehot0(place_onehot));
  a_head_onehot: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0(head));
  a_turn_taken: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    unpark_grant |-> parked_turn[candidate_slot_q[INDEX_BITS-1:0]]);
  a_slot_in_range: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    commit_valid |-> int'(commit_slot) < WALK_SLOTS);

  // Check that every response here belongs to a finished walk
  for (genvar i = 0; i < DEPTH; i++) begin : g_done_check
    a_entry_done: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      entry_live[i] |-> slot_done[entry_slot_q[i][INDEX_BITS-1:0]]);
  end

  // Check that a stale entry or output no longer holds a response
  // The poison restarted the slot, so the cycle in which the stale flag
  // masks the valid bit cannot meet a new response of that slot.
  for (genvar i = 0; i < DEPTH; i++) begin : g_stale_check
    a_stale_entry_restarted: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      entry_valid_q[i] && entry_stale_q[i] |-> !slot_done[entry_slot_q[i][INDEX_BITS-1:0]]);
  end

  a_stale_output_restarted: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    out_valid_q && out_stale |-> !out_config_q && !slot_done[out_slot_q[INDEX_BITS-1:0]]);

  // Check that a slot has one response here at most
  always @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (!rst && reset_seen && entry_valid_q[i] && entry_valid_q[j]) begin
          a_entry_unique: assert (entry_slot_q[i] != entry_slot_q[j]);
        end
      end
      if (!rst && reset_seen && entry_valid_q[i] && out_valid_q && !out_config_q) begin
        a_output_unique: assert (entry_slot_q[i] != out_slot_q);
      end
    end
  end
`endif

endmodule
