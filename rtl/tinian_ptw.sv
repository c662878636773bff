// Tinian-PTW page-table walker

module tinian_ptw
  import ptw_pkg::*;
#(
  // JTAG identification code of the release, changed later only in metal
  parameter logic [31:0] IDCODE = 32'h0000_0001
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // L2 TLB slice 0
  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [VPN_BITS-1:0]    req0_vpn,
  input  logic [CTX_BITS-1:0]    req0_ctx,
  input  logic [TAG_BITS-1:0]    req0_tag,
  output logic                   rsp0_valid,
  input  logic                   rsp0_ready,
  output logic [PTE_BITS-1:0]    rsp0_entry,
  output logic [1:0]             rsp0_size,
  output logic [PERM_BITS-1:0]   rsp0_perm,
  output logic [STATUS_BITS-1:0] rsp0_status,
  output logic [CTX_BITS-1:0]    rsp0_ctx,
  output logic [TAG_BITS-1:0]    rsp0_tag,

  // L2 TLB slice 1
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [VPN_BITS-1:0]    req1_vpn,
  input  logic [CTX_BITS-1:0]    req1_ctx,
  input  logic [TAG_BITS-1:0]    req1_tag,
  output logic                   rsp1_valid,
  input  logic                   rsp1_ready,
  output logic [PTE_BITS-1:0]    rsp1_entry,
  output logic [1:0]             rsp1_size,
  output logic [PERM_BITS-1:0]   rsp1_perm,
  output logic [STATUS_BITS-1:0] rsp1_status,
  output logic [CTX_BITS-1:0]    rsp1_ctx,
  output logic [TAG_BITS-1:0]    rsp1_tag,

  // L2 TLB slice 2
  input  logic                   req2_valid,
  output logic                   req2_ready,
  input  logic [VPN_BITS-1:0]    req2_vpn,
  input  logic [CTX_BITS-1:0]    req2_ctx,
  input  logic [TAG_BITS-1:0]    req2_tag,
  output logic                   rsp2_valid,
  input  logic                   rsp2_ready,
  output logic [PTE_BITS-1:0]    rsp2_entry,
  output logic [1:0]             rsp2_size,
  output logic [PERM_BITS-1:0]   rsp2_perm,
  output logic [STATUS_BITS-1:0] rsp2_status,
  output logic [CTX_BITS-1:0]    rsp2_ctx,
  output logic [TAG_BITS-1:0]    rsp2_tag,

  // L2 TLB slice 3
  input  logic                   req3_valid,
  output logic                   req3_ready,
  input  logic [VPN_BITS-1:0]    req3_vpn,
  input  logic [CTX_BITS-1:0]    req3_ctx,
  input  logic [TAG_BITS-1:0]    req3_tag,
  output logic                   rsp3_valid,
  input  logic                   rsp3_ready,
  output logic [PTE_BITS-1:0]    rsp3_entry,
  output logic [1:0]             rsp3_size,
  output logic [PERM_BITS-1:0]   rsp3_perm,
  output logic [STATUS_BITS-1:0] rsp3_status,
  output logic [CTX_BITS-1:0]    rsp3_ctx,
  output logic [TAG_BITS-1:0]    rsp3_tag,

  // Fabric hub
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic [63:0]            mem_req_addr,
  output logic [MEM_TAG_BITS-1:0] mem_req_tag,
  input  logic                   mem_rsp_valid,
  input  logic [MEM_TAG_BITS-1:0] mem_rsp_tag,
  input  logic                   mem_rsp_error,
  input  logic [LINE_BITS-1:0]   mem_rsp_data,

  // Invalidation and configuration
  input  logic                   inv_valid,
  output logic                   inv_ready,
  input  logic [1:0]             inv_op,
  input  logic [95:0]            inv_data,

  // Test access port
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // Scan
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  logic rst;
  logic reset_start;

  // Synchronize the core reset
  ptw_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .reset_start(reset_start)
  );

  // Gather the slice ports
  logic [PORTS-1:0]                 req_valid;
  logic [PORTS-1:0]                 req_ready;
  logic [PORTS-1:0][VPN_BITS-1:0]   req_vpn;
  logic [PORTS-1:0][CTX_BITS-1:0]   req_ctx;
  logic [PORTS-1:0][TAG_BITS-1:0]   req_tag;
  logic [PORTS-1:0]                 rsp_valid;
  logic [PORTS-1:0]                 rsp_ready;
  logic [PORTS-1:0][PTE_BITS-1:0]   rsp_entry;
  logic [PORTS-1:0][1:0]            rsp_size;
  logic [PORTS-1:0][PERM_BITS-1:0]  rsp_perm;
  logic [PORTS-1:0][STATUS_BITS-1:0] rsp_status;
  logic [PORTS-1:0][CTX_BITS-1:0]   rsp_ctx;
  logic [PORTS-1:0][TAG_BITS-1:0]   rsp_tag;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_vpn = {req3_vpn, req2_vpn, req1_vpn, req0_vpn};
  assign req_ctx = {req3_ctx, req2_ctx, req1_ctx, req0_ctx};
  assign req_tag = {req3_tag, req2_tag, req1_tag, req0_tag};
  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  assign rsp0_valid = rsp_valid[0];
  assign rsp0_entry = rsp_entry[0];
  assign rsp0_size = rsp_size[0];
  assign rsp0_perm = rsp_perm[0];
  assign rsp0_status = rsp_status[0];
  assign rsp0_ctx = rsp_ctx[0];
  assign rsp0_tag = rsp_tag[0];

  assign rsp1_valid = rsp_valid[1];
  assign rsp1_entry = rsp_entry[1];
  assign rsp1_size = rsp_size[1];
  assign rsp1_perm = rsp_perm[1];
  assign rsp1_status = rsp_status[1];
  assign rsp1_ctx = rsp_ctx[1];
  assign rsp1_tag = rsp_tag[1];

  assign rsp2_valid = rsp_valid[2];
  assign rsp2_entry = rsp_entry[2];
  assign rsp2_size = rsp_size[2];
  assign rsp2_perm = rsp_perm[2];
  assign rsp2_status = rsp_status[2];
  assign rsp2_ctx = rsp_ctx[2];
  assign rsp2_tag = rsp_tag[2];

  assign rsp3_valid = rsp_valid[3];
  assign rsp3_entry = rsp_entry[3];
  assign rsp3_size = rsp_size[3];
  assign rsp3_perm = rsp_perm[3];
  assign rsp3_status = rsp_status[3];
  assign rsp3_ctx = rsp_ctx[3];
  assign rsp3_tag = rsp_tag[3];

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // BIST bus
  logic        bist_hold;
  logic        bist_select;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic        bist_done;
  logic        bist_pass;
  logic [20:0] bist_fail;
  logic [20:0] bist_fail_map;
  logic        bist_sweep_start;
  logic        bist_run;

  // Cross-unit records
  alloc_t             alloc;
  resolve_t           resolve;
  message_t           message;
  message_t           message_next;
  logic               message_load;
  install_t           install;
  config_response_t   answer;

  // Request ports
  logic [PORTS-1:0]                 port_grant;
  logic [PORTS-1:0]                 port_request;
  logic [PORTS-1:0]                 port_taken;
  logic [PORTS-1:0][VPN_BITS-1:0]   port_vpn;
  logic [PORTS-1:0][CTX_BITS-1:0]   port_ctx;
  logic [PORTS-1:0][TAG_BITS-1:0]   port_tag;

  for (genvar i = 0; i < PORTS; i++) begin : g_req
    ptw_req_port u_req_port (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .req_valid(req_valid[i]),
      .req_ready(req_ready[i]),
      .req_vpn(req_vpn[i]),
      .req_ctx(req_ctx[i]),
      .req_tag(req_tag[i]),
      .grant(port_grant[i]),
      .request(port_request[i]),
      .taken(port_taken[i]),
      .vpn(port_vpn[i]),
      .ctx(port_ctx[i]),
      .tag(port_tag[i])
    );
  end

  // Lookup and directory
  logic                              lookup_enable;
  logic                              install_enable;
  logic [7:0]                        ecc_inject;
  logic [FRAME_BITS-1:0]             root_base;
  logic [FRAME_BITS-1:0]             root_base_next;
  logic                              sweep_active;
  logic                              lookup_hit;
  logic [4:0]                        ecc_errors;
  logic                              lookup_read;
  logic [BANKS-1:0][7:0]             lookup_set;
  logic [FRAME_BITS-1:0]             lookup_prefix;
  logic [CTX_BITS-1:0]               lookup_ctx;
  logic                              sweep_write;
  logic [7:0]                        sweep_set;
  logic [BANKS-1:0]                  install_write;
  logic [7:0]                        install_set;
  logic [127:0]                      install_word;
  logic [BANKS-1:0]                  bank_hit;
  logic [BANKS-1:0][FRAME_BITS-1:0]  bank_frame;
  logic [BANKS-1:0][PERM_BITS-1:0]   bank_perm;
  logic [BANKS-1:0][WAYS-1:0]        bank_error_ways;
  logic [BANKS-1:0]                  bank_scrub_pending;
  logic [6:0]                        free_slots;
  logic [SLOT_BITS-1:0]              next_free_slot;

  ptw_lookup u_lookup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(bist_hold),
    .port_request(port_request),
    .port_taken(port_taken),
    .port_vpn(port_vpn),
    .port_ctx(port_ctx),
    .port_tag(port_tag),
    .port_grant(port_grant),
    .free_slots(free_slots),
    .next_free_slot(next_free_slot),
    .alloc(alloc),
    .resolve(resolve),
    .install(install),
    .message_sweep(message.valid && message.sweep),
    .bist_sweep_start(bist_sweep_start),
    .lookup_enable(lookup_enable),
    .install_enable(install_enable),
    .ecc_inject(ecc_inject),
    .sweep_active(sweep_active),
    .lookup_hit(lookup_hit),
    .ecc_errors(ecc_errors),
    .lookup_read(lookup_read),
    .lookup_set(lookup_set),
    .lookup_prefix(lookup_prefix),
    .lookup_ctx(lookup_ctx),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .install_write(install_write),
    .install_set(install_set),
    .install_word(install_word),
    .bank_hit(bank_hit),
    .bank_frame(bank_frame),
    .bank_perm(bank_perm),
    .bank_error_ways(bank_error_ways),
    .bank_scrub_pending(bank_scrub_pending)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ptw_dir_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .hold(bist_hold),
      .lookup_read(lookup_read),
      .lookup_set(lookup_set[b]),
      .lookup_prefix(lookup_prefix[FRAME_BITS-1:9*b]),
      .lookup_ctx(lookup_ctx),
      .hit(bank_hit[b]),
      .frame(bank_frame[b]),
      .perm(bank_perm[b]),
      .error_ways(bank_error_ways[b]),
      .scrub_pending(bank_scrub_pending[b]),
      .sweep_write(sweep_write),
      .sweep_set(sweep_set),
      .install_write(install_write[b]),
      .install_set(install_set),
      .install_word(install_word),
      .bist_select(bist_select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[4*b+3:4*b])
    );
  end

  // Invalidation port and configuration
  logic                config_write;
  logic                config_read;
  logic [7:0]          config_address;
  logic [63:0]         config_data;
  logic [TAG_BITS-1:0] config_tag;
  logic                answer_busy;
  logic                answer_taken;
  logic                answer_done;
  logic                inval_taken;
  logic                poison_any;
  logic [7:0]          slots_in_use;
  logic [PORTS-1:0]    walk_done;

  ptw_inval u_inval (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(bist_hold),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_op(inv_op),
    .inv_data(inv_data[71:0]),
    .message(message),
    .message_next(message_next),
    .message_load(message_load),
    .inval_taken(inval_taken),
    .config_write(config_write),
    .config_read(config_read),
    .config_address(config_address),
    .config_data(config_data),
    .config_tag(config_tag),
    .answer_busy(answer_busy),
    .answer_done(answer_done)
  );

  ptw_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .config_write(config_write),
    .config_read(config_read),
    .config_address(config_address),
    .config_data(config_data),
    .config_tag(config_tag),
    .answer(answer),
    .answer_taken(answer_taken),
    .answer_done(answer_done),
    .answer_busy(answer_busy),
    .lookup_enable(lookup_enable),
    .install_enable(install_enable),
    .root_base(root_base),
    .root_base_next(root_base_next),
    .ecc_inject(ecc_inject),
    .sweep_active(sweep_active),
    .hold(bist_hold),
    .slots_in_use(slots_in_use[SLOT_BITS:0]),
    .walk_done(walk_done),
    .lookup_hit(lookup_hit),
    .ecc_errors(ecc_errors),
    .inval_taken(inval_taken),
    .poison_any(poison_any)
  );

  // Walk slots
  logic [WALK_SLOTS-1:0]                 poison_now;
  logic [WALK_SLOTS-1:0]                 done_match;
  logic [WALK_SLOTS-1:0]                 slot_valid;
  logic [WALK_SLOTS-1:0]                 slot_need_read;
  logic [WALK_SLOTS-1:0]                 slot_read_inflight;
  logic [WALK_SLOTS-1:0]                 slot_wait_restart;
  logic [WALK_SLOTS-1:0]                 slot_line_ready;
  logic [WALK_SLOTS-1:0]                 slot_line_error;
  logic [WALK_SLOTS-1:0]                 slot_line_gen;
  logic [WALK_SLOTS-1:0]                 slot_parked;
  logic [WALK_SLOTS-1:0]                 slot_done;
  logic [WALK_SLOTS-1:0][3:0]            slot_held;
  logic [WALK_SLOTS-1:0][2:0]            slot_level;
  logic [WALK_SLOTS-1:0][PERM_BITS-1:0]  slot_perm;
  logic [WALK_SLOTS-1:0][TAG_BITS-1:0]   slot_tag;
  logic [WALK_SLOTS-1:0][1:0]            slot_port;
  logic                                  slots_idle;

  logic                                  line_write;
  logic [SLOT_BITS-1:0]                  line_write_slot;
  logic                                  arrival_valid;
  logic [SLOT_BITS-1:0]                  arrival_slot;
  logic                                  line_accept;
  logic                                  line_use;
  logic                                  line_stray;
  logic                                  line_error;
  logic [1:0]                            buffer_read;
  logic [SLOT_BITS-1:0]                  buffer_read_slot;
  logic [LINE_BITS-1:0]                  buffer_line;
  logic                                  read_load;
  logic [SLOT_BITS-1:0]                  read_load_slot;
  logic [2:0]                            read_load_level;
  logic [2:0]                            read_load_entry;
  logic                                  issue_done;
  logic [SLOT_BITS-1:0]                  issue_done_slot;
  logic [2:0]                            issue_done_level;
  logic [PERM_BITS-1:0]                  issue_done_perm;

  logic                                  take_valid;
  logic [SLOT_BITS-1:0]                  take_slot;
  logic                                  commit_valid;
  logic [SLOT_BITS-1:0]                  commit_slot;
  logic                                  commit_next;
  logic [2:0]                            commit_level;
  logic [PERM_BITS-1:0]                  commit_perm;
  logic                                  commit_park;
  logic                                  commit_kill;
  logic                                  commit_read_valid;
  logic [41:0]                           commit_read_line;
  logic [2:0]                            commit_read_level;
  logic [2:0]                            commit_read_entry;
  logic                                  commit_write_valid;
  logic                                  commit_write_park;
  logic [2:0]                            commit_write_level;
  logic [63:0]                           commit_frame_word;
  logic [63:0]                           commit_park_entry;
  logic [63:0]                           commit_park_info;
  logic [PORTS-1:0]                      rsp_commit_valid;
  logic [PTE_BITS-1:0]                   commit_rsp_entry;
  logic [1:0]                            commit_rsp_size;
  logic [PERM_BITS-1:0]                  commit_rsp_perm;
  logic [STATUS_BITS-1:0]                commit_rsp_status;
  logic [CTX_BITS-1:0]                   commit_rsp_ctx;
  logic [TAG_BITS-1:0]                   commit_rsp_tag;
  logic [PORTS-1:0]                      direct_ready;
  logic [PORTS-1:0]                      queue_ready;

  logic                                  issue_request;
  logic [SLOT_BITS-1:0]                  issue_slot;
  logic [2:0]                            issue_level;
  logic                                  issue_grant;
  logic [63:0]                           issue_word;
  logic [3:0]                            pending_valid;
  logic [3:0][SLOT_BITS-1:0]             pending_slot;
  logic                                  pending_empty;
  logic                                  resolve_drop;
  logic [3:0]                            held_set_valid;
  logic [3:0][SLOT_BITS-1:0]             held_set_slot;

  logic [PORTS-1:0]                      unpark_request;
  logic [PORTS-1:0][SLOT_BITS-1:0]       unpark_slot;
  logic [PORTS-1:0]                      unpark_grant;
  logic                                  unpark_valid;
  logic [SLOT_BITS-1:0]                  unpark_granted_slot;
  logic [63:0]                           unpark_entry;
  logic [63:0]                           unpark_info;

  logic [PORTS-1:0]                      at_port_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]       at_port_slot;
  logic [PORTS-1:0][SLOT_BITS-1:0]       walk_done_slot;
  logic [PORTS-1:0]                      config_taken;
  logic [PORTS-1:0]                      config_done;

  ptw_slots u_slots (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc(alloc),
    .message(message),
    .message_next(message_next),
    .message_load(message_load),
    .resolve(resolve),
    .line_accept(line_accept),
    .line_stray(line_stray),
    .line_slot(arrival_slot),
    .line_error(line_error),
    .read_load(read_load),
    .read_load_slot(read_load_slot),
    .issue_done(issue_done),
    .issue_done_slot(issue_done_slot),
    .issue_done_level(issue_done_level),
    .issue_done_perm(issue_done_perm),
    .take_valid(take_valid),
    .take_slot(take_slot),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .commit_next(commit_next),
    .commit_level(commit_level),
    .commit_perm(commit_perm),
    .commit_park(commit_park),
    .held_set_valid(held_set_valid),
    .held_set_slot(held_set_slot),
    .unpark_valid(unpark_valid),
    .unpark_slot(unpark_granted_slot),
    .pending_empty(pending_empty),
    .at_port_valid(at_port_valid),
    .at_port_slot(at_port_slot),
    .walk_done(walk_done),
    .walk_done_slot(walk_done_slot),
    .next_free_slot(next_free_slot),
    .free_slots(free_slots),
    .slots_in_use(slots_in_use),
    .core_idle(slots_idle),
    .poison_any(poison_any),
    .poison_now(poison_now),
    .done_match(done_match),
    .slot_valid(slot_valid),
    .slot_need_read(slot_need_read),
    .slot_read_inflight(slot_read_inflight),
    .slot_wait_restart(slot_wait_restart),
    .slot_line_ready(slot_line_ready),
    .slot_line_error(slot_line_error),
    .slot_line_gen(slot_line_gen),
    .slot_parked(slot_parked),
    .slot_done(slot_done),
    .slot_held(slot_held),
    .slot_level(slot_level),
    .slot_perm(slot_perm),
    .slot_tag(slot_tag),
    .slot_port(slot_port)
  );

  // Request copy for the walk engine and the memory port
  logic [WALK_SLOTS-1:0][VPN_BITS-1:0]   copy_vpn;
  logic [WALK_SLOTS-1:0][CTX_BITS-1:0]   copy_ctx;

  ptw_request_copy u_request_copy (
    .clk(clk),
    .scan_en(scan_en),
    .alloc(alloc),
    .copy_vpn(copy_vpn),
    .copy_ctx(copy_ctx)
  );

  // Slot state memories
  ptw_slot_state u_slot_state (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .commit_write_valid(commit_write_valid),
    .commit_write_slot(commit_slot),
    .commit_write_park(commit_write_park),
    .commit_write_level(commit_write_level),
    .commit_frame_word(commit_frame_word),
    .commit_park_entry(commit_park_entry),
    .commit_park_info(commit_park_info),
    .resolve(resolve),
    .resolve_drop(resolve_drop),
    .alloc_valid(alloc.valid),
    .alloc_slot(alloc.slot),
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
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[18:16])
  );

  // Memory port
  ptw_mem_port u_mem_port (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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
    .slot_vpn(copy_vpn),
    .slot_ctx(copy_ctx),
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
    .commit_read_slot(commit_slot),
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

  // Line buffer, written from the memory response pins
  ptw_line_buffer u_line_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(line_write),
    .write_slot(line_write_slot),
    .write_line(mem_rsp_data),
    .read_request(buffer_read),
    .read_slot(buffer_read_slot),
    .read_line(buffer_line),
    .bist_select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[20:19])
  );

  // Walk engine
  ptw_walk u_walk (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .message(message),
    .poison_now(poison_now),
    .slot_line_ready(slot_line_ready),
    .slot_line_error(slot_line_error),
    .slot_line_gen(slot_line_gen),
    .slot_perm(slot_perm),
    .slot_vpn(copy_vpn),
    .slot_ctx(copy_ctx),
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
    .rsp_entry(commit_rsp_entry),
    .rsp_size(commit_rsp_size),
    .rsp_perm(commit_rsp_perm),
    .rsp_status(commit_rsp_status),
    .rsp_ctx(commit_rsp_ctx),
    .rsp_tag(commit_rsp_tag),
    .direct_ready(direct_ready),
    .queue_ready(queue_ready),
    .install(install)
  );

  // Keep one park number per slot
  // A slot parks at one port at a time, and at most one response parks a
  // cycle, so the ports share this table.
  logic [PORTS-1:0]                      park_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]       park_ticket;
  logic [SLOT_BITS-1:0]                  park_ticket_any;
  logic [WALK_SLOTS-1:0][SLOT_BITS-1:0]  slot_ticket;

  always_comb begin
    park_ticket_any = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (park_valid[p]) begin
        park_ticket_any = park_ticket[p];
      end
    end
  end

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_ticket
    always_ff @(posedge clk) begin
      if (park_valid != '0 && commit_slot == SLOT_BITS'(s)) begin
        slot_ticket[s] <= park_ticket_any;
      end
    end
  end

  // Response ports
  for (genvar i = 0; i < PORTS; i++) begin : g_rsp
    config_response_t port_answer;

    assign port_answer = (i == 0) ? answer : '0;

    ptw_rsp_port #(
      .PORT(i)
    ) u_rsp_port (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .rsp_valid(rsp_valid[i]),
      .rsp_ready(rsp_ready[i]),
      .rsp_entry(rsp_entry[i]),
      .rsp_size(rsp_size[i]),
      .rsp_perm(rsp_perm[i]),
      .rsp_status(rsp_status[i]),
      .rsp_ctx(rsp_ctx[i]),
      .rsp_tag(rsp_tag[i]),
      .commit_valid(rsp_commit_valid[i]),
      .commit_kill(commit_kill),
      .commit_slot(commit_slot),
      .commit_entry(commit_rsp_entry),
      .commit_size(commit_rsp_size),
      .commit_perm(commit_rsp_perm),
      .commit_status(commit_rsp_status),
      .commit_ctx(commit_rsp_ctx),
      .commit_tag(commit_rsp_tag),
      .direct_ready(direct_ready[i]),
      .queue_ready(queue_ready[i]),
      .done_match(done_match),
      .slot_parked(slot_parked),
      .slot_done(slot_done),
      .slot_port(slot_port),
      .slot_ticket(slot_ticket),
      .park_valid(park_valid[i]),
      .park_ticket(park_ticket[i]),
      .unpark_request(unpark_request[i]),
      .unpark_slot(unpark_slot[i]),
      .unpark_grant(unpark_grant[i]),
      .unpark_entry(unpark_entry),
      .unpark_info(unpark_info),
      .config_response(port_answer),
      .config_taken(config_taken[i]),
      .config_done(config_done[i]),
      .at_port_valid(at_port_valid[i]),
      .at_port_slot(at_port_slot[i]),
      .walk_done(walk_done[i]),
      .walk_done_slot(walk_done_slot[i])
    );
  end

  assign answer_taken = config_taken[0];
  assign answer_done = config_done[0];

  // Test access port
  ptw_tap #(
    .IDCODE(IDCODE)
  ) u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_map(bist_fail_map)
  );

  // Memory BIST
  ptw_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .run_async(bist_run),
    .core_idle(slots_idle && !answer_busy),
    .bist_fail(bist_fail),
    .hold(bist_hold),
    .select(bist_select),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .done(bist_done),
    .pass(bist_pass),
    .fail_map(bist_fail_map),
    .sweep_start(bist_sweep_start)
  );

`ifndef SYNTHESIS
  // Check only after the first core reset, since the state is undefined before it
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the walk engine's read record agrees with the slot
  a_commit_level: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    commit_valid |-> commit_level == slot_level[commit_slot[$clog2(WALK_SLOTS)-1:0]]);

  // Check that an empty slot table leaves no line in the take queue, the
  // buffer read or the take and commit stages, which the BIST rule relies on
  a_idle_no_line: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    slots_idle |-> u_walk.count_q == '0 && !u_walk.read_valid_q && !take_valid && slot_line_ready == '0);

  // Check that the park numbered at a port is the park written to the slot state
  a_park_ticket: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    $onehot0(park_valid) && (park_valid != '0) == (commit_write_valid && commit_write_park));
`endif

endmodule
