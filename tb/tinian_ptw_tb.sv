// Tinian-PTW testbench

`timescale 1ns / 1ps

module tinian_ptw_tb;

  import ptw_ref_pkg::*;

  localparam int PORTS = 4;
  localparam int NO_CHANGE = 0;

  // Line intake of the design specification
  // A line at the pins in cycle t is read from the buffer in t+1 when it does
  // not wait, and its response is valid LINE_TO_RESPONSE cycles after t. A
  // line that waits is read by t + LINE_READ_BOUND_PER_SLOT x WALK_SLOTS -
  // LINE_READ_BOUND_LESS, and its response follows READ_TO_RESPONSE later.
  localparam int LINE_TO_RESPONSE = 4;
  localparam int READ_TO_RESPONSE = 3;
  localparam int LINE_READ_BOUND_PER_SLOT = 4;
  localparam int LINE_READ_BOUND_LESS = 2;

  // Longest round trip of a line, and the time without reads after a core reset
  localparam int RETURN_BOUND = 4096;

  // Run settings
  string test_name = "walks";
  int seed = 1;
  real period_ns = 0.952;
  longint cycle_limit = 400000;
  longint trace_from = -1;
  int spurious_override = -1;
  bit [31:0] idcode_expected = IDCODE_REFERENCE;

  // Clocks
  logic clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase;
    void'($value$plusargs("seed=%d", seed));
    phase = (seed * 7) % 19;
    #(real'(phase) + 0.3);
    forever #10.0 tck = ~tck;
  end

  // Design ports
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Give both resets a falling edge just after time zero
  initial begin
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
  end
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // A four-state run of a netlist names itself, since its chain ends may hold memory data that is still unknown
  bit gate_level = $test$plusargs("gate_level");
  ptw_random scan_random = new(64'h5CA9_0001);

  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [44:0] req_vpn [PORTS];
  logic [15:0] req_ctx [PORTS];
  logic [34:0] req_tag [PORTS];

  logic rsp_valid [PORTS];
  logic rsp_ready [PORTS];
  logic [63:0] rsp_entry [PORTS];
  logic [1:0] rsp_size [PORTS];
  logic [7:0] rsp_perm [PORTS];
  logic [2:0] rsp_status [PORTS];
  logic [15:0] rsp_ctx [PORTS];
  logic [34:0] rsp_tag [PORTS];

  logic mem_req_valid;
  logic mem_req_ready = 1'b0;
  logic [63:0] mem_req_addr;
  logic [6:0] mem_req_tag;
  logic mem_rsp_valid = 1'b0;
  logic [6:0] mem_rsp_tag = '0;
  logic mem_rsp_error = 1'b0;
  logic [511:0] mem_rsp_data = '0;

  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [1:0] inv_op = OP_NONE;
  logic [95:0] inv_data = '0;

  initial begin
    foreach (spurious_cycle[index]) spurious_cycle[index] = -10;
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_vpn[port] = '0;
      req_ctx[port] = '0;
      req_tag[port] = '0;
      rsp_ready[port] = 1'b0;
    end
  end

  tinian_ptw dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]), .req0_vpn(req_vpn[0]), .req0_ctx(req_ctx[0]), .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]), .req1_vpn(req_vpn[1]), .req1_ctx(req_ctx[1]), .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]), .req2_vpn(req_vpn[2]), .req2_ctx(req_ctx[2]), .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]), .req3_vpn(req_vpn[3]), .req3_ctx(req_ctx[3]), .req3_tag(req_tag[3]),
    .rsp0_valid(rsp_valid[0]), .rsp0_ready(rsp_ready[0]), .rsp0_entry(rsp_entry[0]), .rsp0_size(rsp_size[0]),
    .rsp0_perm(rsp_perm[0]), .rsp0_status(rsp_status[0]), .rsp0_ctx(rsp_ctx[0]), .rsp0_tag(rsp_tag[0]),
    .rsp1_valid(rsp_valid[1]), .rsp1_ready(rsp_ready[1]), .rsp1_entry(rsp_entry[1]), .rsp1_size(rsp_size[1]),
    .rsp1_perm(rsp_perm[1]), .rsp1_status(rsp_status[1]), .rsp1_ctx(rsp_ctx[1]), .rsp1_tag(rsp_tag[1]),
    .rsp2_valid(rsp_valid[2]), .rsp2_ready(rsp_ready[2]), .rsp2_entry(rsp_entry[2]), .rsp2_size(rsp_size[2]),
    .rsp2_perm(rsp_perm[2]), .rsp2_status(rsp_status[2]), .rsp2_ctx(rsp_ctx[2]), .rsp2_tag(rsp_tag[2]),
    .rsp3_valid(rsp_valid[3]), .rsp3_ready(rsp_ready[3]), .rsp3_entry(rsp_entry[3]), .rsp3_size(rsp_size[3]),
    .rsp3_perm(rsp_perm[3]), .rsp3_status(rsp_status[3]), .rsp3_ctx(rsp_ctx[3]), .rsp3_tag(rsp_tag[3]),
    .mem_req_valid(mem_req_valid), .mem_req_ready(mem_req_ready), .mem_req_addr(mem_req_addr), .mem_req_tag(mem_req_tag),
    .mem_rsp_valid(mem_rsp_valid), .mem_rsp_tag(mem_rsp_tag), .mem_rsp_error(mem_rsp_error), .mem_rsp_data(mem_rsp_data),
    .inv_valid(inv_valid), .inv_ready(inv_ready), .inv_op(inv_op), .inv_data(inv_data),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Reference model
  ptw_random random;
  ptw_memory memory;
  ptw_walker walker;
  ptw_table_builder builder;
  ptw_ordering ordering;
  ptw_config_model config_model;

  // Bench state
  longint cycle = 0;
  int errors = 0;
  int walk_slots = 64;
  int line_read_bound = LINE_READ_BOUND_PER_SLOT * 64 - LINE_READ_BOUND_LESS;
  event cycle_done;
  event tap_update;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= 12) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // ---------------------------------------------------------------------
  // Core reset tracking

  int low_edges = 0;
  int high_edges = 0;
  bit was_in_reset = 0;
  bit out_of_reset = 0;
  bit reset_seen = 0;
  bit core_quiet = 1;
  int resets_seen = 0;
  int epoch_read_resets = 0;
  longint reset_entry_cycle = -1;
  longint reset_exit_cycle = -1;
  int quiet_read_reset = -1;

  // ---------------------------------------------------------------------
  // Request ports

  typedef struct {
    bit [44:0] vpn;
    bit [15:0] ctx;
    bit [34:0] tag;
    longint not_before;
  } request_t;

  typedef struct {
    bit [44:0] vpn;
    bit [15:0] ctx;
    int port;
    longint accepted;
  } walk_t;

  typedef struct {
    walk_result_t result;
    longint accepted;
    longint first_valid;
    longint taken;
    int port;
  } completion_t;

  request_t request_queue [PORTS][$];
  request_t request_current [PORTS];
  bit request_showing [PORTS];
  longint valid_since [PORTS];
  bit previous_req_valid [PORTS];
  bit previous_req_ready [PORTS];
  bit junk_payload = 0;
  int grant_while_waiting [PORTS][PORTS];
  bit [34:0] next_tag = 35'h1;

  walk_t outstanding [bit [34:0]];
  completion_t completed [bit [34:0]];
  longint walks_taken = 0;
  longint walks_accepted = 0;
  longint last_progress = 0;

  // ---------------------------------------------------------------------
  // Response ports

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HELD} ready_mode_t;

  ready_mode_t response_mode [PORTS];
  int response_percent [PORTS];
  bit previous_rsp_valid [PORTS];
  bit previous_rsp_ready [PORTS];
  walk_result_t previous_result [PORTS];
  bit [15:0] previous_rsp_ctx [PORTS];
  bit [34:0] previous_rsp_tag [PORTS];
  longint first_valid [PORTS];
  longint port_taken [PORTS];
  bit [34:0] port_taken_tags [PORTS][$];

  // Leaf lines of walks that read only their leaf, for the wait and order checks
  bit track_leaf = 0;
  bit check_leaf_wait = 0;
  longint leaf_arrival [bit [34:0]];
  longint order_arrival [PORTS];
  longint order_checked = 0;
  longint leaf_wait_worst = -1;

  // ---------------------------------------------------------------------
  // Memory model of the fabric hub

  typedef struct {
    longint due;
    longint accepted;
    bit [6:0] tag;
    bit [47:0] address;
    bit error;
    bit [511:0] data;
  } line_t;

  typedef struct {
    longint accepted;
    longint due;
    bit [47:0] address;
    bit [6:0] tag;
  } read_record_t;

  typedef enum int {MEMORY_ALWAYS, MEMORY_RANDOM, MEMORY_ALTERNATE, MEMORY_HELD} memory_mode_t;

  memory_mode_t memory_mode = MEMORY_ALWAYS;
  int memory_percent = 100;
  int latency_min = 20;
  int latency_max = 20;
  int late_percent = 0;
  int spurious_percent = 0;
  line_t returns [$];
  read_record_t read_log [$];
  bit read_pending [128];
  bit error_once [bit [47:0]];
  bit previous_mem_valid = 0;
  bit previous_mem_ready = 0;
  bit [63:0] previous_mem_addr;
  bit [6:0] previous_mem_tag;
  bit epoch_known = 0;
  bit current_epoch = 0;
  int epoch_reset = -1;
  longint lines_returned = 0;
  longint last_line_cycle = -1;
  longint late_returns = 0;
  bit [511:0] last_line = '0;
  longint lines_alternating = 0;
  bit previous_mem_new = 0;
  longint line_arrival [bit [47:0]];
  longint hold_returns_until = -1;
  int spurious_slot = -1;
  longint spurious_until = -1;
  longint targeted_spurious_sent = 0;

  // ---------------------------------------------------------------------
  // Invalidation and configuration port

  typedef struct {
    bit [1:0] op;
    bit [95:0] data;
    int change;
    longint not_before;
    int id;
  } message_t;

  typedef struct {
    bit [7:0] address;
    bit [34:0] tag;
    longint accepted;
    longint walks_low;
    longint invalidations_low;
  } config_read_t;

  typedef struct {
    longint effective;
    bit [63:0] value;
  } register_value_t;

  message_t message_queue [$];
  message_t message_current;
  bit message_showing = 0;
  int next_message_id = 1;
  longint message_taken [int];
  config_read_t config_pending [$];
  bit [63:0] config_answer [bit [34:0]];
  bit [2:0] config_answer_status [bit [34:0]];
  longint config_answer_cycle [bit [34:0]];
  register_value_t register_history [bit [7:0]][$];
  bit [63:0] counter_seen [bit [7:0]];
  bit [34:0] next_config_tag = 35'h4_0000_0001;
  longint invalidations_taken = 0;
  longint messages_taken = 0;
  int last_root_change = 0;
  bit hold_active = 0;
  longint hold_start = 0;
  bit [34:0] hold_tag;
  longint hold_release = -1;
  bit bist_free = 0;
  bit keep_bist_free = 0;
  int bist_hold_cycles = 0;
  bit junk_message = 0;
  longint spurious_sent = 0;
  longint spurious_cycle [128];
  longint walks_ring [8];
  longint invalidations_ring [8];
  bit bist_held_now = 0;
  bit bist_maybe_held = 0;
  longint bist_held_changes [$];
  longint status_bit1_seen = 0;

  // ---------------------------------------------------------------------
  // Core reset window

  function automatic void enter_reset();
    int change;
    resets_seen++;
    reset_entry_cycle = cycle;
    outstanding.delete();
    config_pending.delete();
    hold_active = 0;
    if (!keep_bist_free) bist_free = 0;
    ordering.order_all(cycle);
    if (memory.latest(ROOT_KEY) != 0) begin
      change = ordering.begin_change(cycle);
      memory.write(ROOT_KEY, 64'h0);
      ordering.ordered(change, cycle);
    end
    config_model.reset();
    foreach (register_history[address]) register_history[address].delete();
    record_register(REG_CONTROL, cycle, config_model.control);
    record_register(REG_ROOT_BASE, cycle, config_model.root_base);
    record_register(REG_ECC_INJECT, cycle, config_model.ecc_inject);
    counter_seen.delete();
    walks_taken = 0;
    invalidations_taken = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) grant_while_waiting[port][other] = 0;
      previous_rsp_valid[port] = 0;
    end
    previous_mem_valid = 0;
    previous_mem_new = 0;
  endfunction

  function automatic void track_reset();
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (low_edges == 2) begin
      enter_reset();
      was_in_reset = 1;
      reset_seen = 1;
    end
    if (was_in_reset && high_edges == 3) begin
      was_in_reset = 0;
      out_of_reset = 1;
      reset_exit_cycle = cycle;
      epoch_reset = -1;
    end
    core_quiet = low_edges >= 2 || was_in_reset;
  endfunction

  // ---------------------------------------------------------------------
  // Drivers

  function automatic void drive_requests();
    for (int port = 0; port < PORTS; port++) begin
      if (!request_showing[port] && request_queue[port].size() > 0 && request_queue[port][0].not_before <= cycle) begin
        request_current[port] = request_queue[port].pop_front();
        request_showing[port] = 1;
        valid_since[port] = cycle;
      end
      req_valid[port] = request_showing[port];
      if (request_showing[port]) begin
        req_vpn[port] = request_current[port].vpn;
        req_ctx[port] = request_current[port].ctx;
        req_tag[port] = request_current[port].tag;
      end else if (junk_payload) begin
        req_vpn[port] = 45'(random.next());
        req_ctx[port] = 16'(random.next());
        req_tag[port] = 35'(random.next());
      end
    end
  endfunction

  function automatic void drive_response_ready();
    for (int port = 0; port < PORTS; port++) begin
      case (response_mode[port])
        READY_ALWAYS: rsp_ready[port] = 1'b1;
        READY_RANDOM: rsp_ready[port] = random.chance(response_percent[port]);
        default: rsp_ready[port] = 1'b0;
      endcase
    end
  endfunction

  function automatic bit slot_busy(int slot, bit epoch);
    if (read_pending[{epoch, 6'(slot)}]) return 1;
    if (previous_mem_valid && previous_mem_tag[5:0] == slot) return 1;
    if (mem_req_valid === 1'b1 && mem_req_tag[5:0] == slot) return 1;
    return 0;
  endfunction

  function automatic void drive_memory();
    line_t line;
    int slot;
    bit epoch;
    mem_rsp_valid = 1'b0;
    mem_rsp_error = 1'b0;
    if (returns.size() > 0 && returns[0].due <= cycle) begin
      line = returns.pop_front();
      if (line.due < cycle) late_returns++;
      if (cycle - line.accepted > RETURN_BOUND)
        fail($sformatf("memory model returned line %h tag %h %0d cycles after its read, more than %0d", line.address, line.tag,
                       cycle - line.accepted, RETURN_BOUND));
      mem_rsp_valid = 1'b1;
      mem_rsp_tag = line.tag;
      mem_rsp_error = line.error;
      mem_rsp_data = line.data;
      read_pending[line.tag] = 0;
      if (trace_from >= 0 && cycle >= trace_from)
        $display("[%0d] trace: line %h tag %h error %0d", cycle, line.address, line.tag, line.error);
      lines_returned++;
      last_line_cycle = cycle;
      if (!line.error) line_arrival[line.address] = cycle;
      if ((line.data ^ last_line) == {8{64'hFFFF_FFFF_FFFF_FFFE}}) lines_alternating++;
      last_line = line.data;
    end else if (spurious_slot >= 0 && cycle <= spurious_until && epoch_known && !slot_busy(spurious_slot, current_epoch)) begin
      // A line for one slot that waits for nothing, with a leaf that no page maps
      mem_rsp_valid = 1'b1;
      mem_rsp_tag = {current_epoch, 6'(spurious_slot)};
      mem_rsp_error = 1'b0;
      for (int word = 0; word < 8; word++)
        mem_rsp_data[64 * word +: 64] = make_entry(1'b1, 1'b1, 8'hFF, 36'h0_BAD0_0000 | 36'(word));
      targeted_spurious_sent++;
      spurious_cycle[mem_rsp_tag] = cycle;
    end else if (spurious_percent > 0 && out_of_reset && epoch_known && random.chance(spurious_percent)) begin
      // Lines for slots that wait for nothing, of either epoch
      epoch = random.chance(50) ? current_epoch : ~current_epoch;
      slot = random.below(64);
      if (!slot_busy(slot, epoch) && !slot_busy(slot, ~epoch)) begin
        mem_rsp_valid = 1'b1;
        mem_rsp_tag = {epoch, 6'(slot)};
        if (trace_from >= 0 && cycle >= trace_from) $display("[%0d] trace: spurious line tag %h", cycle, mem_rsp_tag);
        mem_rsp_error = random.chance(20);
        spurious_sent++;
        spurious_cycle[mem_rsp_tag] = cycle;
        for (int word = 0; word < 8; word++)
          mem_rsp_data[64 * word +: 64] = make_entry(1'b1, 1'b0, 8'hFF, 36'(random.next()));
      end
    end
    case (memory_mode)
      MEMORY_ALWAYS: mem_req_ready = 1'b1;
      MEMORY_RANDOM: mem_req_ready = random.chance(memory_percent);
      MEMORY_ALTERNATE: mem_req_ready = cycle[0];
      default: mem_req_ready = 1'b0;
    endcase
  endfunction

  function automatic void drive_messages();
    if (!message_showing && message_queue.size() > 0 && message_queue[0].not_before <= cycle) begin
      message_current = message_queue.pop_front();
      message_showing = 1;
    end
    inv_valid = message_showing;
    if (message_showing) begin
      inv_op = message_current.op;
      inv_data = message_current.data;
    end else if (junk_message) begin
      inv_op = 2'(random.next());
      inv_data = {random.next(), random.next()};
    end
  endfunction

  // ---------------------------------------------------------------------
  // Configuration bookkeeping

  function automatic void record_register(bit [7:0] address, longint effective, bit [63:0] value);
    register_history[address].push_back('{effective: effective, value: value});
  endfunction

  function automatic bit register_held(bit [7:0] address, longint from, longint to, bit [63:0] value, bit [63:0] mask);
    bit [63:0] held;
    bit found;
    held = '0;
    found = 0;
    foreach (register_history[address][index]) begin
      if (register_history[address][index].effective <= from) held = register_history[address][index].value;
      else if (register_history[address][index].effective <= to)
        if ((register_history[address][index].value & mask) == (value & mask)) found = 1;
    end
    return found || (held & mask) == (value & mask);
  endfunction

  function automatic void take_message();
    bit [7:0] address;
    bit [63:0] value;
    int change;
    messages_taken++;
    message_taken[message_current.id] = cycle;
    message_showing = 0;
    case (message_current.op)
      OP_INVALIDATE: begin
        invalidations_taken++;
        if (message_current.change != NO_CHANGE) ordering.ordered(message_current.change, cycle);
      end
      OP_WRITE: begin
        address = message_current.data[71:64];
        value = message_current.data[63:0];
        config_model.write(address, value);
        case (address)
          REG_CONTROL: record_register(address, cycle + 1, config_model.control);
          REG_ECC_INJECT: record_register(address, cycle + 1, config_model.ecc_inject);
          REG_ROOT_BASE: begin
            record_register(address, cycle + 1, config_model.root_base);
            change = ordering.begin_change(cycle);
            memory.write(ROOT_KEY, config_model.root_base);
            last_root_change = change;
            // The write poisons every walk like a level 5 message, so it orders its own version
            ordering.ordered(change, cycle);
          end
          default: ;
        endcase
      end
      OP_READ: begin
        if (config_pending.size() > 0 && !hold_active) begin
          hold_active = 1;
          hold_start = cycle + 1;
          hold_tag = config_pending[0].tag;
        end
        config_pending.push_back('{address: message_current.data[71:64], tag: message_current.data[34:0],
                                   accepted: cycle, walks_low: walks_ring[(cycle + 5) % 8],
                                   invalidations_low: invalidations_ring[(cycle + 5) % 8]});
      end
      default: ;
    endcase
  endfunction

  // Tell whether BIST held the ports in any cycle of a window
  function automatic bit bist_held_within(longint from, longint to);
    bit held;
    held = 0;
    foreach (bist_held_changes[index]) begin
      if (bist_held_changes[index] <= from) held = index % 2 == 0;
      else if (bist_held_changes[index] <= to && index % 2 == 0) return 1;
    end
    return held;
  endfunction

  function automatic void check_config_answer(int port);
    config_read_t read;
    bit [63:0] value;
    bit [63:0] expected;
    bit [7:0] address;
    if (port != 0) begin
      fail($sformatf("configuration answer (tag %h) on response port %0d", rsp_tag[port], port));
      return;
    end
    if (config_pending.size() == 0) begin
      fail($sformatf("configuration answer with tag %h but no read is waiting", rsp_tag[port]));
      return;
    end
    read = config_pending[0];
    value = rsp_entry[port];
    address = read.address;
    if (rsp_tag[port] != read.tag)
      fail($sformatf("configuration answer tag %h, expected %h (register %h)", rsp_tag[port], read.tag, address));
    if (rsp_ctx[port] != 0 || rsp_size[port] != 0 || rsp_perm[port] != 0)
      fail($sformatf("configuration answer for register %h has ctx %h size %0d perm %h, all must be 0",
                     address, rsp_ctx[port], rsp_size[port], rsp_perm[port]));
    if (!config_model.exists(address)) begin
      if (rsp_status[port] != CONFIG_BAD_ADDRESS || value != 0)
        fail($sformatf("read of missing register %h gave status %0d entry %h, expected status 6 and 0",
                       address, rsp_status[port], value));
      return;
    end
    if (rsp_status[port] != CONFIG_DATA) begin
      fail($sformatf("read of register %h gave status %0d, expected 5", address, rsp_status[port]));
      return;
    end
    case (address)
      REG_ID:
        if (value[63:8] != ID_VALUE[63:8] || value[7:0] < 8'd16 || value[7:0] > 8'd64)
          fail($sformatf("ID reads %h, expected %h with 16 to 64 walk slots in bits 7 to 0", value, ID_VALUE[63:8]));
      REG_CONTROL, REG_ROOT_BASE, REG_ECC_INJECT: begin
        if (!register_held(address, read.accepted, cycle, value, config_model.checked_bits(address)))
          fail($sformatf("register %h reads %h, a value it never held while the read was answered", address, value));
      end
      REG_STATUS: begin
        if (value[63:16] != 0 || value[7:2] != 0)
          fail($sformatf("STATUS reads %h, its unused bits must read 0", value));
        if (value[1]) begin
          status_bit1_seen++;
          if (!bist_held_within(read.accepted, cycle + 1))
            fail($sformatf("STATUS reads %h, bit 1 set but BIST held the ports in no cycle from the read (cycle %0d) to its answer",
                           value, read.accepted));
        end
        if (value[15:8] > walk_slots)
          fail($sformatf("STATUS reads %h, more slots in use than WALK_SLOTS", value));
      end
      REG_WALKS: begin
        if (value[63:32] != 0 || value < read.walks_low || value > walks_taken)
          fail($sformatf("WALKS reads %0d, expected %0d to %0d handshaken walk responses", value, read.walks_low, walks_taken));
      end
      REG_INVALIDATIONS: begin
        if (value[63:32] != 0 || value < read.invalidations_low || value > invalidations_taken)
          fail($sformatf("INVALIDATIONS reads %0d, expected %0d to %0d messages taken", value, read.invalidations_low,
                         invalidations_taken));
      end
      default: begin
        if (value[63:32] != 0)
          fail($sformatf("counter %h reads %h, its upper 32 bits must read 0", address, value));
        if (counter_seen.exists(address) && value < counter_seen[address])
          fail($sformatf("counter %h went back from %0d to %0d without a reset", address, counter_seen[address], value));
        counter_seen[address] = value;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Walk responses

  // Check the wait of a response after its leaf line
  function automatic void note_leaf_arrival(bit [34:0] tag, walk_t walk);
    bit [47:0] addresses [$];
    bit [47:0] leaf;
    longint waited;
    walker.path(walk.vpn, walk.ctx, memory.current, 5, addresses);
    leaf = line_of(addresses[addresses.size() - 1]);
    if (!line_arrival.exists(leaf) || line_arrival[leaf] < walk.accepted) begin
      fail($sformatf("response for tag %h valid before its leaf line %h returned", tag, leaf));
      return;
    end
    leaf_arrival[tag] = line_arrival[leaf];
    if (!check_leaf_wait) return;
    waited = cycle - READ_TO_RESPONSE - line_arrival[leaf];
    if (waited > leaf_wait_worst) leaf_wait_worst = waited;
    if (waited > line_read_bound)
      fail($sformatf("response for tag %h valid %0d cycles after its leaf line, which was read more than %0d cycles after it arrived",
                     tag, cycle - line_arrival[leaf], line_read_bound));
  endfunction

  function automatic void check_walk_response(int port);
    walk_t walk;
    walk_result_t got;
    walk_result_t allowed [$];
    int first;
    string text;
    bit [34:0] tag;
    tag = rsp_tag[port];
    got = '{entry: rsp_entry[port], size: rsp_size[port], perm: rsp_perm[port], status: rsp_status[port]};
    if (!outstanding.exists(tag)) begin
      fail($sformatf("response port %0d shows tag %h, which no request is waiting for (%s)", port, tag, result_text(got)));
      return;
    end
    walk = outstanding[tag];
    if (walk.port != port) begin
      fail($sformatf("response for tag %h came on port %0d, the request was on port %0d", tag, port, walk.port));
      return;
    end
    if (rsp_ctx[port] != walk.ctx)
      fail($sformatf("response port %0d tag %h has ctx %h, the request had %h", port, tag, rsp_ctx[port], walk.ctx));
    if (track_leaf) note_leaf_arrival(tag, walk);
    first = ordering.first_version(cycle);
    walker.acceptable(walk.vpn, walk.ctx, first, memory.current, allowed);
    if (!result_in(got, allowed)) begin
      text = "";
      foreach (allowed[index]) text = {text, "\n      allowed: ", result_text(allowed[index])};
      fail($sformatf("response port %0d tag %h vpn %h ctx %h accepted in cycle %0d: got %s (versions %0d to %0d)%s",
                     port, tag, walk.vpn, walk.ctx, walk.accepted, result_text(got), first, memory.current, text));
    end
  endfunction

  function automatic void take_response(int port);
    bit [34:0] tag;
    tag = rsp_tag[port];
    port_taken[port]++;
    port_taken_tags[port].push_back(tag);
    if (tag[34]) begin
      if (port != 0 || config_pending.size() == 0) return;
      config_answer[tag] = rsp_entry[port];
      config_answer_status[tag] = rsp_status[port];
      config_answer_cycle[tag] = cycle;
      void'(config_pending.pop_front());
      if (hold_active && hold_tag == tag) begin
        hold_active = 0;
        hold_release = cycle + 1;
      end
      return;
    end
    if (!outstanding.exists(tag)) return;
    // Responses leave a port in the order in which their walks finished
    if (leaf_arrival.exists(tag)) begin
      if (leaf_arrival[tag] < order_arrival[port])
        fail($sformatf("response port %0d sent tag %h, whose leaf line came in cycle %0d, after a walk whose line came in %0d",
                       port, tag, leaf_arrival[tag], order_arrival[port]));
      order_arrival[port] = leaf_arrival[tag];
      order_checked++;
    end
    completed[tag] = '{result: '{entry: rsp_entry[port], size: rsp_size[port], perm: rsp_perm[port], status: rsp_status[port]},
                       accepted: outstanding[tag].accepted, first_valid: first_valid[port], taken: cycle, port: port};
    outstanding.delete(tag);
    walks_taken++;
    if (trace_from >= 0 && cycle >= trace_from) $display("[%0d] trace: response tag %h on port %0d", cycle, tag, port);
    last_progress = cycle;
  endfunction

  // ---------------------------------------------------------------------
  // Monitors

  function automatic void monitor_requests();
    int grants;
    walk_t walk;
    grants = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (req_ready[port] === 1'b1) begin
        if (core_quiet) fail($sformatf("req%0d_ready high while the core is in reset or in its first cycle after", port));
        if (previous_req_ready[port]) fail($sformatf("req%0d_ready high for a second cycle in a row", port));
        if (!previous_req_valid[port]) fail($sformatf("req%0d_ready high but the port showed no valid in the cycle before", port));
        if (bist_hold_cycles >= 2)
          fail($sformatf("req%0d_ready high while BIST holds the ports", port));
        grants++;
        if (grants > 1) fail("more than one request port ready in one cycle");
        if (req_valid[port] && !core_quiet) begin
          if (outstanding.size() >= walk_slots)
            fail($sformatf("req%0d_ready high while all %0d walk slots are taken", port, walk_slots));
          walk = '{vpn: request_current[port].vpn, ctx: request_current[port].ctx, port: port, accepted: cycle};
          outstanding[request_current[port].tag] = walk;
          walks_accepted++;
          last_progress = cycle;
          request_showing[port] = 0;
          for (int other = 0; other < PORTS; other++) begin
            grant_while_waiting[port][other] = 0;
            if (other != port && request_showing[other] && valid_since[other] < cycle) begin
              grant_while_waiting[other][port]++;
              if (grant_while_waiting[other][port] >= 2)
                fail($sformatf("port %0d granted twice while port %0d showed valid, not round-robin", port, other));
            end
          end
        end
      end
      previous_req_valid[port] = req_valid[port];
      previous_req_ready[port] = req_ready[port] === 1'b1;
    end
  endfunction

  function automatic void monitor_responses();
    walk_result_t result;
    bit waiting;
    for (int port = 0; port < PORTS; port++) begin
      result = '{entry: rsp_entry[port], size: rsp_size[port], perm: rsp_perm[port], status: rsp_status[port]};
      waiting = previous_rsp_valid[port] && !previous_rsp_ready[port];
      if (rsp_valid[port] === 1'b1) begin
        if (core_quiet) fail($sformatf("rsp%0d_valid high while the core is in reset or in its first cycle after", port));
        if (waiting) begin
          if (result != previous_result[port] || rsp_ctx[port] != previous_rsp_ctx[port] || rsp_tag[port] != previous_rsp_tag[port])
            fail($sformatf("response port %0d changed before its handshake: tag %h to %h, %s to %s", port,
                           previous_rsp_tag[port], rsp_tag[port], result_text(previous_result[port]), result_text(result)));
        end else if (!core_quiet) begin
          first_valid[port] = cycle;
          if (rsp_tag[port][34]) check_config_answer(port);
          else check_walk_response(port);
        end
        if (rsp_ready[port] && !core_quiet) take_response(port);
      end else if (waiting && !core_quiet) begin
        fail($sformatf("rsp%0d_valid dropped before its handshake (tag %h)", port, previous_rsp_tag[port]));
      end
      previous_rsp_valid[port] = rsp_valid[port] === 1'b1;
      previous_rsp_ready[port] = rsp_ready[port];
      previous_result[port] = result;
      previous_rsp_ctx[port] = rsp_ctx[port];
      previous_rsp_tag[port] = rsp_tag[port];
    end
  endfunction

  function automatic void accept_read();
    line_t line;
    bit [47:0] address;
    int latency;
    int position;
    address = mem_req_addr[47:0];
    latency = latency_min == latency_max ? latency_min : random.range(latency_min, latency_max);
    if (late_percent > 0 && random.chance(late_percent)) latency += random.range(300, 1200);
    line.accepted = cycle;
    line.due = cycle + latency;
    if (line.due < hold_returns_until) line.due = hold_returns_until;
    if (mem_req_tag[5:0] == spurious_slot) spurious_slot = -1;
    line.tag = mem_req_tag;
    line.address = address;
    line.error = memory.is_error(address) || error_once.exists(address);
    if (error_once.exists(address)) error_once.delete(address);
    line.data = line.error ? {8{random.next()}} : memory.line(address, memory.current);
    position = returns.size();
    while (position > 0 && returns[position - 1].due > line.due) position--;
    returns.insert(position, line);
    read_pending[mem_req_tag] = 1;
    read_log.push_back('{accepted: cycle, due: line.due, address: address, tag: mem_req_tag});
    if (trace_from >= 0 && cycle >= trace_from)
      $display("[%0d] trace: read %h tag %h due %0d", cycle, address, mem_req_tag, line.due);
  endfunction

  function automatic void monitor_memory();
    bit waiting;
    waiting = previous_mem_valid && !previous_mem_ready;
    if (out_of_reset && !core_quiet && (mem_req_addr[63:48] != 0 || mem_req_addr[5:0] != 0))
      fail($sformatf("mem_req_addr %h has bits 63 to 48 or 5 to 0 set", mem_req_addr));
    if (mem_req_valid === 1'b1) begin
      if (core_quiet) fail("mem_req_valid high while the core is in reset or in its first cycle after");
      if (waiting) begin
        if (mem_req_addr != previous_mem_addr || mem_req_tag != previous_mem_tag)
          fail($sformatf("memory read changed before its handshake: %h tag %h to %h tag %h", previous_mem_addr,
                         previous_mem_tag, mem_req_addr, mem_req_tag));
      end else if (!core_quiet) begin
        // The request register never loads in the cycle after a load
        if (previous_mem_new)
          fail($sformatf("memory read shown in the cycle after the previous read was first shown (tag %h after %h)",
                         mem_req_tag, previous_mem_tag));
        if (spurious_cycle[mem_req_tag] == cycle - 1)
          note($sformatf("slot %0d raises a read one cycle after a line with its tag that it must drop (tag %h)",
                         mem_req_tag[5:0], mem_req_tag));
        if (read_pending[mem_req_tag])
          fail($sformatf("slot %0d raises a read while its read of the same epoch is still in flight", mem_req_tag[5:0]));
        if (outstanding.size() == 0)
          fail($sformatf("memory read of %h while no walk is waiting", mem_req_addr));
        // Report only the first early read of each reset, since a design without the quiet time makes many
        if (reset_exit_cycle >= 0 && cycle - (reset_exit_cycle - 1) < RETURN_BOUND && quiet_read_reset != resets_seen) begin
          quiet_read_reset = resets_seen;
          fail($sformatf("memory read of %h tag %h in cycle %0d after the core left reset, none is allowed in the first %0d",
                         mem_req_addr, mem_req_tag, cycle - (reset_exit_cycle - 1) + 1, RETURN_BOUND));
        end
        if (epoch_reset == resets_seen && mem_req_tag[6] != current_epoch)
          fail($sformatf("memory read with epoch %0d, earlier reads since the reset had %0d", mem_req_tag[6], current_epoch));
        // Expect one toggle for each core reset since the last read, since several resets can pass without a read
        if (epoch_reset != resets_seen) begin
          if (epoch_known && mem_req_tag[6] != (current_epoch ^ 1'((resets_seen - epoch_read_resets) % 2)))
            fail($sformatf("epoch bit %0d after %0d core resets since a read with epoch %0d", mem_req_tag[6],
                           resets_seen - epoch_read_resets, current_epoch));
          current_epoch = mem_req_tag[6];
          epoch_known = 1;
          epoch_reset = resets_seen;
          epoch_read_resets = resets_seen;
        end
      end
      if (mem_req_ready && !core_quiet) accept_read();
    end else if (waiting && !core_quiet) begin
      fail("mem_req_valid dropped before its handshake");
    end
    previous_mem_new = mem_req_valid === 1'b1 && !waiting && !core_quiet;
    previous_mem_valid = mem_req_valid === 1'b1;
    previous_mem_ready = mem_req_ready;
    previous_mem_addr = mem_req_addr;
    previous_mem_tag = mem_req_tag;
  endfunction

  function automatic void monitor_messages();
    bit hold_now;
    hold_now = hold_active && cycle >= hold_start;
    if (out_of_reset || core_quiet) begin
      if (core_quiet) begin
        if (inv_ready === 1'b1) fail("inv_ready high while the core is in reset or in its first cycle after");
      end else if (hold_now) begin
        if (inv_ready === 1'b1) fail("inv_ready high while a second configuration read waits for the first answer");
      end else if (!bist_free && inv_ready !== 1'b1) begin
        fail("inv_ready low with no reset, BIST or second configuration read to explain it");
      end
    end
    if (bist_free && inv_ready !== 1'b1 && !hold_now && !core_quiet) bist_hold_cycles++;
    else bist_hold_cycles = 0;
    bist_held_now = bist_hold_cycles > 0;

    // A low inv_ready under a second configuration read may hide a BIST hold as well
    if ((bist_free && inv_ready !== 1'b1 && !core_quiet) != bist_maybe_held) begin
      bist_maybe_held = !bist_maybe_held;
      bist_held_changes.push_back(cycle);
    end
    if (message_showing && inv_ready === 1'b1 && !core_quiet) take_message();
  endfunction

  always @(negedge clk) begin
    cycle++;
    track_reset();
    drive_requests();
    drive_response_ready();
    drive_memory();
    drive_messages();
    if (scan_en === 1'b0) scan_in = 16'(scan_random.next());
    if (bist_free && !buffer_counts_frozen) begin
      sample_buffer_counts();
      buffer_counts_frozen = 1;
    end
    // Judge the outputs only once the first reset has acted, since a netlist starts in a random state
    if (reset_seen) begin
      monitor_messages();
      monitor_requests();
      monitor_responses();
      monitor_memory();
      if ($isunknown(scan_out) && !gate_level) fail($sformatf("scan_out is %b, unknown after reset", scan_out));
    end
    walks_ring[cycle % 8] = walks_taken;
    invalidations_ring[cycle % 8] = invalidations_taken;
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run %s reached its limit of %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (bist_free || core_quiet) last_progress = cycle;
    if (outstanding.size() > 0 && cycle - last_progress > 20000) begin
      foreach (outstanding[tag])
        note($sformatf("waiting: tag %h port %0d vpn %h ctx %h accepted in cycle %0d", tag, outstanding[tag].port,
                       outstanding[tag].vpn, outstanding[tag].ctx, outstanding[tag].accepted));
      fail($sformatf("watchdog: no walk response for 20000 cycles with %0d walks waiting", outstanding.size()));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    -> cycle_done;
  end

  // ---------------------------------------------------------------------
  // Stimulus helpers

  task automatic issue(int port, bit [44:0] vpn, bit [15:0] ctx, output bit [34:0] tag, input longint not_before = 0);
    tag = next_tag;
    next_tag = next_tag + 1;
    request_queue[port].push_back('{vpn: vpn, ctx: ctx, tag: tag, not_before: not_before});
  endtask

  task automatic wait_walk(bit [34:0] tag, output completion_t done);
    longint start;
    start = cycle;
    while (!completed.exists(tag)) begin
      @(cycle_done);
      if (cycle - start > 60000) begin
        fail($sformatf("walk with tag %h got no response in 60000 cycles", tag));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
    done = completed[tag];
  endtask

  task automatic walk_once(int port, bit [44:0] vpn, bit [15:0] ctx, output completion_t done);
    bit [34:0] tag;
    issue(port, vpn, ctx, tag);
    wait_walk(tag, done);
  endtask

  function automatic int send(bit [1:0] op, bit [95:0] data, int change = NO_CHANGE, longint not_before = 0);
    int id;
    id = next_message_id;
    next_message_id++;
    message_queue.push_back('{op: op, data: data, change: change, not_before: not_before, id: id});
    return id;
  endfunction

  task automatic wait_message(int id, output longint taken);
    longint start;
    start = cycle;
    while (!message_taken.exists(id)) begin
      @(cycle_done);
      if (cycle - start > 100000) begin
        fail("message not taken in 100000 cycles");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
    taken = message_taken[id];
  endtask

  task automatic invalidate(bit [44:0] base, int size, bit [15:0] ctx, bit [4:0] mask, int change = NO_CHANGE,
                            longint not_before = 0, output longint taken);
    int id;
    id = send(OP_INVALIDATE, invalidation(base, size, ctx, mask, 24'(random.next())), change, not_before);
    wait_message(id, taken);
  endtask

  task automatic config_write_register(bit [7:0] address, bit [63:0] value);
    int id;
    longint taken;
    id = send(OP_WRITE, config_write(address, value));
    wait_message(id, taken);
  endtask

  task automatic config_read_start(bit [7:0] address, output bit [34:0] tag, input longint not_before = 0);
    tag = next_config_tag;
    next_config_tag = {1'b1, 34'(next_config_tag[33:0] + 34'd1)};
    void'(send(OP_READ, config_read(address, tag), NO_CHANGE, not_before));
  endtask

  task automatic config_read_wait(bit [34:0] tag, output bit [63:0] value);
    longint start;
    start = cycle;
    while (!config_answer.exists(tag)) begin
      @(cycle_done);
      if (cycle - start > 100000) begin
        fail($sformatf("configuration read with tag %h got no answer", tag));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
    value = config_answer[tag];
  endtask

  task automatic config_read_register(bit [7:0] address, output bit [63:0] value);
    bit [34:0] tag;
    config_read_start(address, tag);
    config_read_wait(tag, value);
  endtask

  task automatic expect_register(bit [7:0] address, bit [63:0] expected, string what, bit [63:0] mask = '1);
    bit [63:0] value;
    config_read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value & mask, expected & mask));
  endtask

  // Wait until every request, message and response has been handled
  task automatic wait_quiet(int extra = 8);
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(cycle_done);
      busy = outstanding.size() > 0 || config_pending.size() > 0 || message_queue.size() > 0 || message_showing;
      for (int port = 0; port < PORTS; port++) busy |= request_queue[port].size() > 0 || request_showing[port];
      if (cycle - start > 200000) begin
        fail($sformatf("bench did not go quiet: %0d walks and %0d reads waiting", outstanding.size(), config_pending.size()));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end while (busy);
    wait_cycles(extra);
  endtask

  task automatic wait_sweep_done();
    bit [63:0] value;
    int polls;
    polls = 0;
    do begin
      config_read_register(REG_STATUS, value);
      polls++;
      if (polls > 400) begin
        fail("STATUS bit 0 (sweep in progress) did not clear");
        return;
      end
      if (value[0]) wait_cycles(16);
    end while (value[0]);
  endtask

  function automatic int open_change();
    return ordering.begin_change(cycle);
  endfunction

  function automatic int reads_since(int from);
    return read_log.size() - from;
  endfunction

  task automatic wait_reads(int from, int count);
    longint start;
    start = cycle;
    while (read_log.size() < from + count) begin
      @(cycle_done);
      if (cycle - start > 60000) begin
        fail($sformatf("expected %0d line reads, saw %0d", count, read_log.size() - from));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  endtask

  // Compare the line reads since a point with the lines of entry addresses
  function automatic void expect_reads(int from, bit [47:0] addresses [$], string what);
    string text;
    bit same;
    same = read_log.size() - from == addresses.size();
    for (int index = 0; same && index < addresses.size(); index++)
      if (read_log[from + index].address != line_of(addresses[index])) same = 0;
    if (!same) begin
      text = "expected";
      foreach (addresses[index]) text = {text, $sformatf(" %h", line_of(addresses[index]))};
      text = {text, ", saw"};
      for (int index = from; index < read_log.size(); index++) text = {text, $sformatf(" %h", read_log[index].address)};
      fail($sformatf("%s: line reads differ: %s", what, text));
    end
  endfunction

  function automatic void set_memory(memory_mode_t mode, int percent, int low, int high, int late = 0, int spurious = 0);
    memory_mode = mode;
    memory_percent = percent;
    latency_min = low;
    latency_max = high;
    late_percent = late;
    spurious_percent = spurious_override >= 0 ? spurious_override : spurious;
  endfunction

  function automatic void set_responses(ready_mode_t mode, int percent = 100);
    for (int port = 0; port < PORTS; port++) begin
      response_mode[port] = mode;
      response_percent[port] = percent;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Core reset

  // Drive rst_n low after the sample of this cycle, for the given number of rising edges
  task automatic core_reset(int edges = 16, bit wait_release = 1);
    rst_n = 1'b0;
    wait_cycles(edges);
    rst_n = 1'b1;
    if (wait_release) wait_cycles(2);
  endtask

  // Check the first cycles after a reset, called in the cycle that releases
  // rst_n: every port shows valid in the first cycle out of reset
  task automatic access_after_reset(bit [44:0] vpn [PORTS], bit [15:0] ctx, output bit [34:0] tags [PORTS]);
    bit [34:0] config_tag;
    longint first_cycle;
    longint granted [PORTS];
    int message_id;
    int first_grants;
    first_cycle = cycle + 2;
    for (int port = 0; port < PORTS; port++) begin
      if (request_showing[port]) tags[port] = request_current[port].tag;
      else issue(port, vpn[port], ctx, tags[port], first_cycle);
    end
    if (message_showing) message_id = message_current.id;
    else begin
      config_read_start(REG_CONTROL, config_tag, first_cycle);
      message_id = next_message_id - 1;
    end
    for (int port = 0; port < PORTS; port++) granted[port] = -1;
    repeat (10) begin
      @(cycle_done);
      for (int port = 0; port < PORTS; port++)
        if (granted[port] < 0 && outstanding.exists(tags[port])) granted[port] = outstanding[tags[port]].accepted;
    end
    for (int port = 0; port < PORTS; port++)
      if (granted[port] < 0 && completed.exists(tags[port])) granted[port] = completed[tags[port]].accepted;
    first_grants = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (granted[port] < 0 || granted[port] > first_cycle + 4)
        fail($sformatf("request port %0d valid in the first cycle after reset not taken by cycle %0d", port, first_cycle + 4));
      if (granted[port] == first_cycle + 1) first_grants++;
    end
    if (first_grants != 1)
      fail($sformatf("%0d request ports ready in the cycle after the first cycle out of reset, expected 1", first_grants));
    if (!message_taken.exists(message_id) || message_taken[message_id] != first_cycle + 1)
      fail("message shown in the first cycle after reset not taken in the next cycle");
  endtask

  // ---------------------------------------------------------------------
  // Test access port

  // Check that tdo moves only on a falling edge of tck or at a TAP reset, in and out of scans
  realtime tck_fall_time = -1.0;
  realtime trst_fall_time = -1.0;
  longint tdo_changes = 0;

  always @(negedge tck) tck_fall_time = $realtime;
  always @(negedge trst_n) trst_fall_time = $realtime;

  always @(tdo) begin
    tdo_changes++;
    // Allow 1 ns of cell and clock-tree delay after the edge, since netlists run with delays, and judge
    // nothing before the first TAP reset, when a netlist's flops still hold their start values
    if (trst_fall_time >= 0.0 && !(tck_fall_time >= 0.0 && $realtime - tck_fall_time <= 1.0)
        && $realtime - trst_fall_time > 1.0)
      fail($sformatf("tdo changed at %0.3f ns, away from a falling edge of tck", $realtime));
  end

  // Follow the TAP state from tms, and check that tdo is low outside Shift-IR and Shift-DR
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  int tap_release_edges = 0;
  longint tdo_idle_checks = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // The TAP stays in Test-Logic-Reset through the second rising edge of tck after trst_n rises
  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state = TAP_RESET;
      tap_release_edges = 0;
    end else begin
      if (trst_fall_time >= 0.0 && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR) begin
        tdo_idle_checks++;
        if (tdo !== 1'b0) fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (TAP state %s)", tdo, tap_state.name()));
      end
      if (tap_release_edges < 2) tap_release_edges++;
      else tap_state = tap_next(tap_state, tms);
    end
  end

  // Check that scan_out is known and moves only with the rising edge of clk while scan_en is low
  realtime clk_rise_time = -1.0;
  longint scan_out_changes = 0;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(scan_out) begin
    if (reset_seen && scan_en === 1'b0) begin
      scan_out_changes++;
      if ($realtime - clk_rise_time > period_ns / 4.0)
        fail($sformatf("scan_out changed to %h at %0.3f ns, away from a rising edge of clk", scan_out, $realtime));
    end
  end

  // Take the line-buffer access counts before any BIST, since March C- accesses every row
  longint unsigned buffer_writes [$];
  longint unsigned buffer_reads [$];
  longint walks_before_bist = 0;
  bit buffer_counts_frozen = 0;

  function automatic void sample_buffer_counts();
    buffer_writes = fakeram7_64x256_activity::writes;
    buffer_reads = fakeram7_64x256_activity::reads;
    walks_before_bist = walks_accepted;
  endfunction

  function automatic void check_buffer_counts();
    if (!buffer_counts_frozen) sample_buffer_counts();
    if (fakeram7_64x256_activity::names.size() != 2) begin
      fail($sformatf("%0d line-buffer memories found, expected 2", fakeram7_64x256_activity::names.size()));
      return;
    end
    foreach (fakeram7_64x256_activity::names[index]) begin
      if (buffer_counts_frozen)
        note($sformatf("line buffer %s: %0d writes, %0d reads before BIST", fakeram7_64x256_activity::names[index],
                       buffer_writes[index], buffer_reads[index]));
      else
        note($sformatf("line buffer %s: %0d writes, %0d reads", fakeram7_64x256_activity::names[index], buffer_writes[index],
                       buffer_reads[index]));
      if (walks_before_bist > 0 && (buffer_writes[index] == 0 || buffer_reads[index] == 0))
        fail($sformatf("line-buffer memory %s was not both written and read in a run of %0d walks",
                       fakeram7_64x256_activity::names[index], walks_before_bist));
    end
  endfunction

  bit tap_ir_loaded = 0;
  bit [3:0] tap_ir_value = IR_IDCODE;
  time last_update_time;

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(bit tms_value);
    bit ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  task automatic tap_reset_fsm();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_ir_value = IR_IDCODE;
  endtask

  task automatic tap_shift(int width, bit [63:0] data_in, output bit [63:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int index = 0; index < width; index++) begin
      tap_step(index == width - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
  endtask

  task automatic tap_ir(bit [3:0] code, output bit [3:0] captured);
    bit [63:0] out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(4, {60'h0, code}, out);
    captured = out[3:0];
    tap_move(1'b1);
    tap_move(1'b0);
    tap_ir_value = code;
  endtask

  task automatic tap_dr(int width, bit [63:0] data_in, output bit [63:0] data_out);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_shift(width, data_in, data_out);
    tap_move(1'b1);
    @(negedge tck);
    last_update_time = $time;
    -> tap_update;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  // Scan an instruction or data register with a stop in Pause after the first bits
  task automatic tap_scan_paused(bit instruction, int width, bit [63:0] data_in, int pause_after, output bit [63:0] data_out);
    bit bit_out;
    tap_move(1'b1);
    if (instruction) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    data_out = '0;
    for (int index = 0; index < width; index++) begin
      tap_step(index == pause_after - 1 || index == width - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
      if (index == pause_after - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (instruction) tap_ir_value = data_in[3:0];
  endtask

  task automatic tap_select(bit [3:0] code);
    bit [3:0] captured;
    if (tap_ir_value != code) tap_ir(code, captured);
  endtask

  function automatic void check_idcode(string what, bit [31:0] code);
    if (code != idcode_expected) fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, code, idcode_expected));
  endfunction

  task automatic read_idcode_value(string what, output bit [31:0] code);
    bit [63:0] value;
    tap_select(IR_IDCODE);
    tap_dr(32, 64'h0, value);
    code = value[31:0];
    check_idcode(what, code);
  endtask

  task automatic read_idcode(string what);
    bit [31:0] code;
    read_idcode_value(what, code);
  endtask

  task automatic bist_status(output bit [22:0] status);
    bit [63:0] value;
    tap_select(IR_BIST_STATUS);
    tap_dr(23, 64'h0, value);
    status = value[22:0];
  endtask

  task automatic bist_run_bit(bit run);
    bit [63:0] value;
    tap_select(IR_BIST_CTRL);
    tap_dr(1, {63'h0, run}, value);
  endtask

  task automatic tap_reset_pin(int periods = 1);
    @(negedge tck);
    #3.0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (periods) @(negedge tck);
    #3.0;
    trst_n = 1'b1;
    tap_leave_reset();
  endtask

  // Hold tms high over the two edges that the TAP spends in reset after trst_n rises, then go to Run-Test/Idle
  task automatic tap_leave_reset();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_ir_value = IR_IDCODE;
  endtask

  // Poll BIST_STATUS until done, then check pass and fail flags
  task automatic bist_wait_done(bit [22:0] expected, string what, output longint finished);
    bit [22:0] status;
    longint start;
    start = cycle;
    do begin
      bist_status(status);
      if (cycle - start > 300000) begin
        fail($sformatf("%s: BIST not done after %0d cycles", what, cycle - start));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end while (!status[0]);
    finished = cycle;
    if (status != expected)
      fail($sformatf("%s: BIST_STATUS reads %h, expected %h (pass %0d, flags %h)", what, status, expected, status[1], status[22:2]));
    else note($sformatf("%s: BIST done, status %h", what, status));
  endtask

  // ---------------------------------------------------------------------
  // Page-table helpers

  bit [7:0] path_perms [1:5];
  bit [7:0] open_perms [1:5];

  function automatic bit [44:0] vpn_of(int i5, int i4, int i3, int i2, int i1);
    return {9'(i5), 9'(i4), 9'(i3), 9'(i2), 9'(i1)};
  endfunction

  function automatic bit [47:0] path_address(bit [15:0] ctx, bit [44:0] vpn, int level);
    bit [47:0] addresses [$];
    walker.path(vpn, ctx, memory.current, 5, addresses);
    if (addresses.size() < 6 - level) return '1;
    return addresses[5 - level];
  endfunction

  // Make a 4 KB page with the standard restrictive permissions
  function automatic bit [35:0] map_4k(bit [15:0] ctx, bit [44:0] vpn, bit [7:0] leaf_perm = 8'hEF);
    bit [35:0] frame;
    frame = 36'(random.next());
    void'(builder.map(ctx, vpn, 1, make_entry(1'b1, 1'b0, leaf_perm, frame), path_perms));
    return frame;
  endfunction

  // Replace the entry of a page at a level by a new subtree with open permissions
  function automatic void replace_at(bit [15:0] ctx, bit [44:0] vpn, int level, bit [7:0] perm = 8'hFF);
    bit [47:0] address;
    bit [35:0] frame;
    address = path_address(ctx, vpn, level);
    if (level == 1) begin
      builder.set_entry(address, make_entry(1'b1, 1'b0, perm, 36'(random.next())));
      return;
    end
    for (int walk_level = level; walk_level >= 2; walk_level--) begin
      frame = builder.allocate();
      builder.set_entry(address, make_entry(1'b1, 1'b0, walk_level == level ? perm : 8'hFF, frame));
      address = entry_address(frame, vpn, walk_level - 1);
    end
    builder.set_entry(address, make_entry(1'b1, 1'b0, 8'hFF, 36'(random.next())));
  endfunction

  function automatic int level_size(int level);
    return 9 * (level - 1);
  endfunction

  // Expected start of the reads of a lone walk after a warm-up walk of the same page
  function automatic int deepest_cached(bit [15:0] ctx, bit [44:0] vpn);
    bit [47:0] addresses [$];
    bit [63:0] entry;
    int deepest;
    deepest = 6;
    walker.path(vpn, ctx, memory.current, 5, addresses);
    foreach (addresses[index]) begin
      if (5 - index < 2) break;
      if (memory.is_error(addresses[index])) break;
      entry = memory.latest({16'h0, addresses[index]});
      if (!entry[0] || entry[1]) break;
      deepest = 5 - index;
    end
    return deepest;
  endfunction

  // Take the expected identification code from +idcode=HEX, and end the run at once on a code that no TAP may hold
  function automatic void read_expected_idcode();
    string text;
    string problem;
    if (!$value$plusargs("idcode=%s", text)) return;
    problem = idcode_from_text(text, idcode_expected);
    if (problem == "") begin
      $display("[0] %s: expecting IDCODE %08h", test_name, idcode_expected);
      return;
    end
    fail(problem);
    $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endfunction

  `include "ptw_tests.svh"

  // ---------------------------------------------------------------------
  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("trace=%d", trace_from));
    void'($value$plusargs("spurious=%d", spurious_override));
    random = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    memory = new;
    walker = new(memory);
    builder = new(memory, 36'h0010_0000);
    ordering = new(memory);
    config_model = new;
    record_register(REG_CONTROL, 0, config_model.control);
    record_register(REG_ROOT_BASE, 0, config_model.root_base);
    record_register(REG_ECC_INJECT, 0, config_model.ecc_inject);
    memory.write(ROOT_KEY, 64'h0);
    path_perms[5] = 8'hFE;
    path_perms[4] = 8'hFD;
    path_perms[3] = 8'hFB;
    path_perms[2] = 8'hF7;
    path_perms[1] = 8'hEF;
    for (int level = 1; level <= 5; level++) open_perms[level] = 8'hFF;
    set_responses(READY_ALWAYS);
    $display("[0] %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    read_expected_idcode();
    run_test();
    check_buffer_counts();
    note($sformatf("%0d tdo checks outside scans, %0d scan_out changes, %0d responses checked for order, STATUS bit 1 set in %0d reads",
                   tdo_idle_checks, scan_out_changes, order_checked, status_bit1_seen));
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("[%0d] %s: %0d walks checked", cycle, test_name, walks_accepted);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  end

endmodule
