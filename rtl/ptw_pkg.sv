// Tinian-PTW shared definitions

package ptw_pkg;

  // Sizing
  parameter int WALK_SLOTS = 48;
  parameter int SLOT_BITS = 6;
  parameter int PORTS = 4;
  parameter int BANKS = 4;
  parameter int WAYS = 4;
  parameter int SETS = 256;

  // Request and response fields
  parameter int VPN_BITS = 45;
  parameter int CTX_BITS = 16;
  parameter int TAG_BITS = 35;
  parameter int FRAME_BITS = 36;
  parameter int PERM_BITS = 8;
  parameter int PTE_BITS = 64;
  parameter int STATUS_BITS = 3;
  parameter int LINE_BITS = 512;
  parameter int MEM_TAG_BITS = 7;
  // Longest memory round trip, from a read's handshake to its line, in cycles
  parameter int RETURN_BOUND = 4096;

  // Response status codes
  typedef enum logic [2:0] {
    STATUS_OK          = 3'd0,
    STATUS_NOT_PRESENT = 3'd1,
    STATUS_BAD_LEAF    = 3'd2,
    STATUS_MISALIGNED  = 3'd3,
    STATUS_MEM_ERROR   = 3'd4,
    STATUS_CFG_DATA    = 3'd5,
    STATUS_CFG_BAD     = 3'd6
  } status_e;

  // Page sizes
  typedef enum logic [1:0] {
    SIZE_4K = 2'd0,
    SIZE_2M = 2'd1,
    SIZE_1G = 2'd2
  } size_e;

  // Invalidation port operations
  typedef enum logic [1:0] {
    OP_INVALIDATE = 2'd0,
    OP_CFG_WRITE  = 2'd1,
    OP_CFG_READ   = 2'd2,
    OP_NONE       = 2'd3
  } inv_op_e;

  // Configuration register addresses
  parameter logic [7:0] REG_ID          = 8'h00;
  parameter logic [7:0] REG_CONTROL     = 8'h01;
  parameter logic [7:0] REG_ROOT_BASE   = 8'h02;
  parameter logic [7:0] REG_ECC_INJECT  = 8'h03;
  parameter logic [7:0] REG_STATUS      = 8'h04;
  parameter logic [7:0] REG_WALKS       = 8'h05;
  parameter logic [7:0] REG_DIR_HITS    = 8'h06;
  parameter logic [7:0] REG_ECC_ERRORS  = 8'h07;
  parameter logic [7:0] REG_INVALS      = 8'h08;
  parameter logic [7:0] REG_POISONS     = 8'h09;

  parameter logic [63:0] ID_VALUE = {56'h5449_4E49_0001_00, 8'(WALK_SLOTS)};

  // Page table entry fields
  parameter int PTE_VALID = 0;
  parameter int PTE_LEAF = 1;
  parameter int PTE_PERM_LO = 2;
  parameter int PTE_FRAME_LO = 12;

  // Directory word fields
  parameter int DIR_VALID = 0;
  parameter int DIR_CTX_LO = 1;
  parameter int DIR_PREFIX_LO = 17;
  parameter int DIR_FRAME_LO = 53;
  parameter int DIR_PERM_LO = 89;
  parameter int DIR_DATA_BITS = 120;
  parameter int DIR_ECC_LO = 120;

  // Lookup side to walk side: request written into a slot
  typedef struct packed {
    logic valid;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] port;
    logic [VPN_BITS-1:0] vpn;
    logic [CTX_BITS-1:0] ctx;
    logic [TAG_BITS-1:0] tag;
  } alloc_t;

  // Lookup result, one frame and permission set a bank (bank k holds level k+2)
  typedef struct packed {
    logic valid;
    logic [SLOT_BITS-1:0] slot;
    logic [BANKS-1:0] hit;
    logic [BANKS-1:0][FRAME_BITS-1:0] frame;
    logic [BANKS-1:0][PERM_BITS-1:0] perm;
  } resolve_t;

  // Registered invalidation message, decoded for the slot compare
  // A write of ROOT_BASE makes a message of every context (all_ctx).
  typedef struct packed {
    logic valid;
    logic all_ctx;
    logic [CTX_BITS-1:0] ctx;
    logic [VPN_BITS-1:0] base;
    logic [VPN_BITS-1:0] compare_mask;
    logic [2:0] level;
    logic sweep;
  } message_t;

  // Directory install request from the walk engine
  typedef struct packed {
    logic valid;
    logic [1:0] bank;
    logic [CTX_BITS-1:0] ctx;
    logic [FRAME_BITS-1:0] prefix;
    logic [FRAME_BITS-1:0] frame;
    logic [PERM_BITS-1:0] perm;
  } install_t;

  // Configuration read answer for response port 0
  typedef struct packed {
    logic valid;
    logic [63:0] data;
    logic [STATUS_BITS-1:0] status;
    logic [TAG_BITS-1:0] tag;
  } config_response_t;

  // Compare a walk with the message at a given level
  function automatic logic walk_matches(
    input message_t               msg,
    input logic [VPN_BITS-1:0]    vpn,
    input logic [CTX_BITS-1:0]    ctx,
    input logic [2:0]             level
  );
    return msg.valid && (msg.all_ctx || ctx == msg.ctx) && level <= msg.level
           && ((vpn ^ msg.base) & msg.compare_mask) == '0;
  endfunction

  // Find the lowest set bit in log depth
  function automatic logic [WALK_SLOTS-1:0] lowest_slot(input logic [WALK_SLOTS-1:0] requests);
    logic [WALK_SLOTS-1:0] below;
    below = requests << 1;
    for (int span = 1; span < WALK_SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    return requests & ~below;
  endfunction

  // Mark the slots above the set bit of a one-hot vector, in log depth
  function automatic logic [WALK_SLOTS-1:0] slots_above(input logic [WALK_SLOTS-1:0] onehot);
    logic [WALK_SLOTS-1:0] above;
    above = onehot << 1;
    for (int span = 1; span < WALK_SLOTS; span = span * 2) begin
      above = above | (above << span);
    end
    return above;
  endfunction

  // Pick round-robin: the lowest request inside the mask, else the lowest
  // request. The two searches run as one over a vector of twice the width,
  // with the masked copy in the low half.
  function automatic logic [WALK_SLOTS-1:0] next_slot(input logic [WALK_SLOTS-1:0] requests,
                                                       input logic [WALK_SLOTS-1:0] mask);
    logic [2*WALK_SLOTS-1:0] both;
    logic [2*WALK_SLOTS-1:0] below;
    logic [2*WALK_SLOTS-1:0] first;
    both = {requests, requests & mask};
    below = both << 1;
    for (int span = 1; span < 2 * WALK_SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    first = both & ~below;
    return first[WALK_SLOTS-1:0] | first[2*WALK_SLOTS-1:WALK_SLOTS];
  endfunction

  // Read one slot's bit through a decoded select
  // The vector arrives late, so it passes one AND and an OR tree.
  function automatic logic select_slot(input logic [WALK_SLOTS-1:0] bits, input logic [SLOT_BITS-1:0] slot);
    logic [WALK_SLOTS-1:0] onehot;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      onehot[s] = slot == SLOT_BITS'(s);
    end
    return (onehot & bits) != '0;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode_slot(input logic [WALK_SLOTS-1:0] onehot);
    logic [SLOT_BITS-1:0] index;
    logic [WALK_SLOTS-1:0] mask;
    for (int b = 0; b < SLOT_BITS; b++) begin
      for (int s = 0; s < WALK_SLOTS; s++) begin
        mask[s] = ((s >> b) & 1) == 1;
      end
      index[b] = |(onehot & mask);
    end
    return index;
  endfunction

endpackage
