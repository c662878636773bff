// Tinian-PTW testbench runs

  // ---------------------------------------------------------------------
  // Common start

  int case_number = 0;

  task automatic start_run(int latency, bit wait_sweep = 1);
    bit [63:0] value;
    set_memory(MEMORY_ALWAYS, 100, latency, latency);
    fork
      begin
        repeat (2) @(negedge tck);
        #3.0;
        trst_n = 1'b1;
      end
    join_none
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(3);
    wait (trst_n === 1'b1);
    tap_leave_reset();
    if (!wait_sweep) return;
    config_read_register(REG_ID, value);
    walk_slots = int'(value[7:0]);
    line_read_bound = LINE_READ_BOUND_PER_SLOT * walk_slots - LINE_READ_BOUND_LESS;
    note($sformatf("out of reset, WALK_SLOTS %0d, a line is read at most %0d cycles after it returns", walk_slots,
                   line_read_bound));
    wait_sweep_done();
  endtask

  function automatic bit [44:0] case_vpn(int first_index);
    case_number++;
    return vpn_of((first_index + case_number) % 509 + 1, case_number % 509 + 1, 3, 17, 33);
  endfunction

  task automatic read_counter(bit [7:0] address, output longint value);
    bit [63:0] raw;
    config_read_register(address, raw);
    value = longint'(raw[31:0]);
  endtask

  task automatic expect_counter(bit [7:0] address, longint start_value, longint delta, string what);
    longint value;
    read_counter(address, value);
    if (value - start_value != delta)
      fail($sformatf("%s: counter %h moved by %0d, expected %0d", what, address, value - start_value, delta));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(cycle_done);
  endtask

  // Warm the directory with a lone walk of a page
  task automatic warm_page(bit [44:0] vpn, bit [15:0] ctx);
    completion_t done;
    walk_once(0, vpn, ctx, done);
    wait_cycles(16);
  endtask

  // ---------------------------------------------------------------------
  // Directed walks

  typedef struct {
    string name;
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [2:0] status;
    bit [1:0] size;
    bit [7:0] perm;
  } walk_case_t;

  task automatic test_walks();
    walk_case_t cases [$];
    walk_case_t item;
    completion_t done;
    completion_t twins [$];
    bit [34:0] tags [$];
    bit [34:0] tag;
    bit [47:0] addresses [$];
    bit [47:0] address;
    bit [63:0] entry;
    bit [35:0] frame;
    longint hits;
    int from;
    int expected_hits;
    int deepest;

    start_run(24);

    // Build one page per case, each under its own level 5 entry of context 1
    item = '{name: "4 KB page, reserved bits set", vpn: vpn_of(1, 2, 3, 4, 5), ctx: 16'h0001,
             status: OK, size: SIZE_4K, perm: 8'hE0};
    void'(builder.map(item.ctx, item.vpn, 1, make_entry(1'b1, 1'b0, 8'hEF, 36'h9_8765_4321, 18'h3_FFFF), path_perms));
    for (int level = 5; level >= 2; level--) begin
      address = path_address(item.ctx, item.vpn, level);
      entry = memory.latest({16'h0, address});
      entry[11:10] = 2'b11;
      entry[63:48] = 16'hA5C3;
      builder.set_entry(address, entry);
    end
    cases.push_back(item);

    item = '{name: "4 KB page with leaf bit set", vpn: vpn_of(2, 511, 0, 256, 511), ctx: 16'h0001,
             status: OK, size: SIZE_4K, perm: 8'hE0};
    void'(builder.map(item.ctx, item.vpn, 1, make_entry(1'b1, 1'b1, 8'hEF, 36'h1_2345_6789), path_perms));
    cases.push_back(item);

    item = '{name: "2 MB page", vpn: vpn_of(3, 7, 9, 11, 13), ctx: 16'h0001, status: OK, size: SIZE_2M, perm: 8'hF0};
    void'(builder.map(item.ctx, item.vpn, 2, make_entry(1'b1, 1'b1, 8'hF7, 36'hA_BCDE_F200), path_perms));
    cases.push_back(item);

    item = '{name: "2 MB page with frame bit 9 set", vpn: vpn_of(27, 1, 1, 1, 1), ctx: 16'h0001,
             status: OK, size: SIZE_2M, perm: 8'hF0};
    void'(builder.map(item.ctx, item.vpn, 2, make_entry(1'b1, 1'b1, 8'hF7, 36'h0_0000_0200), path_perms));
    cases.push_back(item);

    item = '{name: "1 GB page", vpn: vpn_of(4, 100, 200, 300, 400), ctx: 16'h0001, status: OK, size: SIZE_1G, perm: 8'hF8};
    void'(builder.map(item.ctx, item.vpn, 3, make_entry(1'b1, 1'b1, 8'hFB, 36'h7_FFFC_0000), path_perms));
    cases.push_back(item);

    for (int level = 5; level >= 1; level--) begin
      item = '{name: "", vpn: vpn_of(10 + level, 3, 4, 5, 6), ctx: 16'h0001,
               status: NOT_PRESENT, size: SIZE_4K, perm: 8'h7F};
      item.name = $sformatf("not present at level %0d", level);
      for (int above = 5; above > level; above--) item.perm &= path_perms[above];
      void'(builder.map(item.ctx, item.vpn, level, make_entry(1'b0, level % 2 == 0, 8'h7F, 36'h5_5555_5555), path_perms));
      cases.push_back(item);
    end

    item = '{name: "zero entry at level 3", vpn: vpn_of(20, 1, 2, 3, 4), ctx: 16'h0001, status: NOT_PRESENT, size: SIZE_4K,
             perm: 8'h00};
    void'(builder.address_of(item.ctx, item.vpn, 3, path_perms));
    cases.push_back(item);

    item = '{name: "bad leaf at level 5", vpn: vpn_of(21, 1, 2, 3, 4), ctx: 16'h0001, status: BAD_LEAF, size: SIZE_4K,
             perm: 8'hBF};
    void'(builder.map(item.ctx, item.vpn, 5, make_entry(1'b1, 1'b1, 8'hBF, 36'h0_0004_0000), path_perms));
    cases.push_back(item);

    item = '{name: "bad leaf at level 4", vpn: vpn_of(22, 1, 2, 3, 4), ctx: 16'h0001, status: BAD_LEAF, size: SIZE_4K,
             perm: 8'hBE};
    void'(builder.map(item.ctx, item.vpn, 4, make_entry(1'b1, 1'b1, 8'hBF, 36'h0_0004_0000), path_perms));
    cases.push_back(item);

    item = '{name: "misaligned 2 MB, frame bit 0", vpn: vpn_of(23, 1, 2, 3, 4), ctx: 16'h0001, status: MISALIGNED,
             size: SIZE_4K, perm: 8'hF0};
    void'(builder.map(item.ctx, item.vpn, 2, make_entry(1'b1, 1'b1, 8'hF7, 36'h0_0000_0201), path_perms));
    cases.push_back(item);

    item = '{name: "misaligned 2 MB, frame bit 8", vpn: vpn_of(24, 1, 2, 3, 4), ctx: 16'h0001, status: MISALIGNED,
             size: SIZE_4K, perm: 8'hF0};
    void'(builder.map(item.ctx, item.vpn, 2, make_entry(1'b1, 1'b1, 8'hF7, 36'h0_0000_0100), path_perms));
    cases.push_back(item);

    item = '{name: "misaligned 1 GB, frame bit 17", vpn: vpn_of(25, 1, 2, 3, 4), ctx: 16'h0001, status: MISALIGNED,
             size: SIZE_4K, perm: 8'hF8};
    void'(builder.map(item.ctx, item.vpn, 3, make_entry(1'b1, 1'b1, 8'hFB, 36'h0_0006_0000 | 36'h2_0000), path_perms));
    cases.push_back(item);

    item = '{name: "misaligned 1 GB, frame bit 9", vpn: vpn_of(26, 1, 2, 3, 4), ctx: 16'h0001, status: MISALIGNED,
             size: SIZE_4K, perm: 8'hF8};
    void'(builder.map(item.ctx, item.vpn, 3, make_entry(1'b1, 1'b1, 8'hFB, 36'h0_0004_0200), path_perms));
    cases.push_back(item);

    // Memory errors, the level 5 one alone in its line of the root table
    for (int level = 5; level >= 1; level--) begin
      item = '{name: "", vpn: vpn_of(level == 5 ? 40 : 48 + level, 9, 8, 7, 6),
               ctx: 16'h0001, status: MEM_ERROR, size: SIZE_4K, perm: 8'hFF};
      item.name = $sformatf("memory error at level %0d", level);
      for (int above = 5; above > level; above--) item.perm &= path_perms[above];
      void'(map_4k(item.ctx, item.vpn));
      memory.mark_error(path_address(item.ctx, item.vpn, level));
      cases.push_back(item);
    end

    item = '{name: "context 2, same page as the first case", vpn: vpn_of(1, 2, 3, 4, 5), ctx: 16'h0002, status: OK,
             size: SIZE_4K, perm: 8'h60};
    void'(map_4k(item.ctx, item.vpn, 8'h6F));
    cases.push_back(item);

    item = '{name: "context FFFF, top indices", vpn: vpn_of(511, 511, 511, 511, 511), ctx: 16'hFFFF, status: OK,
             size: SIZE_4K, perm: 8'hE0};
    void'(map_4k(item.ctx, item.vpn));
    cases.push_back(item);

    item = '{name: "context 0, page 0", vpn: 45'h0, ctx: 16'h0000, status: OK, size: SIZE_4K, perm: 8'hE0};
    void'(map_4k(item.ctx, item.vpn));
    cases.push_back(item);

    // Cold walks, one at a time, with their line reads
    note($sformatf("%0d directed pages, cold walks", cases.size()));
    read_counter(REG_DIR_HITS, hits);
    foreach (cases[index]) begin
      from = read_log.size();
      walk_once(index % PORTS, cases[index].vpn, cases[index].ctx, done);
      if (done.result.status != cases[index].status || done.result.size != cases[index].size ||
          done.result.perm != cases[index].perm)
        fail($sformatf("%s: got %s, expected status %0d size %0d perm %h", cases[index].name, result_text(done.result),
                       cases[index].status, cases[index].size, cases[index].perm));
      walker.path(cases[index].vpn, cases[index].ctx, memory.current, 5, addresses);
      expect_reads(from, addresses, {cases[index].name, ", cold"});
      if (done.first_valid != last_line_cycle + LINE_TO_RESPONSE)
        fail($sformatf("%s on port %0d: response valid %0d cycles after its last line, expected %0d in an idle block",
                       cases[index].name, index % PORTS, done.first_valid - last_line_cycle, LINE_TO_RESPONSE));
      wait_cycles(12);
    end
    expect_counter(REG_DIR_HITS, hits, 0, "cold walks");

    // Same pages with the directory warm
    note("warm walks");
    expected_hits = 0;
    read_counter(REG_DIR_HITS, hits);
    foreach (cases[index]) begin
      deepest = deepest_cached(cases[index].ctx, cases[index].vpn);
      if (deepest <= 5) expected_hits++;
      from = read_log.size();
      walk_once((index + 1) % PORTS, cases[index].vpn, cases[index].ctx, done);
      if (done.result.status != cases[index].status || done.result.perm != cases[index].perm)
        fail($sformatf("%s, warm: got %s", cases[index].name, result_text(done.result)));
      walker.path(cases[index].vpn, cases[index].ctx, memory.current, deepest == 6 ? 5 : deepest - 1, addresses);
      expect_reads(from, addresses, {cases[index].name, ", warm"});
      wait_cycles(4);
    end
    expect_counter(REG_DIR_HITS, hits, expected_hits, "warm walks");

    // Four ports and one port twice on the same page
    note("same page on every port, and twice on one port");
    tags.delete();
    for (int port = 0; port < PORTS; port++) begin
      issue(port, cases[0].vpn, cases[0].ctx, tag, cycle + 3);
      tags.push_back(tag);
    end
    issue(2, cases[0].vpn, cases[0].ctx, tag, cycle + 3);
    tags.push_back(tag);
    twins.delete();
    foreach (tags[index]) begin
      wait_walk(tags[index], done);
      twins.push_back(done);
    end
    foreach (twins[index])
      if (twins[index].result != twins[0].result)
        fail($sformatf("same page gave %s and %s", result_text(twins[0].result), result_text(twins[index].result)));

    // Every case at once on random ports, with back-pressure
    note("all pages together under back-pressure");
    set_responses(READY_RANDOM, 40);
    set_memory(MEMORY_RANDOM, 60, 5, 60);
    repeat (3)
      foreach (cases[index]) issue(random.below(PORTS), cases[index].vpn, cases[index].ctx, tag);
    wait_quiet();
    set_responses(READY_ALWAYS);
    response_order();
    expect_counter(REG_WALKS, 0, walks_taken, "WALKS after the directed walks");
  endtask

  // Page k of a port's level 1 table, each on its own line and at entry k mod 8
  function automatic bit [44:0] line_page(int i5, int port, int k);
    return vpn_of(i5, 4, 5, port, (k % 64) * 8 + k % 8);
  endfunction

  // Responses of one port under back-pressure leave in the order in which their walks finished
  task automatic response_order();
    bit [15:0] ctx;
    bit [34:0] tag;
    longint poisons;
    longint taken;
    longint checked;
    int next_page [PORTS];
    int restarts;

    note("response order: port 1 held, then toggling, with its queue refilled");
    ctx = 16'h0011;
    for (int port = 0; port < PORTS; port++) begin
      for (int k = 0; k < 64; k++) void'(map_4k(ctx, line_page(61, port, k)));
      warm_page(line_page(61, port, 0), ctx);
      next_page[port] = 1;
    end
    read_counter(REG_POISONS, poisons);
    checked = order_checked;
    track_leaf = 1;
    set_memory(MEMORY_ALTERNATE, 100, 14, 14);
    response_mode[1] = READY_HELD;

    // Park responses behind a full queue
    for (int index = 0; index < 14; index++) begin
      issue(1, line_page(61, 1, next_page[1]), ctx, tag);
      next_page[1]++;
    end
    wait_cycles(120);

    // Refill the port while it takes a response in some cycles only
    restarts = 0;
    for (int step = 0; step < 1500; step++) begin
      @(cycle_done);
      if (step % 300 < 200) response_mode[1] = random.chance(35) ? READY_ALWAYS : READY_HELD;
      else response_mode[1] = READY_HELD;
      for (int port = 0; port < PORTS; port++) begin
        if (request_queue[port].size() == 0 && (port == 1 || random.chance(20))) begin
          issue(port, line_page(61, port, next_page[port]), ctx, tag);
          next_page[port] = (next_page[port] + 1) % 64;
        end
      end

      // Restart some waiting walks of port 1, which then finish again later
      if (step % 97 == 50 && message_queue.size() == 0) begin
        foreach (outstanding[waiting]) begin
          if (outstanding[waiting].port == 1 && !(rsp_valid[1] === 1'b1 && rsp_tag[1] == waiting)) begin
            void'(send(OP_INVALIDATE, invalidation(outstanding[waiting].vpn, 0, ctx, 5'h01)));
            restarts++;
            break;
          end
        end
      end
    end
    response_mode[1] = READY_ALWAYS;
    wait_quiet();
    track_leaf = 0;
    note($sformatf("response order: %0d responses checked, %0d messages for waiting walks of port 1",
                   order_checked - checked, restarts));
    if (order_checked - checked < 200) fail($sformatf("response order: only %0d responses checked", order_checked - checked));
  endtask

  // ---------------------------------------------------------------------
  // Random traffic

  bit [44:0] pool_vpn [$];
  bit [15:0] pool_ctx [$];

  function automatic void build_pool(bit [15:0] contexts [$]);
    bit [8:0] upper [5:2][$];
    bit [44:0] vpn;
    foreach (contexts[index]) begin
      for (int level = 5; level >= 2; level--) begin
        upper[level].delete();
        repeat (level == 2 ? 4 : (level == 5 ? 2 : 3)) upper[level].push_back(9'(random.next()));
      end
      repeat (90) begin
        vpn = {upper[5][random.below(upper[5].size())], upper[4][random.below(upper[4].size())],
               upper[3][random.below(upper[3].size())], upper[2][random.below(upper[2].size())], 9'(random.next())};
        pool_vpn.push_back(vpn);
        pool_ctx.push_back(contexts[index]);
        builder.random_page(random, contexts[index], vpn, 1);
      end
    end
  endfunction

  function automatic void random_change();
    int pick;
    int level;
    int high;
    int size;
    int change;
    bit [47:0] addresses [$];
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [4:0] mask;
    pick = random.below(pool_vpn.size());
    vpn = pool_vpn[pick];
    ctx = pool_ctx[pick];
    walker.path(vpn, ctx, memory.current, 5, addresses);
    pick = random.below(addresses.size());
    if (memory.is_error(addresses[pick])) return;
    level = 5 - pick;
    change = open_change();
    builder.set_entry(addresses[pick], builder.random_entry(random, level));
    foreach (pool_vpn[index])
      if (pool_ctx[index] == ctx) builder.random_page(random, ctx, pool_vpn[index], 0);
    high = level;
    if (level < 5 && random.chance(10)) high = random.range(level + 1, 5);
    mask = 5'(1 << (high - 1));
    if (random.chance(30)) mask |= 5'(random.below(1 << (high - 1)));
    size = random.range(0, level_size(high) + 2);
    void'(send(OP_INVALIDATE, invalidation(vpn, size, ctx, mask, 24'(random.next())), change));
  endfunction

  function automatic void random_message(bit [15:0] contexts [$]);
    bit [44:0] base;
    bit [4:0] mask;
    int size;
    int pick;
    base = pool_vpn[random.below(pool_vpn.size())] ^ 45'(random.below(1 << random.below(12)));
    pick = random.below(100);
    if (pick < 5) mask = 5'h00;
    else if (pick < 8) mask = 5'(random.range(2, 31));
    else mask = 5'h01;
    size = random.chance(5) ? random.range(45, 63) : random.range(0, 12);
    void'(send(OP_INVALIDATE, invalidation(base, size, random.chance(80) ? contexts[random.below(contexts.size())] :
                                           16'(random.next()), mask, 24'(random.next()))));
  endfunction

  task automatic test_random();
    bit [15:0] contexts [$];
    bit [34:0] tag;
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [44:0] recent_vpn [PORTS];
    bit [15:0] recent_ctx [PORTS];
    bit [63:0] value;
    longint taken;
    longint held_until [PORTS];
    int length;
    int pick;

    length = 50000;
    void'($value$plusargs("length=%d", length));
    start_run(40);
    contexts = '{16'h0001, 16'h0002, 16'h00F0, 16'hFFFF};

    // An even seed moves the root tables away from frame 0
    if (seed % 2 == 0) begin
      config_write_register(REG_ROOT_BASE, 64'h0000_0000_0004_0000);
      invalidate('0, 45, 16'h0001, 5'h10, last_root_change, 0, taken);
      wait_sweep_done();
    end
    build_pool(contexts);
    note($sformatf("%0d pages in the pool, %0d entries", pool_vpn.size(), memory.cells.size()));
    for (int port = 0; port < PORTS; port++) begin
      recent_vpn[port] = pool_vpn[port];
      recent_ctx[port] = pool_ctx[port];
      held_until[port] = 0;
    end

    set_memory(MEMORY_RANDOM, 80, 10, 150, 1, 2);
    set_responses(READY_RANDOM, 75);
    junk_payload = 1;
    junk_message = 1;

    for (int step = 0; step < length; step++) begin
      @(cycle_done);
      for (int port = 0; port < PORTS; port++) begin
        if (request_queue[port].size() < 2 && random.chance(60)) begin
          pick = random.below(100);
          if (pick < 85) begin
            pick = random.below(pool_vpn.size());
            vpn = pool_vpn[pick];
            ctx = pool_ctx[pick];
          end else if (pick < 95) begin
            pick = random.below(PORTS);
            vpn = recent_vpn[pick];
            ctx = recent_ctx[pick];
          end else begin
            vpn = 45'(random.next());
            ctx = contexts[random.below(contexts.size())];
          end
          issue(port, vpn, ctx, tag);
          recent_vpn[port] = vpn;
          recent_ctx[port] = ctx;
        end
        if (held_until[port] != 0 && cycle >= held_until[port]) begin
          response_mode[port] = READY_RANDOM;
          held_until[port] = 0;
        end
      end
      if (random.below(1000) < 80 && message_queue.size() < 4) random_message(contexts);
      if (random.below(1000) < 10 && message_queue.size() < 4) begin
        pick = random.below(14);
        config_read_start(pick == 13 ? 8'(random.range(10, 255)) : 8'(pick), tag);
      end
      if (random.below(1000) < 2) begin
        if (random.chance(50)) void'(send(OP_WRITE, config_write(REG_ECC_INJECT, random.chance(50) ? 64'h0 : random.next())));
        else void'(send(OP_WRITE, config_write(REG_CONTROL, random.chance(60) ? 64'h3 : random.next())));
      end
      if (random.below(1000) < 2) void'(send(OP_NONE, {random.next(), random.next()}));
      if (step % 600 == 300) random_change();
      if (step % 3000 == 1500) begin
        pick = random.below(PORTS);
        response_mode[pick] = READY_HELD;
        held_until[pick] = cycle + random.range(150, 400);
      end
      if (step % 4000 == 0) note($sformatf("%0d walks answered, %0d waiting, %0d versions", walks_accepted - outstanding.size(),
                                           outstanding.size(), memory.current));
    end

    // Drain and check the counters exactly
    note("draining");
    junk_message = 0;
    void'(send(OP_WRITE, config_write(REG_CONTROL, 64'h3)));
    set_responses(READY_ALWAYS);
    set_memory(MEMORY_ALWAYS, 100, 10, 150, 0, 0);
    wait_quiet(40);
    expect_counter(REG_WALKS, 0, walks_taken, "WALKS after random traffic");
    expect_counter(REG_INVALIDATIONS, 0, invalidations_taken, "INVALIDATIONS after random traffic");
    config_read_register(REG_STATUS, value);
    if (value[15:8] != 0) fail($sformatf("STATUS shows %0d slots in use after every walk was answered", value[15:8]));
    note($sformatf("%0d lines returned, %0d spurious lines sent, %0d changes", lines_returned, spurious_sent, memory.current));
  endtask

  // ---------------------------------------------------------------------
  // Invalidation races

  // A message in each cycle of a walk that hits the directory
  task automatic race_lookup(int first_offset, int last_offset, int latency);
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    completion_t done;
    longint poisons;
    longint present;
    longint taken;
    int high;
    int change;
    int id;
    int from;
    bit expect_poison;
    bit checked;
    ctx = 16'h0003;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      high = offset <= 8 ? 3 : offset % 5 + 1;
      vpn = case_vpn(60);
      void'(map_4k(ctx, vpn));
      wait_sweep_done();
      warm_page(vpn, ctx);
      read_counter(REG_POISONS, poisons);
      present = cycle + 4;
      from = read_log.size();
      issue(1, vpn, ctx, tag, present);
      wait_until(present + offset);
      change = open_change();
      replace_at(ctx, vpn, high);
      id = send(OP_INVALIDATE, invalidation(vpn, level_size(high), ctx, 5'(1 << (high - 1))), change, present + 1 + offset);
      wait_walk(tag, done);
      wait_message(id, taken);
      if (done.accepted != present + 1)
        fail($sformatf("lookup race: request shown in cycle %0d to an idle block taken in cycle %0d", present, done.accepted));
      if (taken != present + 1 + offset)
        fail($sformatf("lookup race: message due in cycle %0d taken in cycle %0d", present + 1 + offset, taken));
      if (done.first_valid > taken + 1 && done.result != walker.walk(vpn, ctx, change))
        fail($sformatf("lookup race, message %0d cycles after the request: got %s, expected the new %s", offset,
                       result_text(done.result), result_text(walker.walk(vpn, ctx, change))));
      checked = 1;
      expect_poison = done.first_valid > taken + 1;
      if (offset < 0) checked = 0;
      if (high == 1 && expect_poison) begin
        // Level 1 only matches once the walk has left its lookup
        checked = reads_since(from) > 0 && read_log[from].accepted < taken;
      end
      wait_cycles(8);
      if (checked) expect_counter(REG_POISONS, poisons, expect_poison, $sformatf("lookup race offset %0d level %0d", offset, high));
    end
  endtask

  // Restart from every pattern of directory hits
  task automatic race_hit_patterns(int latency);
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [7:0] masks [4];
    bit [7:0] mask;
    bit [47:0] expected [$];
    bit [47:0] alternative [$];
    bit [47:0] addresses [$];
    completion_t done;
    longint errors_before;
    longint hits_before;
    longint poisons_before;
    longint taken;
    int from;
    int deepest;
    int change;
    int bad_count;
    bit hit [2:5];
    bit same;
    bit same_alternative;
    masks = '{8'h01, 8'h03, 8'h80, 8'h81};
    ctx = 16'h0004;
    for (int pattern = 0; pattern < 16; pattern++) begin
      deepest = 6;
      bad_count = 0;
      for (int level = 5; level >= 2; level--) begin
        hit[level] = pattern[level - 2];
        if (hit[level]) deepest = level;
        else bad_count++;
      end
      for (int high = (deepest - 1 < 2 ? 2 : deepest - 1); high <= 5; high++) begin
        vpn = case_vpn(120);
        void'(map_4k(ctx, vpn));
        mask = masks[case_number % 4];
        wait_sweep_done();
        read_counter(REG_ECC_ERRORS, errors_before);
        read_counter(REG_DIR_HITS, hits_before);
        read_counter(REG_POISONS, poisons_before);

        // Install with a check-bit error at every level that must miss
        config_write_register(REG_ECC_INJECT, hit[5] ? 64'h0 : 64'(mask));
        from = read_log.size();
        issue(0, vpn, ctx, tag);
        for (int level = 4; level >= 1; level--) begin
          wait_reads(from, 6 - level);
          wait_until(read_log[from + 5 - level].accepted + latency / 2);
          config_write_register(REG_ECC_INJECT, level >= 2 && !hit[level] ? 64'(mask) : 64'h0);
        end
        wait_walk(tag, done);
        wait_cycles(16);

        // Poison the second walk while its first line read is in flight
        from = read_log.size();
        issue(1, vpn, ctx, tag);
        wait_reads(from, 1);
        walker.path(vpn, ctx, memory.current, deepest == 6 ? 5 : deepest - 1, addresses);
        if (read_log[from].address != line_of(addresses[0]))
          fail($sformatf("hit pattern %b: first read %h, expected %h for a deepest hit at level %0d", pattern,
                         read_log[from].address, line_of(addresses[0]), deepest));
        wait_until(read_log[from].accepted + latency / 2);
        change = open_change();
        replace_at(ctx, vpn, high);
        invalidate(vpn, level_size(high), ctx, 5'(1 << (high - 1)), change, 0, taken);
        wait_walk(tag, done);
        if (done.result != walker.walk(vpn, ctx, change))
          fail($sformatf("hit pattern %b, restart at level %0d: got %s, expected %s", pattern, high,
                         result_text(done.result), result_text(walker.walk(vpn, ctx, change))));

        // The restart reads the restart level, or level 5 when its frame is not held
        walker.path(vpn, ctx, change, high, expected);
        walker.path(vpn, ctx, change, 5, alternative);
        same = read_log.size() - from - 1 == expected.size();
        same_alternative = read_log.size() - from - 1 == alternative.size();
        for (int index = 0; index < expected.size() && same; index++)
          if (read_log[from + 1 + index].address != line_of(expected[index])) same = 0;
        for (int index = 0; index < alternative.size() && same_alternative; index++)
          if (read_log[from + 1 + index].address != line_of(alternative[index])) same_alternative = 0;
        if (high == 5 || high + 1 == deepest) begin
          if (!same) fail($sformatf("hit pattern %b: restart did not read from level %0d, whose frame the walk holds", pattern, high));
        end else if (hit[high + 1]) begin
          if (!same && !same_alternative)
            fail($sformatf("hit pattern %b: restart read neither from level %0d nor from level 5", pattern, high));
        end else if (!same_alternative) begin
          fail($sformatf("hit pattern %b: restart at level %0d without its frame did not read from level 5", pattern, high));
        end
        wait_cycles(8);
        expect_counter(REG_ECC_ERRORS, errors_before, bad_count, $sformatf("hit pattern %b ECC_ERRORS", pattern));
        expect_counter(REG_DIR_HITS, hits_before, deepest <= 5, $sformatf("hit pattern %b DIR_HITS", pattern));
        expect_counter(REG_POISONS, poisons_before, 1, $sformatf("hit pattern %b POISONS", pattern));
      end
    end
  endtask

  // A message and the matching line in the same cycle, and cycles apart
  task automatic race_line(int latency);
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [47:0] expected [$];
    completion_t done;
    read_record_t line;
    longint poisons;
    longint taken;
    int from;
    int change;
    int id;
    int after;
    ctx = 16'h0005;
    for (int level = 5; level >= 1; level--) begin
      for (int offset = -2; offset <= 2; offset++) begin
        vpn = case_vpn(200);
        void'(map_4k(ctx, vpn));
        wait_sweep_done();
        read_counter(REG_POISONS, poisons);
        from = read_log.size();
        issue(2, vpn, ctx, tag);
        wait_reads(from, 6 - level);
        line = read_log[from + 5 - level];
        change = open_change();
        replace_at(ctx, vpn, level);
        id = send(OP_INVALIDATE, invalidation(vpn, level_size(level), ctx, 5'(1 << (level - 1))), change, line.due + offset);
        wait_walk(tag, done);
        wait_message(id, taken);
        if (taken != line.due + offset) fail($sformatf("line race: message due in cycle %0d taken in %0d", line.due + offset, taken));

        // Reads after the message start again at the level of the message
        after = from;
        while (after < read_log.size() && read_log[after].accepted <= taken + 1) after++;
        if (done.first_valid > taken + 1) begin
          walker.path(vpn, ctx, change, level, expected);
          expect_reads(after, expected, $sformatf("line race level %0d offset %0d, reads after the message", level, offset));
        end
        wait_cycles(8);
        expect_counter(REG_POISONS, poisons, done.first_valid > taken + 1, $sformatf("line race level %0d offset %0d", level, offset));

        // No stale entry may be left in the directory
        if (level >= 2) wait_sweep_done();
        from = read_log.size();
        walk_once(3, vpn, ctx, done);
        if (done.result != walker.walk(vpn, ctx, change))
          fail($sformatf("line race level %0d offset %0d: later walk got %s", level, offset, result_text(done.result)));
        walker.path(vpn, ctx, change, level >= 2 ? 5 : 1, expected);
        expect_reads(from, expected, $sformatf("line race level %0d offset %0d, later walk", level, offset));
      end
    end
  endtask

  // A level 1 message for a walk's leaf line from before its arrival to after its commit
  // With fillers > 0 that many lines of other walks arrive right behind the
  // leaf line, so that it waits in the buffer until they have been written.
  task automatic race_intake(int latency, int fillers);
    bit [44:0] vpn;
    bit [44:0] next_vpn;
    bit [44:0] filler_vpn [$];
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [34:0] next_tag;
    bit [34:0] filler_tag;
    completion_t done;
    read_record_t line;
    longint poisons;
    longint taken;
    string what;
    int change;
    int from;
    int id;
    int last_poisoned;
    bit poisoned;

    ctx = 16'h0009;
    for (int index = 0; index < fillers; index++) begin
      filler_vpn.push_back(vpn_of(470, 1, 2, 3, index * 8));
      void'(map_4k(ctx, filler_vpn[index]));
    end
    vpn = case_vpn(460);
    next_vpn = vpn ^ 45'h40;
    void'(map_4k(ctx, vpn));
    void'(map_4k(ctx, next_vpn));
    wait_sweep_done();
    warm_page(vpn, ctx);
    warm_page(next_vpn, ctx);
    foreach (filler_vpn[index]) warm_page(filler_vpn[index], ctx);

    // Poisons in cycles t to t+3 plus the wait drop the line, that is messages taken from t-1 on
    last_poisoned = fillers + 2;
    for (int offset = -2; offset <= last_poisoned + 2; offset++) begin
      what = $sformatf("intake race, %0d lines behind, message %0d cycles after the line", fillers, offset);
      read_counter(REG_POISONS, poisons);
      from = read_log.size();

      // Return the leaf line first and the filler lines in the cycles right after it
      if (fillers > 0) hold_returns_until = cycle + 100;
      issue(2, vpn, ctx, tag);
      wait_reads(from, 1);
      line = read_log[from];
      if (fillers > 0) begin
        foreach (filler_vpn[index]) issue(index % 2 == 0 ? 1 : 3, filler_vpn[index], ctx, filler_tag);
        wait_reads(from, 1 + fillers);
        if (read_log[from + fillers].accepted >= hold_returns_until) fail($sformatf("%s: filler reads too late", what));
        line = read_log[from];
      end
      if (line.due + offset <= cycle + 1) fail($sformatf("%s: line due too early for the message", what));
      change = open_change();
      replace_at(ctx, vpn, 1);
      id = send(OP_INVALIDATE, invalidation(vpn, 0, ctx, 5'h01), change, line.due + offset);
      wait_walk(tag, done);

      // Put the next walk into the same slot at once
      issue(0, next_vpn, ctx, next_tag);
      wait_message(id, taken);
      if (taken != line.due + offset) fail($sformatf("%s: message due in cycle %0d taken in %0d", what, line.due + offset, taken));
      poisoned = done.first_valid > taken + 1;
      if (offset <= last_poisoned && !poisoned)
        fail($sformatf("%s: response valid in cycle %0d, before the line could commit, and not refetched", what,
                       done.first_valid));
      if (poisoned) expect_reads_after(taken + 1, from, vpn, ctx, change, 1, {what, ", refetch"});
      wait_walk(next_tag, done);
      wait_quiet();
      if (read_log[read_log.size() - 1].address != line_of(path_address(ctx, next_vpn, 1)))
        fail($sformatf("%s: the next walk in the slot did not end with its own leaf read", what));
      expect_counter(REG_POISONS, poisons, poisoned, what);
      hold_returns_until = -1;
    end
  endtask

  // Stop the run when a walk is lost, since its slot never frees again
  function automatic void give_up(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  // Dropped lines refetched while the take queue is full
  // Every slot waits for a leaf line that the memory holds back, and then
  // all lines return back to back. The lines of a group of slots are dropped
  // while they wait, and their refetched lines follow the burst one a cycle.
  // Each refetch but the last is accepted with the queue full and the next
  // line at the pins, so a refetch must take its slot's old entry. A second
  // entry would overwrite the oldest one, whose walk then never answers.
  task automatic race_full_queue();
    bit [44:0] pages [$];
    bit [47:0] leaves [$];
    bit [34:0] tags [$];
    bit [34:0] tag;
    int page_of_slot [int];
    int slot_of_page [int];
    int group [$];
    int order [$];
    line_t held [$];
    line_t refetched [$];
    completion_t done;
    longint poisons;
    longint burst;
    longint deadline;
    longint waited;
    longint worst;
    bit [15:0] ctx;
    string what;
    int covered;
    int rounds;
    int first;
    int from;
    int slot;
    int found;

    ctx = 16'h0016;
    covered = 7;
    for (int index = 0; index < walk_slots; index++) begin
      pages.push_back(vpn_of(490, 1, 2, 3, index * 8));
      void'(map_4k(ctx, pages[index]));
    end
    wait_sweep_done();
    warm_page(pages[0], ctx);
    foreach (pages[index]) leaves.push_back(line_of(path_address(ctx, pages[index], 1)));

    // Move the group on each round, so that every slot is once refetched ahead of another refetch
    rounds = (walk_slots + covered - 1) / covered;
    worst = 0;
    for (int round = 0; round < rounds; round++) begin
      group.delete();
      for (int step = 0; step <= covered; step++) group.push_back((round * covered + step) % walk_slots);
      first = (round * covered + covered + 1) % walk_slots;
      what = $sformatf("full take queue, %0d slots from slot %0d refetched", group.size(), group[0]);
      wait_quiet();
      read_counter(REG_POISONS, poisons);

      // Start a walk in every slot and hold its leaf line
      hold_returns_until = cycle + 100000;
      from = read_log.size();
      tags.delete();
      foreach (pages[index]) begin
        issue(index % PORTS, pages[index], ctx, tag);
        tags.push_back(tag);
      end
      wait_reads(from, walk_slots);
      page_of_slot.delete();
      slot_of_page.delete();
      for (int index = from; index < read_log.size(); index++) begin
        slot = int'(read_log[index].tag[5:0]);
        found = -1;
        foreach (leaves[page]) if (read_log[index].address == leaves[page]) found = page;
        if (found < 0 || page_of_slot.exists(slot))
          give_up($sformatf("%s: read %h tag %h is not the only leaf read of its slot", what, read_log[index].address,
                            read_log[index].tag));
        page_of_slot[slot] = found;
        slot_of_page[found] = slot;
      end
      if (returns.size() != walk_slots) give_up($sformatf("%s: %0d lines held, expected %0d", what, returns.size(), walk_slots));

      // Return the lines back to back, one ready slot first and the group right behind it
      burst = cycle + 2;
      order = group;
      order.push_front(first);
      held = returns;
      returns.delete();
      foreach (order[position])
        foreach (held[index]) if (held[index].tag[5:0] == 6'(order[position])) returns.push_back(held[index]);
      foreach (held[index]) begin
        found = 0;
        foreach (order[position]) if (held[index].tag[5:0] == 6'(order[position])) found = 1;
        if (!found) returns.push_back(held[index]);
      end
      foreach (returns[index]) returns[index].due = burst;

      // Drop each group line after it was accepted
      foreach (group[step])
        void'(send(OP_INVALIDATE, invalidation(pages[page_of_slot[group[step]]], 0, ctx, 5'h01), NO_CHANGE, burst + step + 3));

      // Move the refetched lines right behind the burst, in group order
      do begin
        @(cycle_done);
        found = 0;
        foreach (returns[index]) if (returns[index].accepted >= burst) found++;
        if (cycle > burst + 4 * walk_slots) give_up($sformatf("%s: %0d of %0d refetch reads seen", what, found, group.size()));
      end while (found < group.size());
      if (returns.size() == group.size())
        give_up($sformatf("%s: the refetch reads came after the burst had ended", what));
      held = returns;
      returns.delete();
      refetched.delete();
      foreach (held[index]) if (held[index].accepted < burst) returns.push_back(held[index]);
      foreach (group[step])
        foreach (held[index])
          if (held[index].accepted >= burst && held[index].tag[5:0] == 6'(group[step])) refetched.push_back(held[index]);
      foreach (refetched[index]) begin
        if (refetched[index].address != leaves[page_of_slot[group[index]]])
          give_up($sformatf("%s: slot %0d refetched %h instead of its leaf line", what, group[index], refetched[index].address));
        refetched[index].due = burst;
        returns.push_back(refetched[index]);
      end
      hold_returns_until = -1;

      // Every walk answers within the wait bound after its last leaf line
      deadline = burst + walk_slots + group.size() + line_read_bound + READ_TO_RESPONSE;
      foreach (tags[index]) begin
        while (!completed.exists(tags[index]) && cycle <= deadline) @(cycle_done);
        if (!completed.exists(tags[index]))
          give_up($sformatf("%s: the walk in slot %0d got no response by cycle %0d, its line was lost from the take queue",
                            what, slot_of_page[index], deadline));
        done = completed[tags[index]];
        waited = done.first_valid - READ_TO_RESPONSE - line_arrival[leaves[index]];
        if (waited > worst) worst = waited;
        if (waited > line_read_bound)
          fail($sformatf("%s: the line of slot %0d was read %0d cycles after it arrived, more than %0d", what,
                         slot_of_page[index], waited, line_read_bound));
      end
      wait_quiet();
      expect_counter(REG_POISONS, poisons, group.size(), what);
      note($sformatf("%s behind a burst of %0d lines from cycle %0d", what, walk_slots, burst));
    end
    note($sformatf("full take queue: a line waited at most %0d cycles, the bound is %0d", worst, line_read_bound));
  endtask

  // A message compared in the cycles around the one in which a queued response is loaded into the output register
  task automatic race_queue_head(int latency);
    bit [44:0] first_vpn;
    bit [44:0] head_vpn;
    bit [44:0] block_vpn;
    bit [15:0] ctx;
    bit [34:0] first_tag;
    bit [34:0] head_tag;
    bit [34:0] block_tags [$];
    bit [34:0] tag;
    completion_t done;
    longint poisons;
    longint taken;
    longint handover;
    int change;
    int other;
    int from;
    int id;

    ctx = 16'h000A;
    for (int port = 0; port < PORTS; port++) begin
      for (int blocked = 0; blocked < 6; blocked += 1 + port % 2) begin
        for (int offset = -3; offset <= 1; offset++) begin
          // Move the head's slot number up by holding walks in the lowest slots
          read_counter(REG_POISONS, poisons);
          other = (port + 1) % PORTS;
          response_mode[other] = READY_HELD;
          block_tags.delete();
          for (int index = 0; index < blocked; index++) begin
            block_vpn = vpn_of(480, 1, port, blocked, index);
            void'(map_4k(ctx, block_vpn));
            issue(other, block_vpn, ctx, tag);
            block_tags.push_back(tag);
          end
          first_vpn = vpn_of(481, port, blocked, offset + 3, 1);
          head_vpn = vpn_of(481, port, blocked, offset + 3, 2);
          void'(map_4k(ctx, first_vpn));
          void'(map_4k(ctx, head_vpn));
          response_mode[port] = READY_HELD;
          from = read_log.size();
          issue(port, first_vpn, ctx, first_tag);
          issue(port, head_vpn, ctx, head_tag);
          wait_reads(from, 2);
          wait_reads_settle();
          if (rsp_valid[port] !== 1'b1 || (rsp_tag[port] != first_tag && rsp_tag[port] != head_tag)) begin
            fail($sformatf("queue head race: no walk response valid at held port %0d", port));
            return;
          end
          if (rsp_tag[port] == head_tag) begin
            head_tag = first_tag;
            first_tag = rsp_tag[port];
            head_vpn = first_vpn;
          end

          // Hand over the first response in cycle handover and time the message around it
          handover = cycle + 12;
          change = open_change();
          replace_at(ctx, head_vpn, 1);
          id = send(OP_INVALIDATE, invalidation(head_vpn, 0, ctx, 5'h01), change, handover + offset);
          wait_until(handover - 1);
          response_mode[port] = READY_ALWAYS;
          wait_walk(first_tag, done);
          if (done.taken != handover) fail($sformatf("queue head race: first response taken in %0d, not %0d", done.taken, handover));
          wait_walk(head_tag, done);
          wait_message(id, taken);
          response_mode[other] = READY_ALWAYS;
          foreach (block_tags[index]) wait_walk(block_tags[index], done);
          wait_quiet();
          expect_counter(REG_POISONS, poisons, completed[head_tag].first_valid > taken + 1,
                         $sformatf("queue head race, port %0d, %0d slots held, message %0d cycles from the handshake", port,
                                   blocked, offset));
        end
      end
    end
  endtask

  // Queued, parked and valid responses behind a held port
  task automatic race_backpressure(int high, int latency);
    bit [44:0] base;
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tags [$];
    bit [34:0] side_tags [$];
    bit [34:0] tag;
    bit [34:0] shown;
    completion_t done;
    longint poisons;
    longint taken;
    int from;
    int change;
    int count;
    ctx = 16'h0006;
    count = 40;
    base = case_vpn(300) & ~45'h1FF;
    for (int index = 0; index < count + 8; index++) void'(map_4k(ctx, base | 45'(index)));
    wait_sweep_done();
    warm_page(base, ctx);
    read_counter(REG_POISONS, poisons);
    response_mode[0] = READY_HELD;
    from = read_log.size();
    tags.delete();
    side_tags.delete();
    for (int index = 0; index < count; index++) begin
      issue(0, base | 45'(index), ctx, tag);
      tags.push_back(tag);
    end
    for (int index = 0; index < 8; index++) begin
      issue(1, base | 45'(count + index), ctx, tag);
      side_tags.push_back(tag);
    end
    foreach (side_tags[index]) wait_walk(side_tags[index], done);
    wait_reads(from, count + 8);
    wait_cycles(latency + 30);
    if (rsp_valid[0] !== 1'b1) fail("back-pressure race: no response valid at the held port");
    shown = rsp_tag[0];
    change = open_change();
    if (high == 1) begin
      for (int index = 0; index < count; index++) replace_at(ctx, base | 45'(index), 1);
    end else begin
      replace_at(ctx, base, high);
      for (int index = 1; index < count; index++)
        void'(builder.map(ctx, base | 45'(index), 1, make_entry(1'b1, 1'b0, 8'hFF, 36'(random.next())), open_perms));
    end
    from = read_log.size();
    invalidate(base, level_size(high < 2 ? 2 : high), ctx, 5'(1 << (high - 1)), change, 0, taken);
    wait_cycles(latency * 6 + 60);
    if (high == 1 && reads_since(from) != count - 1)
      fail($sformatf("back-pressure race: %0d reads after the message, expected %0d", reads_since(from), count - 1));
    response_mode[0] = READY_ALWAYS;
    foreach (tags[index]) begin
      wait_walk(tags[index], done);
      vpn = base | 45'(index);
      if (tags[index] == shown) begin
        if (done.result != walker.walk(vpn, ctx, change - 1))
          fail($sformatf("back-pressure race: the response valid at the message changed to %s", result_text(done.result)));
      end else if (done.result != walker.walk(vpn, ctx, change)) begin
        fail($sformatf("back-pressure race level %0d: queued or parked response for page %0d gave %s, expected %s", high, index,
                       result_text(done.result), result_text(walker.walk(vpn, ctx, change))));
      end
    end
    wait_quiet();
    expect_counter(REG_POISONS, poisons, 1, $sformatf("back-pressure race level %0d, one message for %0d walks", high, count - 1));
  endtask

  // A second message for a walk that waits to restart
  task automatic race_second_message(bit raise, int latency);
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [47:0] expected [$];
    bit [47:0] alternative [$];
    completion_t done;
    longint poisons;
    longint first_taken;
    longint taken;
    int from;
    int after;
    int first_change;
    int change;
    bit same;
    bit same_alternative;
    ctx = 16'h0007;
    vpn = case_vpn(400);
    void'(map_4k(ctx, vpn));
    wait_sweep_done();
    warm_page(vpn, ctx);
    read_counter(REG_POISONS, poisons);
    from = read_log.size();
    issue(2, vpn, ctx, tag);
    wait_reads(from, 1);
    wait_until(read_log[from].accepted + 10);
    first_change = open_change();
    replace_at(ctx, vpn, raise ? 1 : 3);
    invalidate(vpn, raise ? 0 : level_size(3), ctx, raise ? 5'h01 : 5'h04, first_change, 0, first_taken);
    wait_cycles(3);
    change = open_change();
    replace_at(ctx, vpn, raise ? 3 : 1);
    invalidate(vpn, raise ? level_size(3) : 0, ctx, raise ? 5'h04 : 5'h01, change, 0, taken);
    wait_walk(tag, done);
    if (done.result != walker.walk(vpn, ctx, change))
      fail($sformatf("second message (%s): got %s, expected %s", raise ? "higher" : "lower", result_text(done.result),
                     result_text(walker.walk(vpn, ctx, change))));
    after = from;
    while (after < read_log.size() && read_log[after].accepted <= taken + 1) after++;
    walker.path(vpn, ctx, change, 3, expected);
    walker.path(vpn, ctx, change, 5, alternative);
    same = read_log.size() - after == expected.size();
    same_alternative = read_log.size() - after == alternative.size();
    for (int index = 0; index < expected.size() && same; index++)
      if (read_log[after + index].address != line_of(expected[index])) same = 0;
    for (int index = 0; index < alternative.size() && same_alternative; index++)
      if (read_log[after + index].address != line_of(alternative[index])) same_alternative = 0;
    if (!same && !same_alternative)
      fail($sformatf("second message (%s): restart did not read from level 3 or 5", raise ? "higher" : "lower"));
    wait_cycles(8);
    expect_counter(REG_POISONS, poisons, 2, "second message");
  endtask

  // The match rule: context, level used and page bits from T up
  bit [34:0] match_tag;

  task automatic expect_match(bit [95:0] data, bit poisoned, string what);
    longint poisons;
    longint taken;
    int id;
    read_counter(REG_POISONS, poisons);
    if (!outstanding.exists(match_tag)) fail($sformatf("match rules: the walk ended before the message (%s)", what));
    id = send(OP_INVALIDATE, data);
    wait_message(id, taken);
    wait_cycles(6);
    expect_counter(REG_POISONS, poisons, poisoned, what);
  endtask

  task automatic race_match_rules();
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    completion_t done;
    longint poisons;
    longint invalidations;
    longint taken;
    int from;
    int id;
    ctx = 16'h0008;
    set_memory(MEMORY_ALWAYS, 100, 200, 200);
    read_counter(REG_INVALIDATIONS, invalidations);

    // A walk that waits for its level 1 line
    vpn = case_vpn(450);
    void'(map_4k(ctx, vpn));
    warm_page(vpn, ctx);
    from = read_log.size();
    issue(3, vpn, ctx, tag);
    match_tag = tag;
    wait_reads(from, 1);
    expect_match(invalidation(vpn, 0, ctx + 16'h1, 5'h01), 0, "other context");
    expect_match(invalidation(vpn ^ 45'h20, 5, ctx, 5'h01), 0, "page bit 5 differs, size 5");
    expect_match(invalidation(vpn ^ 45'h1F, 5, ctx, 5'h01), 1, "page bits 4 to 0 differ, size 5");
    expect_match(invalidation(vpn, 0, ctx, 5'h00), 0, "empty level mask");
    expect_match(invalidation(45'(random.next()), 45, ctx, 5'h01), 1, "size 45 covers every page");
    expect_match(invalidation(vpn ^ 45'h1FF, 0, ctx, 5'h03), 1, "levels 1 and 2, page bits below 9 differ");
    expect_match(invalidation(vpn ^ 45'h200, 0, ctx, 5'h02), 0, "level 2, page bit 9 differs");
    expect_match(invalidation(vpn ^ 45'h10_0000_0000, 0, ctx, 5'h10), 0, "level 5, page bit 36 differs");
    expect_match(invalidation(vpn ^ 45'h0_8000_0000, 0, ctx, 5'h10), 1, "level 5, page bit 35 differs");
    wait_walk(tag, done);

    // A cold walk that waits for its level 3 line
    vpn = case_vpn(450);
    void'(map_4k(ctx, vpn));
    wait_sweep_done();
    from = read_log.size();
    issue(3, vpn, ctx, tag);
    match_tag = tag;
    wait_reads(from, 3);
    expect_match(invalidation(vpn, 0, ctx, 5'h01), 0, "walk reading level 3, level 1 message");
    expect_match(invalidation(vpn, 0, ctx, 5'h02), 0, "walk reading level 3, level 2 message");
    expect_match(invalidation(vpn, 0, ctx, 5'h04), 1, "walk reading level 3, level 3 message");
    expect_match(invalidation(vpn, 0, ctx, 5'h08), 1, "walk reading level 3, level 4 message");
    wait_walk(tag, done);

    // A walk in its lookup does not use level 1
    set_memory(MEMORY_ALWAYS, 100, 20, 20);
    vpn = case_vpn(450);
    void'(map_4k(ctx, vpn));
    wait_sweep_done();
    warm_page(vpn, ctx);
    read_counter(REG_POISONS, poisons);
    issue(1, vpn, ctx, tag, cycle + 4);
    id = send(OP_INVALIDATE, invalidation(vpn, 0, ctx, 5'h01), NO_CHANGE, cycle + 6);
    wait_walk(tag, done);
    wait_message(id, taken);
    if (taken != done.accepted + 1) fail("match rules: lookup message not taken in the cycle after the request");
    wait_cycles(6);
    expect_counter(REG_POISONS, poisons, 0, "walk in its lookup, level 1 message");
    wait_quiet();
    expect_counter(REG_INVALIDATIONS, invalidations, invalidations_taken - invalidations, "match rules INVALIDATIONS");
  endtask

  task automatic test_races();
    int latency;
    latency = 16;
    start_run(latency);
    note("message in each cycle of a walk (R1)");
    race_lookup(-1, latency + 14, latency);
    note("restart from every directory hit pattern (R2)");
    set_memory(MEMORY_ALWAYS, 100, 24, 24);
    race_hit_patterns(24);
    note("message and line in the same cycle and apart, every level (R3)");
    set_memory(MEMORY_ALWAYS, 100, latency, latency);
    race_line(latency);
    note("message in each cycle from a line's arrival to its commit, and against a line that waits");
    set_memory(MEMORY_ALWAYS, 100, latency, latency);
    race_intake(latency, 0);
    race_intake(latency, 6);
    note("lines dropped and refetched while every slot waits in the take queue");
    race_full_queue();
    note("message as the head of a response queue is offered");
    race_queue_head(latency);
    note("queued, parked and valid responses (R4)");
    set_memory(MEMORY_ALWAYS, 100, 30, 30);
    race_backpressure(1, 30);
    race_backpressure(3, 30);
    note("second message for a poisoned walk");
    set_memory(MEMORY_ALWAYS, 100, 40, 40);
    race_second_message(0, 40);
    race_second_message(1, 40);
    note("match rules");
    race_match_rules();
    note("model counterexamples");
    race_counterexamples();
  endtask

  // ---------------------------------------------------------------------
  // Configuration

  task automatic test_config();
    bit [44:0] vpn;
    bit [44:0] base;
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [34:0] tag_first;
    bit [34:0] tag_second;
    bit [34:0] shown;
    bit [34:0] tags [$];
    bit [63:0] value;
    bit [63:0] earlier [bit [7:0]];
    completion_t done;
    longint taken;
    longint second_taken;
    longint answer_cycle;
    longint start;
    bit [7:0] addresses [$];
    int ids [$];
    int id;
    int from;
    int position;
    int change;

    start_run(20, 0);
    note("reset values");
    expect_register(REG_CONTROL, 64'h3, "CONTROL after reset");
    expect_register(REG_ROOT_BASE, 64'h0, "ROOT_BASE after reset");
    expect_register(REG_ECC_INJECT, 64'h0, "ECC_INJECT after reset");
    expect_register(REG_STATUS, 64'h1, "STATUS just after reset, sweep running");
    for (bit [7:0] address = REG_WALKS; address <= REG_POISONS; address++)
      expect_register(address, 64'h0, "counter after reset");
    config_read_register(REG_ID, value);
    walk_slots = int'(value[7:0]);
    wait_sweep_done();
    expect_register(REG_STATUS, 64'h0, "STATUS idle");

    note("missing registers");
    addresses = '{8'h0A, 8'h0B, 8'h10, 8'h3F, 8'h80, 8'hFE, 8'hFF};
    foreach (addresses[index]) config_read_register(addresses[index], value);

    note("writes and read-back");
    config_write_register(REG_CONTROL, '1);
    expect_register(REG_CONTROL, 64'h3, "CONTROL written with all ones");
    for (int setting = 0; setting < 4; setting++) begin
      config_write_register(REG_CONTROL, 64'(setting));
      expect_register(REG_CONTROL, 64'(setting), "CONTROL");
    end
    config_write_register(REG_ECC_INJECT, '1);
    expect_register(REG_ECC_INJECT, 64'hFF, "ECC_INJECT written with all ones");
    config_write_register(REG_ECC_INJECT, 64'hFFFF_FF5A);
    expect_register(REG_ECC_INJECT, 64'h5A, "ECC_INJECT");
    config_write_register(REG_ECC_INJECT, 64'h0);
    config_write_register(REG_ROOT_BASE, '1);
    expect_register(REG_ROOT_BASE, 64'hF_FFFF_FFFF, "ROOT_BASE written with all ones", 64'hF_FFFF_FFFF);
    config_write_register(REG_ROOT_BASE, 64'h1_2345_6789);
    expect_register(REG_ROOT_BASE, 64'h1_2345_6789, "ROOT_BASE", 64'hF_FFFF_FFFF);
    config_write_register(REG_ROOT_BASE, 64'h0);
    invalidate('0, 45, 16'h0000, 5'h10, last_root_change, 0, taken);

    // A read in the cycle after a write sees the new value
    note("read in the cycle after a write");
    addresses = '{REG_CONTROL, REG_ECC_INJECT, REG_ROOT_BASE};
    foreach (addresses[index]) begin
      start = cycle + 3;
      void'(send(OP_WRITE, config_write(addresses[index], 64'h1), NO_CHANGE, start));
      config_read_start(addresses[index], tag, start);
      config_read_wait(tag, value);
      if (value != 64'h1) fail($sformatf("register read in the cycle after its write reads %h", value));
    end
    config_write_register(REG_CONTROL, 64'h3);
    config_write_register(REG_ECC_INJECT, 64'h0);
    config_write_register(REG_ROOT_BASE, 64'h0);
    invalidate('0, 45, 16'h0000, 5'h10, last_root_change, 0, taken);
    wait_sweep_done();

    // Tags travel unchanged, all ones included
    next_config_tag = 35'h7_FFFF_FFFF;
    config_read_register(REG_ID, value);
    next_config_tag = 35'h5_5555_5555;
    config_read_register(REG_ID, value);
    next_config_tag = 35'h4_0000_1000;

    note("read-only and missing registers ignore writes");
    for (bit [7:0] address = REG_WALKS; address <= REG_POISONS; address++) begin
      config_read_register(address, value);
      earlier[address] = value;
    end
    addresses = '{REG_ID, REG_STATUS, REG_WALKS, REG_DIR_HITS, REG_ECC_ERRORS, REG_INVALIDATIONS, REG_POISONS, 8'h0A, 8'hFF};
    foreach (addresses[index]) config_write_register(addresses[index], 64'hDEAD_BEEF_0BAD_F00D);
    config_read_register(REG_ID, value);
    expect_register(REG_STATUS, 64'h0, "STATUS after a write");
    expect_register(REG_CONTROL, 64'h3, "CONTROL after writes elsewhere");
    expect_register(REG_ROOT_BASE, 64'h0, "ROOT_BASE after writes elsewhere");
    expect_register(REG_ECC_INJECT, 64'h0, "ECC_INJECT after writes elsewhere");
    for (bit [7:0] address = REG_DIR_HITS; address <= REG_POISONS; address++)
      if (address != REG_INVALIDATIONS) expect_register(address, earlier[address], "counter after a write");
    expect_counter(REG_INVALIDATIONS, 0, invalidations_taken, "INVALIDATIONS after writes");

    note("no-operation and invalidation counting");
    void'(send(OP_NONE, {random.next(), random.next()}));
    void'(send(OP_NONE, '1));
    for (int index = 0; index < 6; index++)
      void'(send(OP_INVALIDATE, invalidation(45'(random.next()), random.range(0, 8), 16'(random.next()), index == 0 ? 5'h0 : 5'h1)));
    wait_quiet();
    expect_counter(REG_INVALIDATIONS, 0, invalidations_taken, "INVALIDATIONS after six messages and two no-operations");

    // ROOT_BASE moves the level 5 tables of every context
    note("ROOT_BASE");
    ctx = 16'h0009;
    vpn = vpn_of(77, 1, 2, 3, 4);
    void'(map_4k(ctx, vpn));
    walk_once(1, vpn, ctx, done);
    config_write_register(REG_ROOT_BASE, 64'h0000_0000_0030_0000);
    change = last_root_change;
    void'(builder.map(ctx, vpn, 1, make_entry(1'b1, 1'b0, 8'h3C, 36'h0_0ABC_D000), path_perms));
    for (int port = 0; port < PORTS; port++) issue(port, vpn, ctx, tag);
    invalidate('0, 45, 16'h0000, 5'h10, change, 0, taken);
    wait_quiet();
    walk_once(2, vpn, ctx, done);
    if (done.result != walker.walk(vpn, ctx, change) || done.result.perm != 8'h30)
      fail($sformatf("walk after moving ROOT_BASE got %s", result_text(done.result)));
    config_write_register(REG_ROOT_BASE, 64'h0);
    invalidate('0, 45, 16'h0000, 5'h10, last_root_change, 0, taken);
    walk_once(3, vpn, ctx, done);
    if (done.result != walker.walk(vpn, ctx, memory.current))
      fail($sformatf("walk after restoring ROOT_BASE got %s", result_text(done.result)));
    wait_sweep_done();

    // Configuration reads against a held port 0 while messages arrive every cycle (R7)
    note("reads against a held port 0 (R7)");
    ctx = 16'h000A;
    base = vpn_of(78, 5, 6, 7, 0);
    for (int index = 0; index < 40; index++) void'(map_4k(ctx, base | 45'(index)));
    warm_page(base, ctx);
    response_mode[0] = READY_HELD;
    from = read_log.size();
    tags.delete();
    for (int index = 0; index < 30; index++) begin
      issue(0, base | 45'(index), ctx, tag);
      tags.push_back(tag);
    end
    wait_reads(from, 30);
    wait_cycles(60);
    if (rsp_valid[0] !== 1'b1) fail("R7: no walk response valid at the held port 0");
    shown = rsp_tag[0];
    position = port_taken_tags[0].size();
    config_read_start(REG_ID, tag_first);
    ids.delete();
    for (int index = 0; index < 30; index++)
      ids.push_back(send(OP_INVALIDATE, invalidation(45'(random.next()), 0, 16'h7777, 5'h01)));
    wait_message(ids[$], taken);
    wait_message(ids[0], start);
    if (taken - start != 29) fail($sformatf("R7: 30 messages took %0d cycles behind a pending read", taken - start + 1));
    config_read_start(REG_CONTROL, tag_second);
    wait_message(next_message_id - 1, second_taken);
    ids.delete();
    for (int index = 0; index < 10; index++)
      ids.push_back(send(OP_INVALIDATE, invalidation(45'(random.next()), 0, 16'h7777, 5'h01)));
    wait_cycles(40);
    if (message_taken.exists(ids[0])) fail("R7: a message was taken while the second read waited");
    response_mode[0] = READY_ALWAYS;
    config_read_wait(tag_first, value);
    config_read_wait(tag_second, value);
    answer_cycle = config_answer_cycle[tag_first];
    wait_message(ids[0], taken);
    if (taken != answer_cycle + 1)
      fail($sformatf("R7: first answer taken in cycle %0d, next message taken in %0d, expected %0d", answer_cycle, taken,
                     answer_cycle + 1));
    if (port_taken_tags[0].size() < position + 2 || port_taken_tags[0][position] != shown ||
        port_taken_tags[0][position + 1] != tag_first)
      fail("R7: after the held port was released, the first answer did not follow the response that was valid");
    wait_quiet();

    // STATUS counts the slots in use
    note("STATUS slots in use");
    for (int port = 1; port < PORTS; port++) response_mode[port] = READY_HELD;
    from = read_log.size();
    for (int index = 0; index < 12; index++) issue(1 + index % 3, base | 45'(index), ctx, tag);
    wait_reads(from, 12);
    wait_cycles(60);
    config_read_register(REG_STATUS, value);
    if (value[15:8] != 12) fail($sformatf("STATUS shows %0d slots in use with 12 responses held", value[15:8]));
    set_responses(READY_ALWAYS);
    wait_quiet();
    expect_register(REG_STATUS, 64'h0, "STATUS after the held responses");
    expect_counter(REG_WALKS, 0, walks_taken, "WALKS");

    root_base_in_flight();
    root_base_offsets();
  endtask

  // ---------------------------------------------------------------------
  // ROOT_BASE writes against walks

  localparam bit [35:0] ROOT_OLD = 36'h2_5C03_4CC2;
  localparam bit [35:0] ROOT_NEW = 36'h3_A07B_2474;

  // Map a 4 KB page under a given root, whatever ROOT_BASE holds
  function automatic bit [63:0] map_at_root(bit [35:0] root, bit [15:0] ctx, bit [44:0] vpn, bit [7:0] leaf_perm);
    bit [35:0] frame;
    bit [47:0] address;
    bit [63:0] entry;
    frame = root_frame(root, ctx);
    for (int level = 5; level >= 2; level--) begin
      address = entry_address(frame, vpn, level);
      entry = builder.entry_at(address);
      if (!entry[0] || entry[1]) begin
        entry = make_entry(1'b1, 1'b0, path_perms[level], builder.allocate());
        builder.set_entry(address, entry);
      end
      frame = entry[47:12];
    end
    entry = make_entry(1'b1, 1'b0, leaf_perm, builder.allocate());
    builder.set_entry(entry_address(frame, vpn, 1), entry);
    return entry;
  endfunction

  task automatic move_root(bit [35:0] root);
    longint taken;
    config_write_register(REG_ROOT_BASE, 64'(root));
    invalidate('0, 45, 16'h0000, 5'h10, last_root_change, 0, taken);
    wait_sweep_done();
  endtask

  // Check a walk's answer against one version, naming the answer of the old root
  function automatic void expect_root_result(completion_t done, bit [44:0] vpn, bit [15:0] ctx, int version, string what);
    walk_result_t expected;
    expected = walker.walk(vpn, ctx, version);
    if (done.result == expected) return;
    if (done.result == walker.walk(vpn, ctx, version - 1))
      fail($sformatf("%s: answered from the old tables, %s, expected %s", what, result_text(done.result), result_text(expected)));
    else fail($sformatf("%s: got %s, expected %s", what, result_text(done.result), result_text(expected)));
  endfunction

  // Check that the reads since a point are the last reads of the page's path in a version
  function automatic void expect_path_end(int from, bit [44:0] vpn, bit [15:0] ctx, int version, string what);
    bit [47:0] expected [$];
    int count;
    bit same;
    walker.path(vpn, ctx, version, 5, expected);
    count = reads_since(from);
    same = count >= 1 && count <= expected.size();
    for (int index = 0; same && index < count; index++)
      if (read_log[from + index].address != line_of(expected[expected.size() - count + index])) same = 0;
    if (!same) expect_reads(from, expected, what);
  endfunction

  // A walk that hit entries of the old root is answered after a sweep that another message started
  task automatic root_base_in_flight();
    bit [44:0] page_y;
    bit [44:0] page_x;
    bit [44:0] page_other;
    bit [15:0] ctx;
    bit [15:0] ctx_other;
    bit [47:0] expected [$];
    bit [47:0] allowed [$];
    bit [34:0] tag;
    completion_t done;
    longint write_at;
    longint taken;
    longint held_until;
    int from;
    int first_after;
    int first_stray;
    int stray;
    int change;
    int id;
    bit found;

    note("ROOT_BASE write with a walk that hit the old root's entries");
    ctx = 16'h0064;
    ctx_other = 16'h001C;
    page_y = 45'h18F8_4BEE_9625;
    page_x = 45'h18F8_4FE2_9625;
    page_other = 45'h0A31_0C05_2E07;
    set_memory(MEMORY_ALWAYS, 100, 10, 10);
    void'(map_at_root(ROOT_OLD, ctx, page_y, 8'hEF));
    void'(map_at_root(ROOT_OLD, ctx, page_x, 8'hEF));
    void'(map_at_root(ROOT_OLD, ctx_other, page_other, 8'hEF));
    void'(map_at_root(ROOT_NEW, ctx, page_y, 8'hDF));
    void'(map_at_root(ROOT_NEW, ctx, page_x, 8'hDF));
    void'(map_at_root(ROOT_NEW, ctx_other, page_other, 8'hDF));
    move_root(ROOT_OLD);
    warm_page(page_other, ctx_other);

    // Install levels 5 to 2 of the old root with a walk of page Y
    note("walk of page Y under the old root");
    from = read_log.size();
    walk_once(0, page_y, ctx, done);
    expect_root_result(done, page_y, ctx, memory.current, "page Y before the write");
    walker.path(page_y, ctx, memory.current, 5, expected);
    expect_reads(from, expected, "page Y before the write");
    wait_cycles(20);

    // Write ROOT_BASE, then page X four cycles later with its first line held past the sweep
    write_at = cycle + 2;
    held_until = write_at + 315;
    hold_returns_until = held_until;
    from = read_log.size();
    id = send(OP_WRITE, config_write(REG_ROOT_BASE, 64'(ROOT_NEW)), NO_CHANGE, write_at);
    issue(1, page_x, ctx, tag, write_at + 3);
    void'(send(OP_INVALIDATE, invalidation('0, 45, ctx_other, 5'h10), NO_CHANGE, write_at + 15));
    wait_message(id, taken);
    change = last_root_change;
    note($sformatf("ROOT_BASE written in cycle %0d, page X requested, level 5 message of context %h sent", taken, ctx_other));
    wait_reads(from, 1);
    hold_returns_until = -1;
    note($sformatf("page X handshaken in cycle %0d, first read %h in cycle %0d held until cycle %0d",
                   outstanding.exists(tag) ? outstanding[tag].accepted : -1, read_log[from].address, read_log[from].accepted,
                   read_log[from].due));
    if (taken != write_at) fail($sformatf("ROOT_BASE write meant for cycle %0d taken in %0d", write_at, taken));
    wait_walk(tag, done);
    note($sformatf("page X answered in cycle %0d with %s", done.first_valid, result_text(done.result)));
    if (done.accepted != taken + 4)
      fail($sformatf("page X handshaken %0d cycles after the write, meant 4", done.accepted - taken));
    expect_root_result(done, page_x, ctx, change, "page X handshaken after the write");
    expect_reads_after(taken, from, page_x, ctx, change, 5, "page X reads after the write");

    // Walk the page again, from whatever the first walk installed
    note("second walk of page X");
    wait_until(taken + 400);
    from = read_log.size();
    walk_once(2, page_x, ctx, done);
    expect_root_result(done, page_x, ctx, change, "second walk of page X");
    expect_path_end(from, page_x, ctx, change, "second walk of page X");

    // Check that every read after the write lies on a path of the new root
    first_after = 0;
    while (first_after < read_log.size() && read_log[first_after].accepted <= taken) first_after++;
    allowed.delete();
    walker.path(page_x, ctx, change, 5, expected);
    foreach (expected[index]) allowed.push_back(line_of(expected[index]));
    walker.path(page_other, ctx_other, change, 5, expected);
    foreach (expected[index]) allowed.push_back(line_of(expected[index]));
    stray = 0;
    for (int index = first_after; index < read_log.size(); index++) begin
      found = 0;
      foreach (allowed[line]) if (allowed[line] == read_log[index].address) found = 1;
      if (!found) begin
        if (stray == 0) first_stray = index;
        stray++;
      end
    end
    if (stray > 0)
      fail($sformatf("%0d of %0d reads after the ROOT_BASE write are on no path of the new root, the first %h tag %h in cycle %0d",
                     stray, read_log.size() - first_after, read_log[first_stray].address, read_log[first_stray].tag,
                     read_log[first_stray].accepted));
    else note($sformatf("%0d reads after the write, all under the new root", read_log.size() - first_after));
    move_root(36'h0);
  endtask

  // A walk of a context cached under the old root, handshaken in each cycle after the write
  task automatic root_base_cycles();
    bit [44:0] page;
    bit [15:0] ctx;
    bit [47:0] expected [$];
    bit [34:0] tag;
    completion_t done;
    longint write_at;
    longint taken;
    string what;
    int from;
    int change;
    int id;

    ctx = 16'h001D;
    page = 45'h1C07_7A3B_0D19;
    set_memory(MEMORY_ALWAYS, 100, 10, 10);
    void'(map_at_root(ROOT_OLD, ctx, page, 8'hEF));
    void'(map_at_root(ROOT_NEW, ctx, page, 8'hBF));
    for (int offset = 0; offset <= 6; offset++) begin
      what = $sformatf("walk handshaken %0d cycles after the ROOT_BASE write", offset);
      note(what);
      move_root(ROOT_OLD);
      warm_page(page, ctx);

      // Show the request so that its handshake falls offset cycles after the write
      write_at = cycle + 3;
      from = read_log.size();
      id = send(OP_WRITE, config_write(REG_ROOT_BASE, 64'(ROOT_NEW)), NO_CHANGE, write_at);
      issue(3, page, ctx, tag, write_at + offset - 1);
      wait_message(id, taken);
      change = last_root_change;
      wait_walk(tag, done);
      if (done.accepted - taken != offset)
        fail($sformatf("%s: handshaken %0d cycles after the write instead", what, done.accepted - taken));
      expect_root_result(done, page, ctx, change, what);
      expect_reads_after(taken, from, page, ctx, change, 5, what);

      // Walk the page again after the sweep, from level 5 since the sweep installed nothing
      wait_sweep_done();
      from = read_log.size();
      walk_once(0, page, ctx, done);
      expect_root_result(done, page, ctx, change, {what, ", later walk"});
      walker.path(page, ctx, change, 5, expected);
      expect_reads(from, expected, {what, ", later walk"});
    end
    move_root(36'h0);
  endtask

  // A ROOT_BASE write handshaken in each cycle around a request's handshake

  localparam bit [35:0] ROOT_MOVED = 36'h5_14D1_1EFA;

  function automatic string write_offset_text(int offset);
    string side;
    int distance;
    if (offset == 0) return "in the cycle of the request's handshake";
    side = "after";
    if (offset < 0) side = "before";
    distance = offset < 0 ? -offset : offset;
    if (distance == 1) return $sformatf("1 cycle %s the request's handshake", side);
    return $sformatf("%0d cycles %s the request's handshake", distance, side);
  endfunction

  // Tell whether a line lies on a page's path in a version
  function automatic bit on_path(bit [47:0] line, bit [44:0] vpn, bit [15:0] ctx, int version);
    bit [47:0] addresses [$];
    walker.path(vpn, ctx, version, 5, addresses);
    foreach (addresses[index]) if (line_of(addresses[index]) == line) return 1;
    return 0;
  endfunction

  // Walk a page from ROOT_BASE 0 with the write to ROOT_MOVED handshaken offset cycles after the request
  task automatic root_base_around(bit [44:0] page, bit [15:0] ctx, int port, int offset, bit warm, string what,
                                  output bit met);
    bit [47:0] expected [$];
    bit [34:0] tag;
    completion_t done;
    longint handshake;
    longint taken;
    longint after;
    string text;
    int errors_before;
    int from;
    int first;
    int change;
    int id;

    met = 0;
    move_root(36'h0);
    if (warm) warm_page(page, ctx);

    // Show the request and the write so that their handshakes lie offset cycles apart
    handshake = cycle + 14;
    from = read_log.size();
    issue(port, page, ctx, tag, handshake - 1);
    id = send(OP_WRITE, config_write(REG_ROOT_BASE, 64'(ROOT_MOVED)), NO_CHANGE, handshake + offset);
    wait_message(id, taken);
    change = last_root_change;
    wait_walk(tag, done);
    if (taken - done.accepted != offset) begin
      fail($sformatf("%s: write handshaken %0d cycles after the request instead", what, taken - done.accepted));
      return;
    end
    met = 1;
    if (offset >= 0 && done.first_valid <= taken + 1)
      fail($sformatf("%s: response valid in cycle %0d, before the write could restart the walk", what, done.first_valid));

    // Check that reads before the write begin the old path, at level 5 when cold and at the leaf when warm
    first = from;
    while (first < read_log.size() && read_log[first].accepted <= taken) first++;
    walker.path(page, ctx, change - 1, warm ? 1 : 5, expected);
    if (offset >= 6 && first == from)
      fail($sformatf("%s: no line read before the write, so the directory state was not seen", what));
    for (int index = from; index < first; index++)
      if (index - from >= expected.size() || read_log[index].address != line_of(expected[index - from])) begin
        fail($sformatf("%s: read %h in cycle %0d before the write is not on the old path from level %0d", what,
                       read_log[index].address, read_log[index].accepted, warm ? 1 : 5));
        break;
      end

    // Check the answer, then the reads after the write
    // Skip an old-path read handshaken in the cycle after the write, because
    // the walk may raise it before the write's compare and discards its line.
    errors_before = errors;
    expect_root_result(done, page, ctx, change, what);
    if (errors == errors_before) begin
      after = taken;
      if (first < read_log.size() && read_log[first].accepted == taken + 1 && on_path(read_log[first].address, page, ctx,
                                                                                      change - 1))
        after = taken + 1;
      expect_reads_after(after, from, page, ctx, change, 5, what);
    end else begin
      text = "";
      for (int index = from; index < read_log.size(); index++)
        text = {text, $sformatf(" %h (cycle %0d)", read_log[index].address, read_log[index].accepted)};
      note($sformatf("%s: request handshaken in cycle %0d, write in %0d, reads%s", what, done.accepted, taken, text));
    end
  endtask

  // Walks with a ROOT_BASE write from 10 cycles before to 8 cycles after their handshake
  task automatic root_base_offsets();
    bit [44:0] pages [2];
    bit [15:0] ctx;
    string what;
    bit met;
    int errors_before;
    int first_offset;
    int last_offset;
    int expected;
    int cases;
    int port;

    ctx = 16'h844A;
    pages = '{45'h115F_A0BE_AC93, 45'h0A3C_5D17_2E41};
    set_memory(MEMORY_ALWAYS, 100, 24, 24);
    void'(map_at_root(36'h0, ctx, pages[0], 8'hEF));
    void'(map_at_root(ROOT_MOVED, ctx, pages[0], 8'hBF));

    // Leave the second page unmapped under the new root, so that its status changes too
    void'(map_at_root(36'h0, ctx, pages[1], 8'hEF));

    // Run each offset cold on ports 0 and 2, warm on ports 1 and 3
    errors_before = errors;
    first_offset = -10;
    last_offset = 8;
    expected = (last_offset - first_offset + 1) * 2 * $size(pages);
    cases = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      note($sformatf("ROOT_BASE write %s, cold and warm", write_offset_text(offset)));
      for (int warm = 0; warm < 2; warm++)
        foreach (pages[index]) begin
          port = 2 * index + warm;
          what = $sformatf("write %s, %s page %h on port %0d", write_offset_text(offset), warm ? "warm" : "cold",
                           pages[index], port);
          root_base_around(pages[index], ctx, port, offset, warm, what, met);
          if (met) cases++;
        end
    end
    if (cases != expected)
      fail($sformatf("%0d of %0d walks met their ROOT_BASE write at the intended offset", cases, expected));
    note($sformatf("%0d walks around a ROOT_BASE write, %0d errors", cases, errors - errors_before));
    move_root(36'h0);
  endtask

  // ---------------------------------------------------------------------
  // Directory, check bits and sweeps

  // Walk a page up to three times; each level is where its reads must start, or -1
  task automatic three_walks(bit [44:0] vpn, bit [15:0] ctx, int first_start, int second_start, int third_start, string what);
    bit [47:0] expected [$];
    completion_t done;
    int from;
    int starts [3];
    starts = '{first_start, second_start, third_start};
    foreach (starts[index]) begin
      if (starts[index] < 0) continue;
      from = read_log.size();
      walk_once(index, vpn, ctx, done);
      walker.path(vpn, ctx, memory.current, starts[index], expected);
      expect_reads(from, expected, $sformatf("%s, walk %0d", what, index + 1));
      wait_cycles(16);
    end
  endtask

  // Walk a page alone and find the level its line reads started at
  task automatic walk_start(bit [44:0] vpn, bit [15:0] ctx, int port, output int start, input string what);
    bit [47:0] expected [$];
    completion_t done;
    bit same;
    int from;
    from = read_log.size();
    walk_once(port, vpn, ctx, done);
    start = -1;
    for (int level = 1; level <= 5 && start < 0; level++) begin
      walker.path(vpn, ctx, memory.current, level, expected);
      same = reads_since(from) == expected.size();
      for (int index = 0; same && index < expected.size(); index++)
        if (read_log[from + index].address != line_of(expected[index])) same = 0;
      if (same) start = level;
    end
    if (start < 0) fail($sformatf("%s: line reads are no path of the page from any level", what));
    wait_cycles(8);
  endtask

  // Four entries in one set of each bank, the fourth installed with bad check bits
  task automatic directory_ways();
    bit [44:0] vpn;
    bit [15:0] ctx [4];
    bit [63:0] entry;
    longint hits_before;
    longint hits;
    longint taken;
    bit held [3];
    int level;
    int start;
    string what;

    vpn = vpn_of(333, 44, 55, 66, 77);
    read_counter(REG_DIR_HITS, hits_before);
    hits = 0;

    // Each round moves every install counter on by one
    for (int round = 0; round < 4; round++) begin
      note($sformatf("four ways of one set in every bank, round %0d", round));
      invalidate('0, 0, 16'h7777, 5'h10, NO_CHANGE, 0, taken);
      wait_sweep_done();
      for (int group = 0; group < 4; group++) begin
        level = 5 - group;

        // Give contexts of equal hash the same set in each bank
        for (int page = 0; page < 4; page++) begin
          ctx[page] = {8'(8'h40 + page), 8'(8'h40 + page) ^ 8'(group + 1)};
          case (level)
            5: entry = make_entry(1'b1, 1'b1, 8'hFF, 36'h0_0004_0000);
            4: entry = make_entry(1'b1, 1'b1, 8'hFF, 36'h0_0008_0000);
            3: entry = make_entry(1'b1, 1'b1, 8'hFF, 36'h0_0000_3200);
            default: entry = make_entry(1'b1, 1'b0, 8'hFF, 36'h0_0000_4567 + 36'(page));
          endcase
          if (round == 0) void'(builder.map(ctx[page], vpn, level - 1, entry, open_perms));
        end

        // Install three clean entries and see which of them hit
        config_write_register(REG_CONTROL, 64'h3);
        for (int page = 0; page < 3; page++) begin
          walk_start(vpn, ctx[page], page, start, $sformatf("level %0d page %0d after a sweep", level, page));
          hits += start < 5;
          if (start != 5) fail($sformatf("level %0d page %0d: walk after a sweep read from level %0d", level, page, start));
        end
        config_write_register(REG_CONTROL, 64'h1);
        for (int page = 0; page < 3; page++) begin
          walk_start(vpn, ctx[page], page, start, $sformatf("level %0d page %0d first lookup", level, page));
          held[page] = start == level - 1;
          hits += start < 5;
        end

        // Install the fourth with a double-bit error
        config_write_register(REG_CONTROL, 64'h3);
        config_write_register(REG_ECC_INJECT, 64'h81);
        walk_start(vpn, ctx[3], 3, start, $sformatf("level %0d page 3", level));
        hits += start < 5;
        wait_cycles(4);
        config_write_register(REG_ECC_INJECT, 64'h0);
        config_write_register(REG_CONTROL, 64'h1);

        // The scrub of the bad words must leave the other three ways alone
        repeat (2) begin
          for (int page = 0; page < 3; page++) begin
            what = $sformatf("level %0d page %0d after the scrub of the fourth way", level, page);
            walk_start(vpn, ctx[page], page, start, what);
            hits += start < 5;
            if (held[page] && start != level - 1)
              fail($sformatf("%s: read from level %0d, but the entry hit before", what, start));
          end
        end
        walk_start(vpn, ctx[3], 3, start, $sformatf("level %0d page 3 after its scrub", level));
        hits += start < 5;
        if (start != 5) fail($sformatf("level %0d page 3: entries installed with bad check bits hit, reads from %0d", level, start));
      end

      // Install one entry in every bank
      config_write_register(REG_CONTROL, 64'h3);
      void'(map_4k(16'h2000, vpn_of(334 + round, 1, 2, 3, 4)));
      walk_start(vpn_of(334 + round, 1, 2, 3, 4), 16'h2000, 0, start, "install counter step");
      hits += start < 5;
    end
    expect_counter(REG_DIR_HITS, hits_before, hits, "DIR_HITS over the walks that read below level 5");
  endtask

  task automatic test_directory();
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [63:0] value;
    bit [34:0] tag;
    bit [47:0] expected [$];
    completion_t done;
    longint errors_before;
    longint hits_before;
    longint taken;
    longint latency;
    longint start;
    bit [7:0] masks [$];
    bit [4:0] level_masks [$];
    int from;

    start_run(20);
    ctx = 16'h000B;

    // One walk installs with a check-bit mask, the next misses at every level
    masks = '{8'h01, 8'h80, 8'h03, 8'hC0, 8'h81, 8'hFF};
    foreach (masks[index]) begin
      note($sformatf("ECC_INJECT %h", masks[index]));
      vpn = case_vpn(10);
      void'(map_4k(ctx, vpn));
      read_counter(REG_ECC_ERRORS, errors_before);
      read_counter(REG_DIR_HITS, hits_before);
      config_write_register(REG_ECC_INJECT, 64'(masks[index]));
      three_walks(vpn, ctx, 5, -1, -1, "install with check-bit errors");
      config_write_register(REG_ECC_INJECT, 64'h0);
      three_walks(vpn, ctx, 5, 1, -1, "lookup of words with check-bit errors");
      expect_counter(REG_ECC_ERRORS, errors_before, 4, "ECC_ERRORS after one lookup of four bad words");
      expect_counter(REG_DIR_HITS, hits_before, 1, "DIR_HITS after bad words and a clean install");
    end

    note("CONTROL lookups and installs");
    vpn = case_vpn(11);
    void'(map_4k(ctx, vpn));
    three_walks(vpn, ctx, 5, 1, -1, "lookups and installs enabled");
    read_counter(REG_DIR_HITS, hits_before);
    config_write_register(REG_CONTROL, 64'h2);
    three_walks(vpn, ctx, 5, 5, -1, "lookups disabled");
    expect_counter(REG_DIR_HITS, hits_before, 0, "DIR_HITS with lookups disabled");
    config_write_register(REG_CONTROL, 64'h3);
    three_walks(vpn, ctx, 1, -1, -1, "lookups enabled again");
    vpn = case_vpn(12);
    void'(map_4k(ctx, vpn));
    config_write_register(REG_CONTROL, 64'h1);
    three_walks(vpn, ctx, 5, 5, -1, "installs disabled");
    config_write_register(REG_CONTROL, 64'h0);
    three_walks(vpn, ctx, 5, -1, -1, "lookups and installs disabled");
    config_write_register(REG_CONTROL, 64'h3);
    three_walks(vpn, ctx, 5, 1, -1, "installs enabled again");

    // Answer latency of a configuration read in an idle block
    config_read_start(REG_STATUS, tag);
    config_read_wait(tag, value);
    latency = config_answer_cycle[tag] - message_taken[next_message_id - 1];
    note($sformatf("configuration read answered %0d cycles after its handshake", latency));

    // A sweep runs 256 cycles from the cycle after its message
    note("sweep timing");
    invalidate(45'h0, 0, 16'h7777, 5'h02, NO_CHANGE, 0, taken);
    config_read_start(REG_STATUS, tag, taken + 2);
    config_read_wait(tag, value);
    if (!value[0]) fail("STATUS bit 0 clear just after a level 2 message");
    from = read_log.size();
    walk_once(1, vpn, ctx, done);
    walker.path(vpn, ctx, memory.current, 5, expected);
    expect_reads(from, expected, "walk during a sweep");
    config_read_start(REG_STATUS, tag, taken + 1 + 256 - latency - 4);
    config_read_wait(tag, value);
    if (!value[0]) fail("STATUS bit 0 clear before 256 cycles of sweep");
    config_read_start(REG_STATUS, tag, taken + 1 + 256 + 4);
    config_read_wait(tag, value);
    if (value[0]) fail("STATUS bit 0 still set after 256 cycles of sweep");
    three_walks(vpn, ctx, 5, 1, -1, "after a sweep, nothing installed during it");

    note("sweep restart");
    invalidate(45'h0, 0, 16'h7777, 5'h10, NO_CHANGE, 0, taken);
    invalidate(45'h0, 0, 16'h7777, 5'h08, NO_CHANGE, taken + 200, start);
    config_read_start(REG_STATUS, tag, taken + 300);
    config_read_wait(tag, value);
    if (!value[0]) fail("STATUS bit 0 clear 100 cycles after a second level 4 message");
    config_read_start(REG_STATUS, tag, start + 1 + 256 + 4);
    config_read_wait(tag, value);
    if (value[0]) fail("STATUS bit 0 still set 256 cycles after the restart");

    note("messages that start no sweep");
    wait_sweep_done();
    three_walks(vpn, ctx, 5, 1, -1, "warm page");
    level_masks = '{5'h01, 5'h00};
    foreach (level_masks[index]) begin
      invalidate(45'h0, 0, 16'h7777, level_masks[index], NO_CHANGE, 0, taken);
      config_read_start(REG_STATUS, tag, taken + 4);
      config_read_wait(tag, value);
      if (value[0]) fail($sformatf("level mask %b started a sweep", level_masks[index]));
      three_walks(vpn, ctx, 1, -1, -1, "after a message without a sweep");
    end
    level_masks = '{5'h04, 5'h09, 5'h1F};
    foreach (level_masks[index]) begin
      invalidate(45'h0, 0, 16'h7777, level_masks[index], NO_CHANGE, 0, taken);
      config_read_start(REG_STATUS, tag, taken + 4);
      config_read_wait(tag, value);
      if (!value[0]) fail($sformatf("level mask %b started no sweep", level_masks[index]));
      wait_sweep_done();
    end

    directory_ways();
    expect_counter(REG_WALKS, 0, walks_taken, "WALKS");

    wait_quiet();
    root_base_cycles();
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic random_burst(int length, bit [15:0] ctx);
    bit [34:0] tag;
    for (int step = 0; step < length; step++) begin
      @(cycle_done);
      for (int port = 0; port < PORTS; port++)
        if (request_queue[port].size() < 2 && random.chance(50))
          issue(port, pool_vpn[random.below(pool_vpn.size())], ctx, tag);
      if (random.chance(5) && message_queue.size() < 3)
        void'(send(OP_INVALIDATE, invalidation(pool_vpn[random.below(pool_vpn.size())], random.range(0, 9), ctx, 5'h01)));
    end
  endtask

  task automatic stop_traffic();
    for (int port = 0; port < PORTS; port++) request_queue[port].delete();
    message_queue.delete();
  endtask

  // Fresh pages for after a reset, so that stale lines would show
  function automatic void fresh_pages(bit [15:0] ctx, int first_index, ref bit [44:0] pages [PORTS]);
    for (int port = 0; port < PORTS; port++) begin
      pages[port] = vpn_of(first_index + port, 1, 2, 3, 4);
      void'(map_4k(ctx, pages[port]));
    end
  endfunction

  task automatic check_after_core_reset(string what);
    bit [22:0] status;
    bit [63:0] value;
    expect_register(REG_CONTROL, 64'h3, {what, ": CONTROL"});
    expect_register(REG_ECC_INJECT, 64'h0, {what, ": ECC_INJECT"});
    expect_register(REG_ROOT_BASE, 64'h0, {what, ": ROOT_BASE"});
  endtask

  // Start BIST and report the cycle of the update and the cycle the ports were held
  task automatic bist_start_measure(output longint update_cycle, output longint held_cycle, input int limit = 200);
    longint update_seen;
    longint held_seen;
    bist_free = 1;
    held_seen = -1;
    fork
      bist_run_bit(1'b1);
      begin
        @(tap_update);
        @(cycle_done);
        update_seen = cycle;
        repeat (limit) begin
          if (inv_ready !== 1'b1 && !hold_active && held_seen < 0) held_seen = cycle;
          @(cycle_done);
        end
      end
    join
    update_cycle = update_seen;
    held_cycle = held_seen;
  endtask

  // Move the held lines read in a window of cycles to a new due cycle, keeping the queue in due order
  function automatic void retime_lines(longint accepted_from, longint accepted_before, longint due);
    line_t lines [$];
    int position;
    lines = returns;
    returns.delete();
    foreach (lines[index]) begin
      if (lines[index].accepted >= accepted_from && lines[index].accepted < accepted_before) lines[index].due = due;
      position = returns.size();
      while (position > 0 && returns[position - 1].due > lines[index].due) position--;
      returns.insert(position, lines[index]);
    end
  endfunction

  // Two minimum-length core resets with a line of slot 0 from before the first held until after the second
  task automatic reset_pair(int spacing, int first_index, bit [44:0] page_new);
    bit [44:0] pages [PORTS];
    bit [44:0] between [3];
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [34:0] tag_new;
    completion_t done;
    read_record_t old_read;
    longint first_reset;
    longint exit_cycle;
    longint release_cycle;
    string what;
    int from;
    int found;

    ctx = 16'h000D;
    what = $sformatf("core resets %0d cycles apart", spacing);
    note($sformatf("%s, a line of slot 0 from before both held until after the second", what));
    set_memory(MEMORY_ALWAYS, 100, 20, 20);
    for (int port = 0; port < PORTS; port++) begin
      pages[port] = vpn_of(first_index + port, 7, 8, 9, 10);
      void'(builder.map(ctx, pages[port], 1, make_entry(1'b1, 1'b0, 8'hEF, builder.allocate()), path_perms));
    end
    foreach (between[index]) begin
      between[index] = vpn_of(first_index + PORTS + index, 7, 8, 9, 10);
      void'(builder.map(ctx, between[index], 1, make_entry(1'b1, 1'b0, 8'hEF, builder.allocate()), path_perms));
    end

    // Start a walk on every port from an idle block, so that slot 0 makes the first read
    wait_quiet();
    hold_returns_until = cycle + 100000;
    from = read_log.size();
    for (int port = 0; port < PORTS; port++) issue(port, pages[port], ctx, tag);
    wait_reads(from, PORTS);
    found = -1;
    for (int index = from; index < read_log.size(); index++) if (read_log[index].tag[5:0] == 0 && found < 0) found = index;
    if (found < 0) begin
      fail($sformatf("%s: no read of slot 0 among the first %0d reads", what, PORTS));
      hold_returns_until = -1;
      return;
    end
    old_read = read_log[found];
    note($sformatf("slot 0 read %h tag %h in cycle %0d, line held", old_read.address, old_read.tag, old_read.accepted));

    // Reset, start walks that may read with the other epoch, and reset again
    first_reset = cycle;
    core_reset(16, 0);
    stop_traffic();
    for (int index = 0; index < 3; index++) issue(index, between[index], ctx, tag, cycle + 2);
    wait_cycles(spacing);
    note($sformatf("second core reset, %0d walks were taken and %0d reads made after the first", outstanding.size(),
                   read_log.size() - from - PORTS));
    core_reset(16, 0);
    stop_traffic();
    exit_cycle = cycle + 2;

    // Start a walk in slot 0, and return the old lines ahead of every read made since the first reset
    issue(1, page_new, ctx, tag_new, exit_cycle);
    retime_lines(0, first_reset, exit_cycle + 40);
    retime_lines(first_reset, cycle + 1, exit_cycle + 60);
    hold_returns_until = exit_cycle + 80;
    release_cycle = exit_cycle + 40;
    note($sformatf("page %h of context %h requested, lines read before the first reset return in cycle %0d, %0d cycles after the slot 0 read",
                   page_new, ctx, release_cycle, release_cycle - old_read.accepted));
    wait_until(exit_cycle + 80);
    hold_returns_until = -1;
    wait_walk(tag_new, done);
    note($sformatf("%s: walk after the second reset answered in cycle %0d with %s", what, done.first_valid,
                   result_text(done.result)));
    if (done.result != walker.walk(page_new, ctx, memory.current))
      fail($sformatf("%s: walk of page %h after the second reset got %s, expected %s", what, page_new,
                     result_text(done.result), result_text(walker.walk(page_new, ctx, memory.current))));
    wait_quiet();
  endtask

  task automatic test_resets();
    bit [44:0] pages [PORTS];
    bit [34:0] tags [PORTS];
    bit [22:0] status;
    bit [63:0] value;
    completion_t done;
    longint update_cycle;
    longint held_cycle;
    longint finished;
    longint crossing;
    longint exit_cycle;
    int offset;
    int length;
    int spacings [3] = '{30, 100, 300};
    bit started;

    start_run(60);
    build_pool('{16'h000C});
    note("core reset alone in mid-traffic, lines returning after it");
    set_memory(MEMORY_RANDOM, 85, 60, 180, 0, 0);
    set_responses(READY_RANDOM, 70);
    for (int round = 0; round < 3; round++) begin
      random_burst(random.range(300, 900), 16'h000C);
      config_write_register(REG_CONTROL, 64'h1);
      config_write_register(REG_ECC_INJECT, 64'h5);
      random_burst(random.range(20, 200), 16'h000C);
      // Make later resets odd in length, since the epoch must toggle once whatever the length
      length = round == 0 ? 16 : 15 + 2 * random.range(1, 4);
      note($sformatf("core reset %0d, %0d edges long, with %0d walks and %0d lines in flight", round, length, outstanding.size(),
                     returns.size()));
      fresh_pages(16'h000C, 100 + 8 * round, pages);
      core_reset(length, 0);
      stop_traffic();
      access_after_reset(pages, 16'h000C, tags);
      foreach (tags[port]) wait_walk(tags[port], done);
      check_after_core_reset("after a core reset");
      random_burst(400, 16'h000C);
      stop_traffic();
      wait_quiet();
      wait_cycles(200);
    end
    set_responses(READY_ALWAYS);

    void'(builder.map(16'h000D, 45'h1FFF_FFE8_5B93, 1, make_entry(1'b1, 1'b0, 8'hEF, builder.allocate()), path_perms));
    foreach (spacings[index]) reset_pair(spacings[index], 200 + 10 * index, 45'h1FFF_FFE8_5B93);
    set_memory(MEMORY_ALWAYS, 100, 30, 30);

    note("TAP reset alone in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      fork
        random_burst(1200, 16'h000C);
        begin
          wait_cycles(random.range(50, 500));
          tap_reset_pin(1);
          read_idcode("first access after a TAP reset");
          bist_status(status);
          if (status != 0) fail($sformatf("BIST_STATUS reads %h after a TAP reset with no BIST run", status));
        end
      join
      stop_traffic();
      wait_quiet();
    end

    note("both resets together");
    fresh_pages(16'h000C, 140, pages);
    trst_n = 1'b0;
    fork
      begin
        wait_cycles(24);
        trst_n = 1'b1;
      end
    join_none
    core_reset(16, 0);
    access_after_reset(pages, 16'h000C, tags);
    wait (trst_n === 1'b1);
    tap_leave_reset();
    foreach (tags[port]) wait_walk(tags[port], done);
    read_idcode("after both resets");
    bist_status(status);
    if (status != 0) fail($sformatf("BIST_STATUS reads %h after both resets", status));
    check_after_core_reset("after both resets");
    wait_sweep_done();

    // Cycles the run bit takes to reach the core
    note("BIST run bit crossing");
    bist_start_measure(update_cycle, held_cycle);
    if (held_cycle < 0) begin
      fail("BIST run bit did not hold the ports within 200 cycles");
      return;
    end
    crossing = held_cycle - update_cycle;
    note($sformatf("ports held %0d cycles after the falling edge in Update-DR", crossing));

    // A core reset while BIST runs clears it, and it does not start again
    wait_cycles(1000);
    core_reset(16, 1);
    wait_cycles(600);
    bist_status(status);
    if (status != 0) fail($sformatf("BIST_STATUS reads %h after a core reset during BIST, expected 0", status));
    bist_run_bit(1'b0);

    // Core reset in each cycle of the crossing
    for (offset = crossing - 8; offset <= crossing + 1; offset++) begin
      if (offset < 0) continue;
      keep_bist_free = 1;
      bist_free = 1;
      started = 0;
      fork
        bist_run_bit(1'b1);
        begin
          @(tap_update);
          @(cycle_done);
          update_cycle = cycle;
          wait_until(update_cycle + offset);
          core_reset(16, 0);
          wait_cycles(3);
          exit_cycle = cycle;
          repeat (300) begin
            @(cycle_done);
            if (inv_ready !== 1'b1 && !hold_active) started = 1;
          end
        end
      join
      if (started) begin
        if (exit_cycle > update_cycle + crossing + 2)
          fail($sformatf("core reset at crossing offset %0d: BIST started again after the reset", offset));
        bist_wait_done(23'h3, $sformatf("BIST after a core reset at crossing offset %0d", offset), finished);
      end else begin
        bist_status(status);
        if (status != 0) fail($sformatf("core reset at crossing offset %0d: BIST_STATUS reads %h, expected 0", offset, status));
      end
      keep_bist_free = 0;
      bist_free = 0;
      bist_run_bit(1'b0);
      wait_cycles(50);
    end

    // TAP reset in each cycle of the crossing
    for (offset = crossing - 6; offset <= crossing + 1; offset++) begin
      if (offset < 0) continue;
      bist_free = 1;
      started = 0;
      fork
        bist_run_bit(1'b1);
        begin
          @(tap_update);
          @(cycle_done);
          update_cycle = cycle;
          wait_until(update_cycle + offset);
          trst_n = 1'b0;
          started = inv_ready !== 1'b1;
          repeat (24) begin
            @(cycle_done);
            if (inv_ready !== 1'b1) started = 1;
          end
          trst_n = 1'b1;
        end
      join
      tap_leave_reset();
      repeat (100) begin
        @(cycle_done);
        if (inv_ready !== 1'b1) started = 1;
      end
      if (offset > crossing && !started)
        fail($sformatf("TAP reset at crossing offset %0d: BIST that had started did not run", offset));
      if (started) bist_wait_done(23'h3, $sformatf("BIST through a TAP reset at crossing offset %0d", offset), finished);
      else begin
        bist_status(status);
        if (status != 0) fail($sformatf("TAP reset at crossing offset %0d: BIST_STATUS reads %h, expected 0", offset, status));
      end
      bist_free = 0;
      wait_cycles(50);
    end

    // Run bit written 0 then 1 starts a full test after all that
    bist_run_bit(1'b0);
    bist_free = 1;
    bist_run_bit(1'b1);
    bist_wait_done(23'h3, "BIST after the resets", finished);
    bist_free = 0;
    wait_sweep_done();
    fresh_pages(16'h000C, 160, pages);
    foreach (pages[port]) walk_once(port, pages[port], 16'h000C, done);
  endtask

  // ---------------------------------------------------------------------
  // BIST

  task automatic check_bypass(bit [3:0] code);
    bit [63:0] value;
    bit [3:0] captured;
    tap_ir(code, captured);
    tap_dr(17, 64'h1_2D5B, value);
    if (value[16:0] != {16'h2D5B, 1'b0})
      fail($sformatf("instruction %b: data register shifted %h, expected the one-bit bypass %h", code, value[16:0],
                     {16'h2D5B, 1'b0}));
  endtask

  task automatic test_bist();
    bit [44:0] pages [PORTS];
    bit [34:0] tags [$];
    bit [34:0] tag;
    bit [22:0] status;
    bit [22:0] expected;
    bit [63:0] value;
    completion_t done;
    longint update_cycle;
    longint held_cycle;
    longint finished;
    longint started;
    longint accepted_before;
    longint messages_before;
    longint duration;
    int fail_bit;
    int from;

    start_run(30);
    note("IDCODE, BYPASS and reset of the TAP state machine");
    read_idcode("after trst_n");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0101);
    check_bypass(4'b0000);
    note("scans through Pause-IR and Pause-DR");
    tap_scan_paused(1'b1, 4, {60'h0, IR_IDCODE}, 2, value);
    if (value[1:0] != 2'b01) fail($sformatf("instruction register captured %b, its two low bits must be 01", value[3:0]));
    tap_scan_paused(1'b0, 32, 64'h0, 13, value);
    check_idcode("through a pause in Shift-DR", value[31:0]);
    tap_reset_fsm();
    read_idcode("after five TMS ones");
    bist_status(status);
    if (status != 0) fail($sformatf("BIST_STATUS reads %h before any BIST", status));

    // A full test with requests and messages offered all along
    note("BIST run over all memories");
    fresh_pages(16'h000D, 180, pages);
    foreach (pages[port]) warm_page(pages[port], 16'h000D);
    bist_free = 1;
    fork
      bist_run_bit(1'b1);
      status_reads_until_held(3000);
    join
    started = cycle;
    accepted_before = walks_accepted;
    for (int port = 0; port < PORTS; port++) begin
      issue(port, pages[port], 16'h000D, tag, cycle + 200);
      tags.push_back(tag);
    end
    void'(send(OP_READ, config_read(REG_STATUS, 35'h4_0000_0777), NO_CHANGE, cycle + 200));
    bist_wait_done(23'h3, "BIST", finished);
    duration = finished - started;
    note($sformatf("BIST took about %0d cycles", duration));
    bist_free = 0;
    foreach (tags[index]) wait_walk(tags[index], done);
    config_read_register(REG_STATUS, value);
    from = read_log.size();
    walk_once(0, pages[0], 16'h000D, done);
    if (reads_since(from) != 5) fail($sformatf("first walk after BIST made %0d line reads, expected 5 after its sweep", reads_since(from)));
    wait_quiet();

    // BIST waits for walks whose responses are held
    note("BIST started with walks in flight");
    set_responses(READY_HELD);
    response_mode[0] = READY_ALWAYS;
    tags.delete();
    for (int index = 0; index < 24; index++) void'(map_4k(16'h000D, pages[1 + index % 3] ^ 45'(index + 1)));
    for (int index = 0; index < 24; index++) begin
      issue(1 + index % 3, pages[1 + index % 3] ^ 45'(index + 1), 16'h000D, tag);
      tags.push_back(tag);
    end
    wait_cycles(20);
    bist_run_bit(1'b0);
    bist_start_measure(update_cycle, held_cycle, 100);
    for (int port = 0; port < PORTS; port++) issue(port, pages[port], 16'h000D, tag);
    messages_before = messages_taken;
    void'(send(OP_INVALIDATE, invalidation(pages[0], 0, 16'h000D, 5'h01)));
    wait_cycles(int'(duration) + 1000);
    bist_status(status);
    if (status[0]) fail("BIST finished while walk responses were still held");
    if (messages_taken != messages_before) fail("a message was taken while BIST waited for walks");
    set_responses(READY_ALWAYS);
    foreach (tags[index]) wait_walk(tags[index], done);
    started = cycle;

    // A TAP reset in the middle of the test does not stop it
    wait_cycles(int'(duration) / 3);
    tap_reset_pin(2);
    read_idcode("TAP reset during BIST");
    if (inv_ready === 1'b1) fail("BIST stopped holding the ports at a TAP reset");
    bist_wait_done(23'h3, "BIST through a TAP reset", finished);
    if (finished - started < duration / 2)
      fail($sformatf("BIST done %0d cycles after the held walks were answered, a full test takes about %0d", finished - started,
                     duration));
    bist_free = 0;
    wait_quiet();
    bist_with_walks_at_every_level(duration);
    expect_counter(REG_WALKS, 0, walks_taken, "WALKS after BIST");
  endtask

  // ---------------------------------------------------------------------
  // Identification code

  task automatic test_idcode();
    bit [31:0] first;
    bit [31:0] code;
    bit [63:0] value;
    bit [3:0] captured;
    string figure;

    start_run(30, 0);
    read_idcode_value("after trst_n", first);
    note($sformatf("after trst_n: IDCODE %08h", first));

    // Leave IDCODE, so that only Test-Logic-Reset can bring it back
    tap_ir(IR_BYPASS, captured);
    tap_reset_fsm();
    read_idcode_value("after five TMS ones", code);
    note($sformatf("after five TMS ones: IDCODE %08h", code));

    // Load IDCODE from BYPASS and read it with a stop in Pause-DR
    tap_ir(IR_BYPASS, captured);
    tap_ir(IR_IDCODE, captured);
    tap_scan_paused(1'b0, 32, 64'h0, 13, value);
    check_idcode("through a pause in Shift-DR", value[31:0]);
    note($sformatf("through Pause-DR: IDCODE %08h", value[31:0]));

    figure = $sformatf("%08h", first);
    $display("FIGURE idcode_read 0x%s", figure.toupper());
  endtask

  // Offer a STATUS read in every cycle until BIST holds the ports, so that one may be taken as the hold starts
  task automatic status_reads_until_held(int limit);
    bit [34:0] tag;
    for (int step = 0; step < limit && !bist_held_now; step++) begin
      if (message_queue.size() == 0 && !message_showing) config_read_start(REG_STATUS, tag);
      @(cycle_done);
    end
    message_queue.delete();
  endtask

  // Request BIST while walks are in their lookups and wait for lines at every level
  task automatic bist_with_walks_at_every_level(longint duration);
    bit [47:0] path [$];
    bit [44:0] cold [$];
    bit [44:0] warm;
    bit [15:0] ctx;
    bit [34:0] tag;
    walk_t walk;
    longint finished;
    longint last_answer;
    longint held_cycle;
    int waiting [0:5];
    int reads_done;
    int next_warm;
    bit line_coming;

    note("BIST requested with walks in their lookups and at every level of reads");
    ctx = 16'h0012;
    bist_run_bit(1'b0);
    wait_sweep_done();
    for (int index = 0; index < 24; index++) begin
      cold.push_back(vpn_of(8 * index + 3, 5 + index, 6, 7, 8));
      void'(map_4k(ctx, cold[index]));
    end
    for (int index = 0; index < 64; index++) void'(map_4k(ctx, vpn_of(250, 1, 1, 1, index)));
    warm_page(vpn_of(250, 1, 1, 1, 0), ctx);
    set_memory(MEMORY_ALWAYS, 100, 90, 90);

    // Start cold walks 20 cycles apart, so that they read different levels when BIST is requested,
    // and keep port 0 busy with walks that hit the directory until the hold
    next_warm = 1;
    fork
      foreach (cold[index]) begin
        issue(1 + index % 3, cold[index], ctx, tag);
        wait_cycles(20);
      end
      begin
        wait_cycles(340);
        bist_free = 1;
        bist_run_bit(1'b1);
      end
    join_none
    while (!bist_held_now) begin
      if (request_queue[0].size() == 0 && outstanding.size() < walk_slots - 8) begin
        issue(0, vpn_of(250, 1, 1, 1, next_warm), 16'h0012, tag);
        next_warm = next_warm % 63 + 1;
      end
      @(cycle_done);
    end
    held_cycle = cycle;
    request_queue[0].delete();

    // Sort the waiting walks by the level whose line they wait for, 0 for none
    for (int level = 0; level <= 5; level++) waiting[level] = 0;
    foreach (outstanding[waiting_tag]) begin
      walk = outstanding[waiting_tag];
      if (walk.vpn[44:36] == 9'd250) begin
        if (walk.accepted >= held_cycle - 4) waiting[0]++;
        continue;
      end
      walker.path(walk.vpn, walk.ctx, memory.current, 5, path);
      reads_done = 0;
      foreach (read_log[index])
        if (read_log[index].accepted >= walk.accepted && read_log[index].accepted <= held_cycle)
          foreach (path[step]) if (read_log[index].address == line_of(path[step])) reads_done++;
      line_coming = 0;
      foreach (returns[index])
        if (reads_done > 0 && reads_done <= path.size() && returns[index].address == line_of(path[reads_done - 1])) line_coming = 1;
      if (line_coming) waiting[6 - reads_done]++;
    end
    note($sformatf("held in cycle %0d with %0d walks: %0d in their lookups, lines to come at levels 5 to 1: %0d %0d %0d %0d %0d",
                   held_cycle, outstanding.size(), waiting[0], waiting[5], waiting[4], waiting[3], waiting[2], waiting[1]));

    for (int level = 0; level <= 5; level++)
      if (waiting[level] == 0)
        fail($sformatf("BIST with walks in flight: no walk %s when BIST held the ports",
                       level == 0 ? "in its lookup" : $sformatf("waiting for a level %0d line", level)));

    // Every walk answers correctly before the test starts, and the test passes
    while (outstanding.size() > 0) @(cycle_done);
    last_answer = cycle;
    bist_wait_done(23'h3, "BIST requested with walks at every level", finished);
    if (finished - last_answer < duration / 2)
      fail($sformatf("BIST done %0d cycles after the last walk answered, a full test takes about %0d", finished - last_answer,
                     duration));
    bist_free = 0;
    set_memory(MEMORY_ALWAYS, 100, 30, 30);
    wait_quiet();
  endtask

  task automatic test_bist_fault();
    bit [22:0] expected;
    bit [22:0] status;
    longint finished;
    string pattern;
    int fail_bit;
    if (!$value$plusargs("bist_expect=%d", fail_bit)) begin
      fail("run needs +bist_expect=<fail flag bit> beside +sram_fault=<memory>");
      return;
    end
    if (!$value$plusargs("sram_fault=%s", pattern)) begin
      fail("run needs +sram_fault=<memory>");
      return;
    end
    start_run(20);
    note($sformatf("BIST with a stuck bit in the memory named by %s", pattern));
    expected = 23'h1 | (23'h1 << fail_bit);
    bist_free = 1;
    bist_run_bit(1'b1);
    bist_wait_done(expected, "BIST with one faulty memory", finished);
    bist_free = 0;
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload

  task automatic test_sustained();
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [34:0] tags [$];
    longint times [$];
    longint hits_before;
    longint walks_before;
    real interval;
    int turns;
    int next_page [PORTS];
    int total;
    int issued;
    int from;
    int first;

    turns = 10;
    start_run(500);
    ctx = 16'h000E;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 512; index++) void'(map_4k(ctx, vpn_of(300, 4, 5, port, index)));
    note("warming the directory");
    for (int port = 0; port < PORTS; port++) begin
      issue(port, vpn_of(300, 4, 5, port, 0), ctx, tag);
      next_page[port] = 1;
    end
    wait_quiet(16);
    read_counter(REG_DIR_HITS, hits_before);
    walks_before = walks_taken;
    total = walk_slots * (turns + 2);
    issued = 0;
    from = read_log.size();
    note($sformatf("issuing %0d walks on four ports, 500-cycle memory", total));
    while (issued < total) begin
      @(cycle_done);
      for (int port = 0; port < PORTS && issued < total; port++) begin
        if (request_queue[port].size() < 2) begin
          issue(port, vpn_of(300, 4, 5, port, next_page[port]), ctx, tag);
          tags.push_back(tag);
          next_page[port] = (next_page[port] + 1) % 512;
          issued++;
        end
      end
    end
    wait_quiet();
    foreach (tags[index]) times.push_back(completed[tags[index]].taken);
    times.sort();
    if (reads_since(from) != total) fail($sformatf("%0d line reads for %0d walks, every walk should hit above the leaf", reads_since(from), total));
    expect_counter(REG_DIR_HITS, hits_before, total, "DIR_HITS in the sustained workload");
    if (late_returns != 0) fail($sformatf("%0d lines returned late", late_returns));
    first = walk_slots;
    interval = real'(times[first + walk_slots * turns] - times[first]) / real'(walk_slots * turns);
    note($sformatf("%0d walks from cycle %0d to %0d", walk_slots * turns, times[first], times[first + walk_slots * turns]));
    $display("FIGURE walk_interval %0.3f", interval);
    $display("FIGURE walk_slots %0d", walk_slots);
    note($sformatf("slot turn %0.1f cycles", interval * real'(walk_slots)));
    if (interval * real'(walk_slots) > 512.0)
      fail($sformatf("walk interval %0.3f x %0d slots is %0.1f, above 512", interval, walk_slots, interval * real'(walk_slots)));
    saturated_walks(ctx);
  endtask

  // Every port requests in every cycle, with a round trip that varies and lines that return in bursts
  task automatic saturated_walks(bit [15:0] ctx);
    bit [34:0] tag;
    longint hits_before;
    longint walks_before;
    longint waited;
    int next_page [PORTS];
    int total;
    int from;

    note("every port in every cycle, round trip 2 to 160 cycles, bursts of lines");
    read_counter(REG_DIR_HITS, hits_before);
    walks_before = walks_accepted;
    from = read_log.size();
    track_leaf = 1;
    check_leaf_wait = 1;
    leaf_wait_worst = -1;
    set_memory(MEMORY_RANDOM, 70, 2, 160);
    for (int port = 0; port < PORTS; port++) next_page[port] = port * 16;
    for (int step = 0; step < 3000; step++) begin
      @(cycle_done);
      for (int port = 0; port < PORTS; port++) begin
        while (request_queue[port].size() < 2) begin
          issue(port, line_page(300, port, next_page[port]), ctx, tag);
          next_page[port] = (next_page[port] + 1) % 64;
        end
      end

      // Hold the lines of 150 cycles of reads, then return them back to back
      if (step % 500 == 100) hold_returns_until = cycle + 150;
    end
    stop_traffic();
    wait_quiet();
    track_leaf = 0;
    check_leaf_wait = 0;
    set_memory(MEMORY_ALWAYS, 100, 500, 500);
    total = int'(walks_accepted - walks_before);
    note($sformatf("%0d walks, a leaf line read at most %0d cycles after it arrived (bound %0d)", total, leaf_wait_worst,
                   line_read_bound));
    if (reads_since(from) != total)
      fail($sformatf("%0d line reads for %0d walks that hit the directory above the leaf, expected one each", reads_since(from),
                     total));
    expect_counter(REG_DIR_HITS, hits_before, total, "DIR_HITS of the saturated walks");
    if (leaf_wait_worst < 10)
      fail($sformatf("no leaf line waited in the buffer, the latest read was %0d cycles after its arrival", leaf_wait_worst));
  endtask

  // ---------------------------------------------------------------------
  // Power virus

  task automatic test_virus();
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [47:0] address;
    bit [63:0] pattern [2];
    longint poisons_before;
    longint walks_before;
    longint hits_before;
    longint lines_before;
    longint alternating_before;
    longint start;
    real start_ns;
    int next_line [PORTS];
    int next_message;
    int length;
    int region;
    int part;
    int line;

    length = 6000;
    void'($value$plusargs("length=%d", length));
    start_run(10);
    ctx = 16'h000F;
    pattern[0] = 64'h5555_5555_5555_5555;
    pattern[1] = 64'hAAAA_AAAA_AAAA_AAAB;

    // Every line of a level 1 table is one of two patterns that differ in every bit but valid
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 512; index++) begin
        address = builder.address_of(ctx, vpn_of(400, 6, 7, port, index), 1, path_perms);
        builder.set_entry(address, pattern[(index / 8) % 2]);
      end
      next_line[port] = port % 2;
    end
    note("warming the directory at every level");
    for (int port = 0; port < PORTS; port++) issue(port, vpn_of(400, 6, 7, port, 0), ctx, tag);
    wait_quiet(16);
    read_counter(REG_POISONS, poisons_before);
    read_counter(REG_DIR_HITS, hits_before);
    walks_before = walks_taken;
    lines_before = lines_returned;
    alternating_before = lines_alternating;
    set_memory(MEMORY_ALTERNATE, 100, 10, 10);
    next_message = 0;
    start = cycle;
    start_ns = $realtime;
    note($sformatf("virus for %0d cycles", length));
    for (int step = 0; step < length; step++) begin
      @(cycle_done);
      for (int port = 0; port < PORTS; port++) begin
        while (request_queue[port].size() < 2) begin
          line = next_line[port];
          issue(port, vpn_of(400, 6, 7, port, line * 8 + (line / 2) % 8), ctx, tag);
          next_line[port] = (line + 2) % 64;
        end
      end
      while (message_queue.size() < 2) begin
        region = next_message % 4;
        part = (next_message / 4) % 8;
        void'(send(OP_INVALIDATE, invalidation(vpn_of(400, 6, 7, region, 256 + 32 * part), 5, ctx, 5'h01, 24'(random.next()))));
        next_message++;
      end
    end
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    stop_traffic();
    message_queue.delete();
    set_memory(MEMORY_ALWAYS, 100, 10, 10);
    wait_quiet();
    begin
      longint poisons;
      longint hits;
      longint walks;
      longint lines;
      read_counter(REG_POISONS, poisons);
      read_counter(REG_DIR_HITS, hits);
      walks = walks_taken - walks_before;
      lines = lines_returned - lines_before;
      note($sformatf("%0d walks, %0d poisoned, %0d lines, %0d of them the complement of the line before", walks,
                     poisons - poisons_before, lines, lines_alternating - alternating_before));
      note($sformatf("a walk every %0.2f cycles, a line every %0.2f cycles", real'(length) / real'(walks), real'(length) / real'(lines)));
      if (hits - hits_before != walks) fail($sformatf("%0d of %0d virus lookups hit the directory", hits - hits_before, walks));
      if (poisons == poisons_before) fail("the virus messages poisoned no walk");
      if (walks < length / 8) fail($sformatf("only %0d walks in %0d virus cycles", walks, length));
    end
  endtask

  // ---------------------------------------------------------------------
  // Every walk slot

  task automatic wait_response_at(int port, bit [34:0] tag, string what);
    longint start;
    start = cycle;
    while (!(rsp_valid[port] === 1'b1 && rsp_tag[port] == tag)) begin
      @(cycle_done);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: response with tag %h not valid at port %0d", what, tag, port));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  endtask

  // Hand over exactly one response at a held port, then let its outputs settle
  task automatic release_one(int port);
    longint handed;
    handed = port_taken[port];
    response_mode[port] = READY_ALWAYS;
    while (port_taken[port] == handed) @(cycle_done);
    response_mode[port] = READY_HELD;
    @(cycle_done);
  endtask

  task automatic slot_check(int from, int slot, string what);
    if (read_log[from].tag[5:0] != 6'(slot))
      fail($sformatf("%s: walk read with tag %h, expected the lowest free slot %0d", what, read_log[from].tag, slot));
  endtask

  // Wait until the memory has answered every read and no walk has read for a while
  task automatic wait_reads_settle();
    do wait_cycles(6);
    while (returns.size() > 0 || mem_req_valid === 1'b1 || last_line_cycle > cycle - 8 ||
           (read_log.size() > 0 && read_log[$].accepted > cycle - 8));
    wait_cycles(4);
  endtask

  // Hand over every held response one by one, each after a message for its page
  task automatic release_held(bit [15:0] ctx, int count, longint expected_poisons, string what);
    longint taken;
    bit [44:0] page;
    int reads_before;
    int port;
    reads_before = read_log.size();
    for (int index = 0; index < count; index++) begin
      port = 0;
      while (port == 0) begin
        for (int candidate = 1; candidate < PORTS; candidate++)
          if (port == 0 && rsp_valid[candidate] === 1'b1 && !rsp_tag[candidate][34]) port = candidate;
        if (port == 0) @(cycle_done);
      end
      page = outstanding.exists(rsp_tag[port]) ? outstanding[rsp_tag[port]].vpn : '0;
      invalidate(page, 0, ctx, 5'h01, NO_CHANGE, 0, taken);
      wait_cycles(2);
      release_one(port);
    end
    wait_quiet();
    if (reads_since(reads_before) != 0)
      fail($sformatf("%s: %0d line reads while held responses were released", what, reads_since(reads_before)));
    expect_counter(REG_POISONS, 0, expected_poisons, {what, ": POISONS after messages for responses valid at their ports"});
  endtask

  // Fill every slot with a held walk, the port following the slot by a rule
  task automatic fill_slots(int rule, bit poison_held, bit [15:0] ctx, ref longint expected_poisons);
    bit [47:0] expected [$];
    bit [47:0] alternative [$];
    bit [44:0] page;
    bit [34:0] tag;
    longint taken;
    longint second;
    string what;
    int change;
    int from;
    int port;
    bit at_port;
    bit same;
    bit same_alternative;
    for (int slot = 0; slot < walk_slots; slot++) begin
      what = $sformatf("fill rule %0d, slot %0d", rule, slot);
      port = rule == 0 ? 1 + slot / 16 % 3 : 1 + (slot + rule) % 3;
      page = vpn_of(200 + slot, 5, 6, 7, slot);
      from = read_log.size();
      issue(port, page, ctx, tag);
      wait_reads(from, 1);
      wait_reads_settle();
      slot_check(from, slot, what);
      if (!poison_held) continue;

      // A level 3 message restarts the held walk, and a level 1 message during the level 3 read misses it
      at_port = rsp_valid[port] === 1'b1 && rsp_tag[port] == tag;
      change = open_change();
      replace_at(ctx, page, 3);
      from = read_log.size();
      invalidate(page, level_size(3), ctx, 5'h04, change, 0, taken);
      if (at_port) begin
        wait_cycles(40);
        if (reads_since(from) != 0) fail($sformatf("%s: response at port %0d was refetched after a message", what, port));
        continue;
      end
      expected_poisons++;
      wait_reads(from, 1);
      invalidate(page, 0, ctx, 5'h01, NO_CHANGE, 0, second);
      if (second + 1 >= read_log[from].due) fail($sformatf("%s: level 1 message not taken during the first restart read", what));
      wait_reads_settle();
      walker.path(page, ctx, change, 3, expected);
      walker.path(page, ctx, change, 5, alternative);
      same = reads_since(from) == expected.size();
      same_alternative = reads_since(from) == alternative.size();
      for (int index = 0; same && index < expected.size(); index++)
        if (read_log[from + index].address != line_of(expected[index])) same = 0;
      for (int index = 0; same_alternative && index < alternative.size(); index++)
        if (read_log[from + index].address != line_of(alternative[index])) same_alternative = 0;
      if (!same && !same_alternative) fail($sformatf("%s: held walk did not restart at level 3 or 5", what));
    end
  endtask

  // Poison a walk in the cycles around the take of its leaf line, a new walk for each offset
  // Offset 0 puts the message handshake beside the line at the pins, so the
  // poison reaches the slot in the cycle that the walk engine takes the line.
  task automatic poison_at_take(int slot, bit [15:0] ctx, ref longint expected_poisons);
    bit [44:0] page;
    bit [47:0] leaf;
    bit [34:0] tag;
    completion_t done;
    read_record_t line;
    longint taken;
    string what;
    int change;
    int from;
    int found;
    int id;
    page = vpn_of(300 + slot, 8, 9, 10, 11);
    void'(map_4k(ctx, page));
    leaf = line_of(path_address(ctx, page, 1));
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("slot %0d, take race at offset %0d", slot, offset);

      // Find the leaf read of the walk
      from = read_log.size();
      issue(0, page, ctx, tag);
      found = -1;
      while (found < 0) begin
        @(cycle_done);
        for (int index = from; found < 0 && index < read_log.size(); index++)
          if (read_log[index].address == leaf) found = index;
      end
      slot_check(from, slot, what);
      slot_check(found, slot, {what, ", leaf read"});
      line = read_log[found];

      // Change the leaf and announce it beside the returning line
      change = open_change();
      replace_at(ctx, page, 1);
      id = send(OP_INVALIDATE, invalidation(page, 0, ctx, 5'h01), change, line.due + offset);

      // Send lines for the slot from the cycle after its line was read until its refetch is raised, which it must drop
      wait_until(line.due + 1);
      spurious_slot = slot;
      spurious_until = cycle + 40;
      wait_walk(tag, done);
      spurious_slot = -1;
      wait_message(id, taken);
      if (taken != line.due + offset)
        fail($sformatf("%s: message due in cycle %0d taken in %0d", what, line.due + offset, taken));

      // Check that the walk dropped the line and read the new leaf
      if (done.first_valid <= taken + 1)
        fail($sformatf("%s: response valid in cycle %0d, before the message of cycle %0d could poison it", what,
                       done.first_valid, taken));
      if (done.result != walker.walk(page, ctx, change))
        fail($sformatf("%s: got %s, expected %s", what, result_text(done.result), result_text(walker.walk(page, ctx, change))));
      expect_reads_after(taken + 1, from, page, ctx, change, 1, {what, ", restart at level 1"});
      expected_poisons++;
    end
  endtask

  task automatic test_slots();
    bit [44:0] page;
    bit [44:0] fill_page;
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [34:0] fill_tag;
    bit [34:0] extra_tag;
    bit [63:0] value;
    completion_t done;
    longint poisons;
    longint expected_poisons;
    longint taken;
    longint second;
    int latency;
    int from;
    int first_change;
    int change;
    int port;
    int reads_before;
    bit at_port;
    string what;

    latency = 30;
    start_run(latency);
    ctx = 16'h0020;
    set_responses(READY_HELD);
    response_mode[0] = READY_ALWAYS;
    read_counter(REG_POISONS, expected_poisons);

    // Fill the slots from 0 up, each with a walk that is poisoned in several states
    note($sformatf("take races, one walk and one held filler in each of the %0d slots", walk_slots));
    for (int slot = 0; slot < walk_slots; slot++) begin
      what = $sformatf("slot %0d", slot);
      page = vpn_of(100 + slot, 1 + slot % 7, 2 + slot % 5, 3, 4);
      fill_page = vpn_of(200 + slot, 5, 6, 7, slot);
      void'(map_4k(ctx, page));
      void'(map_4k(ctx, fill_page));
      poison_at_take(slot, ctx, expected_poisons);

      // Two messages while the level 2 line is in flight: the restart reads level 3, whose frame came from memory
      response_mode[0] = READY_HELD;
      from = read_log.size();
      issue(0, page, ctx, tag);
      wait_reads(from, 4);
      slot_check(from, slot, what);
      wait_until(read_log[from + 3].accepted + latency / 2);
      first_change = open_change();
      replace_at(ctx, page, 3);
      invalidate(page, level_size(3), ctx, 5'h04, first_change, 0, taken);
      change = open_change();
      replace_at(ctx, page, 2);
      invalidate(page, level_size(2), ctx, 5'h02, change, taken + 3, second);
      if (second >= read_log[from + 3].due)
        fail($sformatf("%s: second message taken in cycle %0d, after its line was due", what, second));
      wait_response_at(0, tag, what);
      expect_reads_after(taken + 1, from, page, ctx, change, 3, {what, ", restart after two messages"});

      // A response valid at its port is not poisoned
      change = open_change();
      replace_at(ctx, page, 1);
      from = read_log.size();
      invalidate(page, 0, ctx, 5'h01, change, 0, taken);
      wait_cycles(latency + 10);
      if (reads_since(from) != 0) fail($sformatf("%s: a response valid at its port was refetched after a message", what));
      response_mode[0] = READY_ALWAYS;
      wait_walk(tag, done);
      expected_poisons += 2;

      // A filler takes the slot back and keeps it with its response held
      port = 1 + slot % 3;
      from = read_log.size();
      issue(port, fill_page, ctx, fill_tag);
      wait_reads(from, 5);
      slot_check(from, slot, {what, " filler"});
      wait_until(read_log[from + 4].due + 8);
      at_port = rsp_valid[port] === 1'b1 && rsp_tag[port] == fill_tag;

      // Poison it in its queue, parked or at the port
      change = open_change();
      replace_at(ctx, fill_page, 1);
      from = read_log.size();
      invalidate(fill_page, 0, ctx, 5'h01, change, 0, taken);
      wait_cycles(latency + 12);
      if (at_port) begin
        if (reads_since(from) != 0) fail($sformatf("%s: filler at port %0d was refetched after a message", what, port));
      end else begin
        expect_reads_after(taken + 1, from, fill_page, ctx, change, 1, {what, ", filler restart at level 1"});
        expected_poisons++;
      end
      expect_counter(REG_POISONS, 0, expected_poisons, {what, ", POISONS"});
    end

    // A full block takes no request
    issue(0, vpn_of(99, 1, 2, 3, 4), ctx, extra_tag);
    wait_cycles(60);
    if (!outstanding.exists(extra_tag) && !completed.exists(extra_tag)) begin
      config_read_register(REG_STATUS, value);
      if (value[15:8] != walk_slots)
        fail($sformatf("STATUS shows %0d slots in use with every slot held, expected %0d", value[15:8], walk_slots));
    end else begin
      fail("a request was taken while every walk slot was held");
    end

    // Release the held responses one by one, each after a message for its page
    note("releasing the held responses, each after a message for its page");
    reads_before = read_log.size();
    for (int index = 0; index < walk_slots; index++) begin
      port = 1 + index % 3;
      while (rsp_valid[port] !== 1'b1) @(cycle_done);
      fill_page = outstanding.exists(rsp_tag[port]) ? outstanding[rsp_tag[port]].vpn : '0;
      invalidate(fill_page, 0, ctx, 5'h01, NO_CHANGE, 0, taken);
      wait_cycles(2);
      release_one(port);
    end
    wait_quiet();
    if (reads_since(reads_before) != 1)
      fail($sformatf("%0d line reads while the held responses were released, expected 1 for the waiting request",
                     reads_since(reads_before)));
    expect_counter(REG_POISONS, 0, expected_poisons, "POISONS after messages for responses valid at their ports");

    // Fill again with other ports, so that each slot waits at each port, and poison walks held in the queues
    note("held walks poisoned in their queues, slots 0 to 15 on port 1, 16 to 31 on port 2, 32 to 47 on port 3");
    fill_slots(0, 1, ctx, expected_poisons);
    expect_counter(REG_POISONS, 0, expected_poisons, "POISONS after held walks were poisoned");
    release_held(ctx, walk_slots, expected_poisons, "fill rule 0");
    for (int rule = 1; rule <= 2; rule++) begin
      note($sformatf("slots filled with the port rotated by %0d", rule));
      fill_slots(rule, 0, ctx, expected_poisons);
      release_held(ctx, walk_slots, expected_poisons, $sformatf("fill rule %0d", rule));
    end
    set_responses(READY_ALWAYS);

    // A message for every page of the context finds only free slots
    reads_before = read_log.size();
    invalidate('0, 45, ctx, 5'h1F, NO_CHANGE, 0, taken);
    wait_cycles(latency + 20);
    if (reads_since(reads_before) != 0) fail("line reads after a message while no walk was in flight");
    expect_counter(REG_POISONS, 0, expected_poisons, "POISONS after a message that no walk could match");
    wait_sweep_done();
    expect_register(REG_STATUS, 64'h0, "STATUS after the slot run");
    note($sformatf("%0d lines sent for slots that wait for nothing after their take races", targeted_spurious_sent));
    expect_counter(REG_WALKS, 0, walks_taken, "WALKS after the slot run");
  endtask

  // ---------------------------------------------------------------------
  // Protocol model counterexamples

  // Reads handshaken after a cycle must be the path of a version from a level
  function automatic void expect_reads_after(longint after_cycle, int from, bit [44:0] vpn, bit [15:0] ctx, int version,
                                             int level, string what);
    bit [47:0] expected [$];
    int first;
    first = from;
    while (first < read_log.size() && read_log[first].accepted <= after_cycle) first++;
    walker.path(vpn, ctx, version, level, expected);
    expect_reads(first, expected, what);
  endfunction

  // T1: a queued response is poisoned behind a valid one
  task automatic counterexample_queued(int offset, int latency);
    bit [44:0] first_page;
    bit [44:0] second_page;
    bit [15:0] ctx;
    bit [34:0] tag_first;
    bit [34:0] tag_second;
    completion_t done;
    longint taken;
    int from;
    int change;
    int id;
    ctx = 16'h0010;
    first_page = case_vpn(470) & ~45'h1FF;
    second_page = first_page | 45'h1;
    void'(map_4k(ctx, first_page));
    void'(map_4k(ctx, second_page));
    wait_sweep_done();
    warm_page(first_page, ctx);
    response_mode[0] = READY_HELD;
    issue(0, second_page, ctx, tag_first);
    while (!(rsp_valid[0] === 1'b1 && rsp_tag[0] == tag_first)) @(cycle_done);
    from = read_log.size();
    issue(0, second_page, ctx, tag_second);
    wait_reads(from, 1);
    change = open_change();
    replace_at(ctx, second_page, 5);
    id = send(OP_INVALIDATE, invalidation(second_page, 0, ctx, 5'h10), change, read_log[from].due + offset);
    wait_message(id, taken);
    wait_until(taken + 2);
    response_mode[0] = READY_ALWAYS;
    wait_walk(tag_first, done);
    if (done.result != walker.walk(second_page, ctx, change - 1))
      fail($sformatf("T1: the response valid before the message changed to %s", result_text(done.result)));
    wait_walk(tag_second, done);
    if (done.result != walker.walk(second_page, ctx, change))
      fail($sformatf("T1 offset %0d: poisoned queued response gave %s", offset, result_text(done.result)));
    expect_reads_after(taken + 1, from, second_page, ctx, change, 5, $sformatf("T1 offset %0d refetch", offset));
    wait_quiet();
  endtask

  // T2 and T3: permissions after a restart from memory-held frames
  task automatic counterexample_permissions(int read_level, int message_level, bit [7:0] old_perm, bit [7:0] new_perm,
                                            bit [7:0] perm_above, string what);
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    bit [7:0] perms [1:5];
    bit [47:0] address;
    bit [63:0] entry;
    completion_t done;
    longint taken;
    int from;
    int change;
    ctx = 16'h0011;
    vpn = case_vpn(470);
    perms = open_perms;
    perms[message_level] = old_perm;
    if (message_level < 5) perms[message_level + 1] = perm_above;
    void'(builder.map(ctx, vpn, 1, make_entry(1'b1, 1'b0, 8'hFF, 36'(random.next())), perms));
    wait_sweep_done();
    from = read_log.size();
    issue(0, vpn, ctx, tag);
    wait_reads(from, 6 - read_level);
    wait_until(read_log[from + 5 - read_level].accepted + 4);
    change = open_change();
    address = path_address(ctx, vpn, message_level);
    entry = memory.latest({16'h0, address});
    entry[9:2] = new_perm;
    builder.set_entry(address, entry);
    invalidate(vpn, 0, ctx, 5'(1 << (message_level - 1)), change, 0, taken);
    wait_walk(tag, done);
    if (done.result != walker.walk(vpn, ctx, change))
      fail($sformatf("%s: got %s, expected %s", what, result_text(done.result), result_text(walker.walk(vpn, ctx, change))));
    expect_reads_after(taken + 1, from, vpn, ctx, change, message_level, {what, ", refetch"});
  endtask

  // T4: a second message at a lower level while the line is in flight
  task automatic counterexample_two_messages(int latency);
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    completion_t done;
    longint first_taken;
    longint taken;
    int from;
    int change;
    ctx = 16'h0012;
    vpn = case_vpn(470);
    void'(map_4k(ctx, vpn));
    wait_sweep_done();
    from = read_log.size();
    issue(0, vpn, ctx, tag);
    wait_reads(from, 4);
    change = open_change();
    replace_at(ctx, vpn, 2, 8'hFF);
    replace_at(ctx, vpn, 5, 8'hFF);
    invalidate(vpn, 0, ctx, 5'h10, change, 0, first_taken);
    invalidate(vpn, 0, ctx, 5'h02, change, first_taken + 2, taken);
    wait_walk(tag, done);
    if (done.result != walker.walk(vpn, ctx, change))
      fail($sformatf("T4: got %s, expected %s", result_text(done.result), result_text(walker.walk(vpn, ctx, change))));
    expect_reads_after(first_taken + 1, from, vpn, ctx, change, 5, "T4 refetch after two messages");
    wait_sweep_done();
    three_walks(vpn, ctx, 5, 1, -1, "T4 later walks");
  endtask

  // T5: a level 2 message in each cycle around the lookup
  task automatic counterexample_lookup();
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    completion_t done;
    longint present;
    longint taken;
    int from;
    int change;
    int id;
    ctx = 16'h0013;
    for (int offset = -1; offset <= 2; offset++) begin
      vpn = case_vpn(470);
      void'(map_4k(ctx, vpn));
      wait_sweep_done();
      warm_page(vpn, ctx);
      present = cycle + 4;
      from = read_log.size();
      issue(1, vpn, ctx, tag, present);
      wait_until(present + offset);
      change = open_change();
      replace_at(ctx, vpn, 2);
      id = send(OP_INVALIDATE, invalidation(vpn, 0, ctx, 5'h02), change, present + 1 + offset);
      wait_walk(tag, done);
      wait_message(id, taken);
      if (done.result != walker.walk(vpn, ctx, change))
        fail($sformatf("T5 offset %0d: got %s", offset, result_text(done.result)));
      expect_reads_after(0, from, vpn, ctx, change, 5, $sformatf("T5 message %0d cycles after the request handshake", offset));
    end
  endtask

  // T6: a line at the pins beside a level 5 message, leaf and upper levels
  task automatic counterexample_line(int latency);
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    completion_t done;
    read_record_t line;
    longint taken;
    int from;
    int change;
    int id;
    ctx = 16'h0014;
    for (int level = 1; level <= 5; level++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        vpn = case_vpn(470);
        void'(map_4k(ctx, vpn));
        wait_sweep_done();
        if (level == 1) warm_page(vpn, ctx);
        from = read_log.size();
        issue(2, vpn, ctx, tag);
        wait_reads(from, level == 1 ? 1 : 6 - level);
        line = read_log[read_log.size() - 1];
        change = open_change();
        replace_at(ctx, vpn, 5);
        id = send(OP_INVALIDATE, invalidation(vpn, 0, ctx, 5'h10), change, line.due - offset);
        wait_walk(tag, done);
        wait_message(id, taken);
        if (done.first_valid > taken + 1 && done.result != walker.walk(vpn, ctx, change))
          fail($sformatf("T6 level %0d, line %0d cycles from the message: got %s", level, offset, result_text(done.result)));
        if (done.first_valid > taken + 1)
          expect_reads_after(taken + 1, from, vpn, ctx, change, 5, $sformatf("T6 level %0d offset %0d refetch", level, offset));
        wait_sweep_done();
        three_walks(vpn, ctx, 5, 1, -1, $sformatf("T6 level %0d offset %0d later walks", level, offset));
      end
    end
  endtask

  // T7: an install that waits behind lookups when the message arrives
  task automatic counterexample_install(int latency);
    bit [44:0] first_page;
    bit [44:0] second_page;
    bit [44:0] busy_page;
    bit [47:0] expected [$];
    bit [15:0] ctx;
    bit [34:0] tag;
    completion_t done;
    longint taken;
    int from;
    int change;
    int count;
    int id;
    bit same;
    ctx = 16'h0015;
    first_page = case_vpn(470) & ~45'h1FF;
    second_page = first_page | 45'h2;
    busy_page = vpn_of(471, 1, 1, 1, 0);
    void'(map_4k(ctx, first_page));
    void'(map_4k(ctx, second_page));
    for (int index = 0; index < 64; index++) void'(map_4k(16'h0016, busy_page | 45'(index)));
    wait_sweep_done();
    warm_page(busy_page, 16'h0016);
    from = read_log.size();
    issue(0, first_page, ctx, tag);
    wait_reads(from, 1);
    for (int step = 0; step < latency + 40; step++) begin
      for (int port = 1; port < PORTS; port++)
        if (request_queue[port].size() < 2) begin
          bit [34:0] busy_tag;
          issue(port, busy_page | 45'(random.below(64)), 16'h0016, busy_tag);
        end
      if (step == latency + 2) begin
        change = open_change();
        replace_at(ctx, first_page, 5);
        id = send(OP_INVALIDATE, invalidation(first_page, 0, ctx, 5'h10), change, read_log[from].due + 3);
      end
      @(cycle_done);
    end
    stop_traffic();
    wait_walk(tag, done);
    wait_quiet();
    wait_sweep_done();
    from = read_log.size();
    walk_once(1, second_page, ctx, done);

    // The refetch may finish after the sweep and install new entries, so the walk may start below level 5, but only on the new path
    walker.path(second_page, ctx, change, 5, expected);
    count = reads_since(from);
    same = count >= 1 && count <= expected.size();
    for (int index = 0; same && index < count; index++)
      if (read_log[from + index].address != line_of(expected[expected.size() - count + index])) same = 0;
    if (!same) fail($sformatf("T7 walk after the sweep: %0d line reads that are not the end of the new path", count));
  endtask

  task automatic race_counterexamples();
    set_memory(MEMORY_ALWAYS, 100, 20, 20);
    for (int offset = 1; offset <= 3; offset++) counterexample_queued(offset, 20);
    counterexample_permissions(4, 5, 8'hFD, 8'hFF, 8'hFF, "T2 level 5 allows write after the change");
    counterexample_permissions(2, 2, 8'hFF, 8'hEF, 8'hF7, "T3 restart at level 2 keeps the level 4 denial");
    counterexample_two_messages(20);
    counterexample_lookup();
    counterexample_line(20);
    counterexample_install(20);
  endtask

  // ---------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "walks": test_walks();
      "random": test_random();
      "races": test_races();
      "config": test_config();
      "directory": test_directory();
      "resets": test_resets();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "sustained": test_sustained();
      "virus": test_virus();
      "slots": test_slots();
      "idcode": test_idcode();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(20);
  endtask
