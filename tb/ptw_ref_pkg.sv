// Tinian-PTW reference model

package ptw_ref_pkg;

  // Status codes
  localparam bit [2:0] OK = 3'd0;
  localparam bit [2:0] NOT_PRESENT = 3'd1;
  localparam bit [2:0] BAD_LEAF = 3'd2;
  localparam bit [2:0] MISALIGNED = 3'd3;
  localparam bit [2:0] MEM_ERROR = 3'd4;
  localparam bit [2:0] CONFIG_DATA = 3'd5;
  localparam bit [2:0] CONFIG_BAD_ADDRESS = 3'd6;

  // Page sizes
  localparam bit [1:0] SIZE_4K = 2'd0;
  localparam bit [1:0] SIZE_2M = 2'd1;
  localparam bit [1:0] SIZE_1G = 2'd2;

  // Invalidation port operations
  localparam bit [1:0] OP_INVALIDATE = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_READ = 2'd2;
  localparam bit [1:0] OP_NONE = 2'd3;

  // Configuration registers
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_ROOT_BASE = 8'h02;
  localparam bit [7:0] REG_ECC_INJECT = 8'h03;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_WALKS = 8'h05;
  localparam bit [7:0] REG_DIR_HITS = 8'h06;
  localparam bit [7:0] REG_ECC_ERRORS = 8'h07;
  localparam bit [7:0] REG_INVALIDATIONS = 8'h08;
  localparam bit [7:0] REG_POISONS = 8'h09;
  localparam bit [7:0] REG_COUNT = 8'h0A;

  localparam bit [63:0] ID_VALUE = 64'h5449_4E49_0001_0040;
  localparam bit [31:0] IDCODE_REFERENCE = 32'h0000_0001;

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // Key of ROOT_BASE in the versioned store, outside the 48-bit address space
  localparam bit [63:0] ROOT_KEY = 64'hFFFF_0000_0000_0002;

  typedef struct packed {
    bit [63:0] entry;
    bit [1:0] size;
    bit [7:0] perm;
    bit [2:0] status;
  } walk_result_t;

  typedef struct packed {
    int level;
    bit [35:0] frame;
    bit [7:0] perm;
  } walk_step_t;

  function automatic bit result_in(walk_result_t result, walk_result_t results [$]);
    foreach (results[index])
      if (results[index] == result) return 1;
    return 0;
  endfunction

  function automatic bit value_in(bit [63:0] value, bit [63:0] values [$]);
    foreach (values[index])
      if (values[index] == value) return 1;
    return 0;
  endfunction

  function automatic string result_text(walk_result_t result);
    return $sformatf("status %0d entry %h size %0d perm %h", result.status, result.entry, result.size, result.perm);
  endfunction

  // Read an expected identification code from eight hex digits, giving an empty string or the reason to refuse it
  function automatic string idcode_from_text(string text, output bit [31:0] code);
    byte character;
    code = '0;
    if (text.len() != 8) return $sformatf("expected IDCODE '%s' is not eight hex digits", text);
    for (int index = 0; index < 8; index++) begin
      character = text[index];
      if (!(character inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return $sformatf("expected IDCODE '%s' is not eight hex digits", text);
    end
    code = 32'(text.atohex());
    if (!code[0]) return $sformatf("expected IDCODE %08h has bit 0 at 0, which IEEE 1149.1 sets in every code", code);
    return "";
  endfunction

  // Address arithmetic
  function automatic bit [8:0] level_index(bit [44:0] vpn, int level);
    return vpn[9 * (level - 1) +: 9];
  endfunction

  function automatic bit [47:0] entry_address(bit [35:0] table_frame, bit [44:0] vpn, int level);
    return {table_frame, 12'h000} + {36'h0, level_index(vpn, level), 3'b000};
  endfunction

  function automatic bit [35:0] root_frame(bit [35:0] root_base, bit [15:0] ctx);
    bit [63:0] sum;
    sum = {28'h0, root_base} + {48'h0, ctx};
    return sum[35:0];
  endfunction

  function automatic bit [47:0] line_of(bit [47:0] address);
    return {address[47:6], 6'h00};
  endfunction

  // Page-table entry
  function automatic bit [63:0] make_entry(bit valid, bit leaf, bit [7:0] perm, bit [35:0] frame,
                                           bit [17:0] reserved = '0);
    bit [63:0] entry;
    entry = '0;
    entry[0] = valid;
    entry[1] = leaf;
    entry[9:2] = perm;
    entry[11:10] = reserved[1:0];
    entry[47:12] = frame;
    entry[63:48] = reserved[17:2];
    return entry;
  endfunction

  // Invalidation and configuration payloads
  function automatic bit [95:0] invalidation(bit [44:0] base, int size, bit [15:0] ctx, bit [4:0] mask,
                                             bit [23:0] ignored = '0);
    bit [95:0] data;
    data = '0;
    data[44:0] = base;
    data[50:45] = size[5:0];
    data[66:51] = ctx;
    data[71:67] = mask;
    data[95:72] = ignored;
    return data;
  endfunction

  function automatic bit [95:0] config_write(bit [7:0] address, bit [63:0] value);
    return {24'h0, address, value};
  endfunction

  function automatic bit [95:0] config_read(bit [7:0] address, bit [34:0] tag);
    return {24'h0, address, 29'h0, tag};
  endfunction

  function automatic int highest_level(bit [4:0] mask);
    for (int level = 5; level >= 1; level--)
      if (mask[level - 1]) return level;
    return 0;
  endfunction

  // Compare a message with a walk; used_levels has bit L-1 set for every
  // level that the walk has used or is reading
  function automatic bit message_matches(bit [95:0] data, bit [44:0] vpn, bit [15:0] ctx, bit [4:0] used_levels);
    int high;
    int low_bit;
    high = highest_level(data[71:67]);
    if (high == 0) return 0;
    if (data[66:51] != ctx) return 0;
    if (!used_levels[high - 1]) return 0;
    low_bit = int'(data[50:45]);
    if (9 * (high - 1) > low_bit) low_bit = 9 * (high - 1);
    for (int bit_index = low_bit; bit_index < 45; bit_index++)
      if (vpn[bit_index] != data[bit_index]) return 0;
    return 1;
  endfunction

  // Pseudo-random numbers (xorshift64*), independent of the simulator seed
  class ptw_random;
    local bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) return 0;
      value = next();
      return int'(value[62:32]) % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [7:0] permissions();
      bit [7:0] perm;
      perm = 8'hFF;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (chance(15)) perm[bit_index] = 1'b0;
      return perm;
    endfunction
  endclass

  // Value history of one entry
  class ptw_entry_history;
    int version[$];
    bit [63:0] value[$];
  endclass

  // Sparse page-table memory with one version per software change
  class ptw_memory;
    ptw_entry_history cells[bit [63:0]];
    bit error_lines[bit [47:0]];
    int current;

    function new();
      current = 0;
    endfunction

    function void write(bit [63:0] key, bit [63:0] value);
      ptw_entry_history history;
      if (!cells.exists(key)) begin
        history = new;
        cells[key] = history;
      end
      history = cells[key];
      if (history.version.size() > 0 && history.version[$] == current)
        history.value[$] = value;
      else begin
        history.version.push_back(current);
        history.value.push_back(value);
      end
    endfunction

    function bit [63:0] read(bit [63:0] key, int at);
      ptw_entry_history history;
      bit [63:0] value;
      value = '0;
      if (!cells.exists(key)) return value;
      history = cells[key];
      foreach (history.version[index])
        if (history.version[index] <= at) value = history.value[index];
      return value;
    endfunction

    function bit [63:0] latest(bit [63:0] key);
      return read(key, current);
    endfunction

    // Every value that the key held from version first to version last
    function void values(bit [63:0] key, int first, int last, ref bit [63:0] found[$]);
      ptw_entry_history history;
      bit [63:0] value;
      found.delete();
      found.push_back(read(key, first));
      if (!cells.exists(key)) return;
      history = cells[key];
      foreach (history.version[index]) begin
        if (history.version[index] > first && history.version[index] <= last) begin
          value = history.value[index];
          if (!value_in(value, found)) found.push_back(value);
        end
      end
    endfunction

    function bit [511:0] line(bit [47:0] address, int at);
      bit [511:0] data;
      bit [47:0] base;
      base = line_of(address);
      for (int index = 0; index < 8; index++)
        data[64 * index +: 64] = read({16'h0, base + 48'(index * 8)}, at);
      return data;
    endfunction

    function void mark_error(bit [47:0] address);
      error_lines[line_of(address)] = 1'b1;
    endfunction

    function bit is_error(bit [47:0] address);
      return error_lines.exists(line_of(address));
    endfunction
  endclass

  // Walk of one page over the versioned memory
  class ptw_walker;
    ptw_memory memory;

    function new(ptw_memory memory);
      this.memory = memory;
    endfunction

    local function void add(ref walk_result_t results[$], input walk_result_t result);
      if (!result_in(result, results)) results.push_back(result);
    endfunction

    // Every response that a walk may give when each entry it reads may hold
    // any value from version first to version last
    function void acceptable(bit [44:0] vpn, bit [15:0] ctx, int first, int last, ref walk_result_t results[$]);
      bit [63:0] roots[$];
      bit [63:0] entries[$];
      walk_step_t work[$];
      walk_step_t step;
      walk_result_t result;
      bit [47:0] address;
      bit [63:0] entry;
      bit [7:0] perm;

      results.delete();
      memory.values(ROOT_KEY, first, last, roots);
      foreach (roots[index])
        work.push_back('{level: 5, frame: root_frame(roots[index][35:0], ctx), perm: 8'hFF});

      while (work.size() > 0) begin
        step = work.pop_front();
        address = entry_address(step.frame, vpn, step.level);
        if (memory.is_error(address)) begin
          add(results, '{entry: '0, size: SIZE_4K, perm: step.perm, status: MEM_ERROR});
          continue;
        end
        memory.values({16'h0, address}, first, last, entries);
        foreach (entries[index]) begin
          entry = entries[index];
          perm = step.perm & entry[9:2];
          result = '{entry: entry, size: SIZE_4K, perm: perm, status: OK};
          if (!entry[0])
            result.status = NOT_PRESENT;
          else if (step.level >= 4 && entry[1])
            result.status = BAD_LEAF;
          else if (step.level == 1)
            result.status = OK;
          else if (entry[1] && step.level == 3) begin
            if (entry[29:12] == 0) result.size = SIZE_1G;
            else result.status = MISALIGNED;
          end else if (entry[1] && step.level == 2) begin
            if (entry[20:12] == 0) result.size = SIZE_2M;
            else result.status = MISALIGNED;
          end else begin
            work.push_back('{level: step.level - 1, frame: entry[47:12], perm: perm});
            continue;
          end
          add(results, result);
        end
      end
    endfunction

    function walk_result_t walk(bit [44:0] vpn, bit [15:0] ctx, int at);
      walk_result_t results[$];
      acceptable(vpn, ctx, at, at, results);
      return results[0];
    endfunction

    // Entry addresses that a walk reads from level start down, for one version
    function void path(bit [44:0] vpn, bit [15:0] ctx, int at, int start, ref bit [47:0] addresses[$]);
      bit [35:0] frame;
      bit [47:0] address;
      bit [63:0] entry;
      addresses.delete();
      frame = root_frame(memory.read(ROOT_KEY, at)[35:0], ctx);
      for (int level = 5; level >= 1; level--) begin
        address = entry_address(frame, vpn, level);
        if (level <= start) addresses.push_back(address);
        if (memory.is_error(address)) return;
        entry = memory.read({16'h0, address}, at);
        if (!entry[0] || entry[1] && level >= 2 || level == 1) return;
        frame = entry[47:12];
      end
    endfunction
  endclass

  // Builds tables in the memory at its current version
  class ptw_table_builder;
    ptw_memory memory;
    bit [35:0] next_frame;

    function new(ptw_memory memory, bit [35:0] first_frame);
      this.memory = memory;
      next_frame = first_frame;
    endfunction

    function bit [35:0] allocate();
      next_frame++;
      return next_frame - 1;
    endfunction

    function bit [63:0] entry_at(bit [47:0] address);
      return memory.latest({16'h0, address});
    endfunction

    function void set_entry(bit [47:0] address, bit [63:0] entry);
      memory.write({16'h0, address}, entry);
    endfunction

    // Frame of the level table on the path of a page, making pointers with
    // the given permissions where an entry is not a valid pointer
    function bit [35:0] table_frame(bit [15:0] ctx, bit [44:0] vpn, int level, bit [7:0] perms[1:5]);
      bit [35:0] frame;
      bit [47:0] address;
      bit [63:0] entry;
      frame = root_frame(memory.latest(ROOT_KEY)[35:0], ctx);
      for (int walk_level = 5; walk_level > level; walk_level--) begin
        address = entry_address(frame, vpn, walk_level);
        entry = entry_at(address);
        if (!entry[0] || entry[1]) begin
          entry = make_entry(1'b1, 1'b0, perms[walk_level], allocate());
          set_entry(address, entry);
        end
        frame = entry[47:12];
      end
      return frame;
    endfunction

    function bit [47:0] address_of(bit [15:0] ctx, bit [44:0] vpn, int level, bit [7:0] perms[1:5]);
      return entry_address(table_frame(ctx, vpn, level, perms), vpn, level);
    endfunction

    // Write the final entry of a page at a level, with pointers above it
    function bit [47:0] map(bit [15:0] ctx, bit [44:0] vpn, int level, bit [63:0] entry, bit [7:0] perms[1:5]);
      bit [47:0] address;
      address = address_of(ctx, vpn, level, perms);
      set_entry(address, entry);
      return address;
    endfunction

    // Random path for a page, keeping the entries that already exist
    function void random_page(ptw_random random, bit [15:0] ctx, bit [44:0] vpn, int error_percent);
      bit [35:0] frame;
      bit [47:0] address;
      bit [63:0] entry;
      bit [35:0] leaf_frame;
      frame = root_frame(memory.latest(ROOT_KEY)[35:0], ctx);
      for (int level = 5; level >= 1; level--) begin
        address = entry_address(frame, vpn, level);
        if (memory.is_error(address)) return;
        entry = entry_at(address);
        if (entry == 0) begin
          if (random.chance(error_percent)) begin
            memory.mark_error(address);
            return;
          end
          entry = random_entry(random, level);
          set_entry(address, entry);
        end
        if (!entry[0] || entry[1] && level >= 2 || level == 1) return;
        frame = entry[47:12];
      end
    endfunction

    function bit [63:0] random_entry(ptw_random random, int level);
      bit [35:0] leaf_frame;
      bit [17:0] reserved;
      int pick;
      reserved = random.chance(20) ? 18'(random.next()) : 18'h0;
      pick = random.below(100);
      leaf_frame = 36'(random.next());
      if (pick < 4)
        return make_entry(1'b0, random.chance(50), random.permissions(), leaf_frame, reserved);
      if (level == 1)
        return make_entry(1'b1, random.chance(10), random.permissions(), leaf_frame, reserved);
      if (level >= 4 && pick < 6)
        return make_entry(1'b1, 1'b1, random.permissions(), leaf_frame, reserved);
      if (level == 3 && pick < 12) begin
        if (random.chance(75)) leaf_frame[17:0] = '0;
        return make_entry(1'b1, 1'b1, random.permissions(), leaf_frame, reserved);
      end
      if (level == 2 && pick < 16) begin
        if (random.chance(75)) leaf_frame[8:0] = '0;
        return make_entry(1'b1, 1'b1, random.permissions(), leaf_frame, reserved);
      end
      return make_entry(1'b1, 1'b0, random.permissions(), allocate(), reserved);
    endfunction
  endclass

  // Order of software changes against the messages that announce them
  class ptw_ordering;
    ptw_memory memory;
    longint change_cycle[$];
    longint message_cycle[$];

    function new(ptw_memory memory);
      this.memory = memory;
    endfunction

    // Open a new version; writes after this belong to it
    function int begin_change(longint cycle);
      memory.current++;
      change_cycle.push_back(cycle);
      message_cycle.push_back(-1);
      return memory.current;
    endfunction

    function void ordered(int change, longint cycle);
      if (change >= 1 && message_cycle[change - 1] < 0) message_cycle[change - 1] = cycle;
    endfunction

    // Order every change still without a message, as a core reset does
    function void order_all(longint cycle);
      foreach (message_cycle[index])
        if (message_cycle[index] < 0) message_cycle[index] = cycle;
    endfunction

    // Oldest version that a response first valid in this cycle may show: a
    // message taken in cycle t orders every response not valid by t+1
    function int first_version(longint valid_cycle);
      int first;
      first = 0;
      foreach (message_cycle[index])
        if (message_cycle[index] >= 0 && message_cycle[index] + 1 < valid_cycle) first = index + 1;
      return first;
    endfunction
  endclass

  // Configuration registers that software can write
  class ptw_config_model;
    bit [63:0] control;
    bit [63:0] root_base;
    bit [63:0] ecc_inject;

    function new();
      reset();
    endfunction

    function void reset();
      control = 64'h3;
      root_base = 64'h0;
      ecc_inject = 64'h0;
    endfunction

    function void write(bit [7:0] address, bit [63:0] value);
      case (address)
        REG_CONTROL: control = {62'h0, value[1:0]};
        REG_ROOT_BASE: root_base = {28'h0, value[35:0]};
        REG_ECC_INJECT: ecc_inject = {56'h0, value[7:0]};
        default: ;
      endcase
    endfunction

    function bit exists(bit [7:0] address);
      return address < REG_COUNT;
    endfunction

    // Bits that the specification fixes for a register that holds a value
    function bit [63:0] checked_bits(bit [7:0] address);
      case (address)
        REG_ROOT_BASE: return 64'h0000_000F_FFFF_FFFF;
        default: return '1;
      endcase
    endfunction

    function bit fixed_value(bit [7:0] address, output bit [63:0] value);
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: value = control;
        REG_ROOT_BASE: value = root_base;
        REG_ECC_INJECT: value = ecc_inject;
        default: begin
          value = '0;
          return 0;
        end
      endcase
      return 1;
    endfunction
  endclass

endpackage
