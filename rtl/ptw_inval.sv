// Invalidation and configuration port

module ptw_inval
  import ptw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                hold,

  // Port
  input  logic                inv_valid,
  output logic                inv_ready,
  input  logic [1:0]          inv_op,
  input  logic [71:0]         inv_data,

  // Invalidation to the slots and the sweep
  output message_t            message,
  output message_t            message_next,
  output logic                message_load,
  output logic                inval_taken,

  // Configuration packets
  output logic                config_write,
  output logic                config_read,
  output logic [7:0]          config_address,
  output logic [63:0]         config_data,
  output logic [TAG_BITS-1:0] config_tag,
  input  logic                answer_busy,
  input  logic                answer_done
);

  logic                handshake;
  logic                is_invalidate;
  logic                root_write;
  logic [4:0]          level_mask;
  logic [5:0]          size;
  logic [2:0]          level;
  logic [VPN_BITS-1:0] compare_mask;
  logic                read_pending_next;
  logic                busy_next;

  logic                ready_q;
  logic                message_valid_q;
  logic                sweep_q;
  logic                taken_q;
  logic                write_q;
  logic                read_pending_q;
  logic                data_clk;
  logic [71:0]         data_q;
  logic [VPN_BITS-1:0] compare_mask_q;
  logic [2:0]          level_q;
  logic                all_ctx_q;

  assign inv_ready = ready_q && !rst;
  assign handshake = inv_valid && inv_ready;
  assign is_invalidate = inv_op == OP_INVALIDATE;
  assign root_write = inv_op == OP_CFG_WRITE && inv_data[71:64] == REG_ROOT_BASE;
  assign level_mask = inv_data[71:67];
  assign size = inv_data[50:45];

  // Find the highest level in the mask
  always_comb begin
    level = 3'd0;
    for (int index = 0; index < 5; index++) begin
      if (level_mask[index]) begin
        level = 3'(index + 1);
      end
    end
  end

  // Compare bits 44 down to the larger of the size and the level's span
  // Bit i lies in the span of level i/9 + 1, and is compared only when the
  // size is at most i and no level above that span is in the mask.
  always_comb begin
    for (int index = 0; index < VPN_BITS; index++) begin
      compare_mask[index] = 6'(index) >= size && (level_mask >> (index / 9 + 1)) == 5'd0;
    end
  end

  // Offer the next message to the copies in the slot table
  // A write of ROOT_BASE is a level 5 message of every context and every
  // page: it poisons every walk and clears the directory, since every entry
  // came from the old tables.
  assign message_load = handshake;
  assign message_next = '{
    valid: handshake && ((is_invalidate && level_mask != 5'd0) || root_write),
    all_ctx: root_write,
    ctx: inv_data[66:51],
    base: inv_data[44:0],
    compare_mask: root_write ? '0 : compare_mask,
    level: root_write ? 3'd5 : level,
    sweep: handshake && ((is_invalidate && level_mask[4:1] != 4'd0) || root_write)
  };

  // Register the message
  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid_q <= 1'b0;
      sweep_q <= 1'b0;
      taken_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      message_valid_q <= message_next.valid;
      sweep_q <= message_next.sweep;
      taken_q <= handshake && is_invalidate;
      write_q <= handshake && inv_op == OP_CFG_WRITE;
    end
  end

  ptw_clock_gate u_data_gate (
    .clk(clk),
    .enable(handshake),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= inv_data;
    compare_mask_q <= message_next.compare_mask;
    level_q <= message_next.level;
    all_ctx_q <= root_write;
  end

  assign message.valid = message_valid_q;
  assign message.all_ctx = all_ctx_q;
  assign message.ctx = data_q[66:51];
  assign message.base = data_q[44:0];
  assign message.compare_mask = compare_mask_q;
  assign message.level = level_q;
  assign message.sweep = sweep_q;
  assign inval_taken = taken_q;

  // Pass configuration packets on
  // A read waits here while the previous answer is not handshaken.
  assign config_write = write_q;
  assign config_read = read_pending_q && !answer_busy;
  assign config_address = data_q[71:64];
  assign config_data = data_q[63:0];
  assign config_tag = data_q[TAG_BITS-1:0];

  assign read_pending_next = (handshake && inv_op == OP_CFG_READ) || (read_pending_q && answer_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_pending_next;
    end
  end

  // Drop ready while a read will still wait next cycle
  assign busy_next = config_read || (answer_busy && !answer_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !hold && !(read_pending_next && busy_next);
    end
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

  // Check that a waiting read is never overwritten
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(handshake && read_pending_q && answer_busy))
        else $error("message taken over a waiting configuration read");
    end
  end
`endif

endmodule
