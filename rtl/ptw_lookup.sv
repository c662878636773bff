// Directory lookup and install queue

module ptw_lookup
  import ptw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                hold,

  // Request ports
  input  logic [PORTS-1:0]                    port_request,
  input  logic [PORTS-1:0]                    port_taken,
  input  logic [PORTS-1:0][VPN_BITS-1:0]      port_vpn,
  input  logic [PORTS-1:0][CTX_BITS-1:0]      port_ctx,
  input  logic [PORTS-1:0][TAG_BITS-1:0]      port_tag,
  output logic [PORTS-1:0]                    port_grant,

  // Walk slots
  input  logic [SLOT_BITS:0]                  free_slots,
  input  logic [SLOT_BITS-1:0]                next_free_slot,
  output alloc_t                              alloc,
  output resolve_t                            resolve,

  // Installs from the walk engine
  input  install_t                            install,

  // Sweep starts
  input  logic                                message_sweep,
  input  logic                                bist_sweep_start,

  // Configuration and counters
  input  logic                                lookup_enable,
  input  logic                                install_enable,
  input  logic [7:0]                          ecc_inject,
  output logic                                sweep_active,
  output logic                                lookup_hit,
  output logic [4:0]                          ecc_errors,

  // Directory banks
  output logic                                lookup_read,
  output logic [BANKS-1:0][7:0]               lookup_set,
  output logic [FRAME_BITS-1:0]               lookup_prefix,
  output logic [CTX_BITS-1:0]                 lookup_ctx,
  output logic                                sweep_write,
  output logic [7:0]                          sweep_set,
  output logic [BANKS-1:0]                    install_write,
  output logic [7:0]                          install_set,
  output logic [127:0]                        install_word,
  input  logic [BANKS-1:0]                    bank_hit,
  input  logic [BANKS-1:0][FRAME_BITS-1:0]    bank_frame,
  input  logic [BANKS-1:0][PERM_BITS-1:0]     bank_perm,
  input  logic [BANKS-1:0][WAYS-1:0]          bank_error_ways,
  input  logic [BANKS-1:0]                    bank_scrub_pending
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [1:0]            bank;
    logic [CTX_BITS-1:0]   ctx;
    logic [FRAME_BITS-1:0] prefix;
    logic [FRAME_BITS-1:0] frame;
    logic [PERM_BITS-1:0]  perm;
  } queue_entry_t;

  // Hash a prefix and a context into a set index
  function automatic logic [7:0] set_index(
    input logic [FRAME_BITS-1:0] prefix,
    input logic [CTX_BITS-1:0]   context_number
  );
    logic [39:0] wide;
    logic [7:0]  index;
    wide = 40'(prefix);
    index = context_number[7:0] ^ context_number[15:8];
    for (int chunk = 0; chunk < 5; chunk++) begin
      index = index ^ wide[8*chunk +: 8];
    end
    return index;
  endfunction

  logic [1:0]            last_grant_q;
  logic                  grant_q1;
  logic                  grant_q2;
  logic [1:0]            pending_grants;
  logic                  slot_available;
  logic [PORTS-1:0]      grant;
  logic [1:0]            grant_index;

  logic                  request_valid;
  logic [1:0]            request_port;
  logic [VPN_BITS-1:0]   request_vpn;
  logic [CTX_BITS-1:0]   request_ctx;
  logic [TAG_BITS-1:0]   request_tag;

  logic                  sweep_start;
  logic                  sweep_running_q;
  logic [7:0]            sweep_set_q;

  logic                  valid2_q;
  logic [SLOT_BITS-1:0]  slot2_q;
  logic                  valid3_q;
  logic [SLOT_BITS-1:0]  slot3_q;
  logic                  resolve_clk;
  logic                  resolve_valid_q;
  logic [SLOT_BITS-1:0]  resolve_slot_q;
  logic [BANKS-1:0]      resolve_hit_q;
  logic [BANKS-1:0][FRAME_BITS-1:0] resolve_frame_q;
  logic [BANKS-1:0][PERM_BITS-1:0]  resolve_perm_q;
  logic [BANKS*WAYS-1:0] ecc_ways_q;
  logic [4:0]            ecc_sum;

  queue_entry_t          queue_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [1:0]            write_pointer_q;
  logic [1:0]            read_pointer_q;
  logic [2:0]            count_q;
  logic                  push;
  logic                  pop;
  logic                  dispatch;
  queue_entry_t          head;
  logic [DIR_DATA_BITS-1:0] head_data;
  logic [7:0]            head_check;
  logic                  write_valid_q;
  logic                  write_clk;
  logic [1:0]            write_bank_q;
  logic [7:0]            write_set_q;
  logic [127:0]          write_word_q;

  // Count grants that have not reached the slot table
  // A grant in cycle c allocates its slot in c+2, so the free count lags the
  // grants of the last two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q1 <= 1'b0;
      grant_q2 <= 1'b0;
    end else begin
      grant_q1 <= |grant;
      grant_q2 <= grant_q1;
    end
  end

  assign pending_grants = 2'(grant_q1) + 2'(grant_q2);
  assign slot_available = free_slots > (SLOT_BITS + 1)'(pending_grants);

  // Grant one port in round-robin order
  always_comb begin
    grant = '0;
    grant_index = last_grant_q;
    for (int offset = PORTS; offset >= 1; offset--) begin
      if (port_request[2'(last_grant_q + 2'(offset))]) begin
        grant_index = 2'(last_grant_q + 2'(offset));
      end
    end
    if (slot_available && !hold && !rst && |port_request) begin
      grant[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant_q <= 2'd3;
    end else if (|grant) begin
      last_grant_q <= grant_index;
    end
  end

  assign port_grant = grant;

  // Select the request taken last cycle
  always_comb begin
    request_port = '0;
    request_vpn = '0;
    request_ctx = '0;
    request_tag = '0;
    for (int port = 0; port < PORTS; port++) begin
      request_port = request_port | (2'(port) & {2{port_taken[port]}});
      request_vpn = request_vpn | (port_vpn[port] & {VPN_BITS{port_taken[port]}});
      request_ctx = request_ctx | (port_ctx[port] & {CTX_BITS{port_taken[port]}});
      request_tag = request_tag | (port_tag[port] & {TAG_BITS{port_taken[port]}});
    end
  end

  assign request_valid = |port_taken;

  // Allocate the slot
  assign alloc.valid = request_valid;
  assign alloc.slot = next_free_slot;
  assign alloc.port = request_port;
  assign alloc.vpn = request_vpn;
  assign alloc.ctx = request_ctx;
  assign alloc.tag = request_tag;

  // Sweep counter
  // A sweep that starts under BIST hold waits at set 0 until the hold ends,
  // because the BIST engine owns the macros until then.
  assign sweep_start = message_sweep || bist_sweep_start;
  assign sweep_active = sweep_start || sweep_running_q;
  assign sweep_set = sweep_start ? 8'd0 : sweep_set_q;
  assign sweep_write = sweep_active && !hold && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_running_q <= 1'b1;
      sweep_set_q <= 8'd0;
    end else begin
      sweep_running_q <= sweep_start || (sweep_running_q && !(sweep_write && sweep_set == 8'hff));
      sweep_set_q <= sweep_set + 8'(sweep_write);
    end
  end

  // Read all banks unless the lookup must miss
  assign lookup_read = request_valid && lookup_enable && !sweep_active && !hold;
  assign lookup_prefix = request_vpn[VPN_BITS-1:9];
  assign lookup_ctx = request_ctx;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_set
    assign lookup_set[bank] = set_index(FRAME_BITS'(request_vpn >> (9 * (bank + 1))), request_ctx);
  end

  // Carry the slot through the bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid2_q <= request_valid;
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    slot2_q <= next_free_slot;
    slot3_q <= slot2_q;
  end

  // Register the bank results at the centre
  // Nothing is selected here because cycle 3 carries the results across the
  // south band.
  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid_q <= 1'b0;
    end else begin
      resolve_valid_q <= valid3_q;
    end
  end

  ptw_clock_gate u_resolve_gate (
    .clk(clk),
    .enable(valid3_q),
    .test_enable(scan_en),
    .gated_clk(resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    resolve_slot_q <= slot3_q;
    resolve_hit_q <= bank_hit;
    resolve_frame_q <= bank_frame;
    resolve_perm_q <= bank_perm;
  end

  assign resolve.valid = resolve_valid_q;
  assign resolve.slot = resolve_slot_q;
  assign resolve.hit = resolve_hit_q;
  assign resolve.frame = resolve_frame_q;
  assign resolve.perm = resolve_perm_q;

  assign lookup_hit = resolve_valid_q && |resolve_hit_q;

  // Count the bad words of the four banks
  // The error bits are registered before they are added, to keep cycle 3 to
  // wire.
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_ways_q <= '0;
    end else begin
      ecc_ways_q <= bank_error_ways;
    end
  end

  always_comb begin
    ecc_sum = '0;
    for (int index = 0; index < BANKS * WAYS; index++) begin
      ecc_sum = ecc_sum + 5'(ecc_ways_q[index]);
    end
  end

  assign ecc_errors = ecc_sum;

  // Queue installs
  // An install that arrives while a sweep runs or starts is dropped, and a
  // sweep start empties the queue and the write register, because those
  // entries may predate the invalidation that started it.
  assign push = install.valid && install_enable && !sweep_active && count_q != 3'(QUEUE_DEPTH);
  assign pop = count_q != 3'd0 && (!write_valid_q || dispatch);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    queue_entry_t entry_q;

    ptw_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer_q == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_q.bank <= install.bank;
      entry_q.ctx <= install.ctx;
      entry_q.prefix <= install.prefix;
      entry_q.frame <= install.frame;
      entry_q.perm <= install.perm;
    end

    assign queue_q[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(push);
      read_pointer_q <= read_pointer_q + 2'(pop);
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // Encode the head into the write register
  // The extra stage keeps the check-bit trees off the bus to the 16 macros.
  assign head = queue_q[read_pointer_q];

  always_comb begin
    head_data = '0;
    head_data[DIR_VALID] = 1'b1;
    head_data[DIR_CTX_LO +: CTX_BITS] = head.ctx;
    head_data[DIR_PREFIX_LO +: FRAME_BITS] = head.prefix;
    head_data[DIR_FRAME_LO +: FRAME_BITS] = head.frame;
    head_data[DIR_PERM_LO +: PERM_BITS] = head.perm;
  end

  ptw_ecc u_install_ecc (
    .data(head_data),
    .check(head_check)
  );

  always_ff @(posedge clk) begin
    if (rst || sweep_start) begin
      write_valid_q <= 1'b0;
    end else if (pop || dispatch) begin
      write_valid_q <= pop;
    end
  end

  ptw_clock_gate u_write_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= head.bank;
    write_set_q <= set_index(head.prefix, head.ctx);
    write_word_q <= {head_check ^ ecc_inject, head_data};
  end

  // Drive the install bus
  // The bus is zero unless an install is written, so that sweep and scrub
  // writes in the same cycle write the cleared word.
  assign dispatch = write_valid_q && !lookup_read && !sweep_active && !(|bank_scrub_pending) && !hold && !rst;
  assign install_set = write_set_q;
  assign install_word = write_word_q & {128{dispatch}};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_install
    assign install_write[bank] = dispatch && write_bank_q == 2'(bank);
  end

`ifndef SYNTHESIS
  // Check only after the first core reset, since a random start state is
  // undefined before it
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check grants, takes and the install queue
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert ($onehot0(grant))
        else $error("more than one port granted");
      assert ($onehot0(port_taken))
        else $error("more than one port taken");
      assert (count_q <= 3'(QUEUE_DEPTH))
        else $error("install queue overflow");
    end
  end
`endif

endmodule
