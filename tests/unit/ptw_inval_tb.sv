// Invalidation port unit test

`timescale 1ns/1ps

module ptw_inval_tb;

  import ptw_pkg::*;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                hold = 1'b0;
  logic                inv_valid = 1'b0;
  logic                inv_ready;
  logic [1:0]          inv_op = OP_NONE;
  logic [71:0]         inv_data = '0;
  message_t            message;
  message_t            message_next;
  logic                message_load;
  logic                inval_taken;
  logic                config_write;
  logic                config_read;
  logic [7:0]          config_address;
  logic [63:0]         config_data;
  logic [TAG_BITS-1:0] config_tag;
  logic                answer_busy = 1'b0;
  logic                answer_done = 1'b0;

  int passed = 0;
  int failed = 0;

  always #0.476 clk = !clk;

  ptw_inval u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .hold(hold),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_op(inv_op),
    .inv_data(inv_data),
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

  // Register the offered message as a copy in the slot table does
  message_t offered;
  int       copy_mismatches = 0;

  always @(posedge clk) begin
    offered.valid <= !rst && message_next.valid;
    if (message_load) begin
      offered.ctx <= message_next.ctx;
      offered.base <= message_next.base;
      offered.compare_mask <= message_next.compare_mask;
      offered.level <= message_next.level;
    end
  end

  always @(negedge clk) begin
    if (!rst && (offered.valid != message.valid
                 || (message.valid && (offered.ctx != message.ctx || offered.base != message.base
                                       || offered.compare_mask != message.compare_mask
                                       || offered.level != message.level)))) begin
      copy_mismatches++;
    end
  end

  // Model the answer register: busy from a read until its handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_busy <= 1'b0;
    end else begin
      answer_busy <= config_read || (answer_busy && !answer_done);
    end
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [VPN_BITS-1:0] expected_mask(input logic [4:0] levels, input logic [5:0] size);
    int high;
    int low;
    logic [VPN_BITS-1:0] mask;
    high = 0;
    for (int level = 1; level <= 5; level++) begin
      if (levels[level-1]) begin
        high = level;
      end
    end
    low = 9 * (high - 1);
    if (int'(size) > low) begin
      low = int'(size);
    end
    mask = '0;
    for (int index = 0; index < VPN_BITS; index++) begin
      mask[index] = index >= low;
    end
    return mask;
  endfunction

  function automatic logic [2:0] expected_level(input logic [4:0] levels);
    logic [2:0] level;
    level = 3'd0;
    for (int index = 0; index < 5; index++) begin
      if (levels[index]) begin
        level = 3'(index + 1);
      end
    end
    return level;
  endfunction

  task automatic offer(input logic [1:0] op, input logic [71:0] data);
    inv_valid = 1'b1;
    inv_op = op;
    inv_data = data;
  endtask

  task automatic idle();
    inv_valid = 1'b0;
    inv_op = OP_NONE;
  endtask

  function automatic logic [71:0] invalidation(input logic [44:0] base, input logic [5:0] size,
                                               input logic [15:0] context_number, input logic [4:0] levels);
    return {levels, context_number, size, base};
  endfunction

  logic [44:0] base;
  logic [5:0]  size;
  logic [15:0] context_number;
  logic [4:0]  levels;
  int          errors;

  initial begin
    // Reset and the first cycles after it
    $display("reset");
    repeat (3) step();
    check(!inv_ready, "ready low in reset");
    rst = 1'b0;
    #0.1;
    check(!inv_ready, "ready low in the first cycle after reset");
    step();
    check(inv_ready, "ready high in the second cycle after reset");

    // Decode every level mask at sizes around each span
    $display("decode");
    errors = 0;
    for (int mask_value = 0; mask_value < 32; mask_value++) begin
      for (int size_value = 0; size_value < 64; size_value += 3) begin
        base = {$urandom, $urandom};
        context_number = 16'($urandom);
        levels = 5'(mask_value);
        size = 6'(size_value);
        offer(OP_INVALIDATE, invalidation(base, size, context_number, levels));
        step();
        idle();
        #0.1;
        if (message.valid != (levels != 0)
            || message.sweep != (levels[4:1] != 0)
            || !inval_taken
            || message.base != base
            || message.ctx != context_number
            || message.level != expected_level(levels)
            || (levels != 0 && message.compare_mask != expected_mask(levels, size))) begin
          errors++;
          $display("FAIL decode mask %b size %0d: valid %b sweep %b level %0d compare %h", levels, size,
                   message.valid, message.sweep, message.level, message.compare_mask);
        end
      end
    end
    check(errors == 0, "decode of every mask");
    step();
    check(!message.valid && !message.sweep && !inval_taken, "message valid for one cycle");

    // No operation and a message without ready
    $display("no operation");
    offer(OP_NONE, invalidation(45'h1, 6'd0, 16'h1, 5'b11111));
    step();
    idle();
    #0.1;
    check(!message.valid && !inval_taken && !config_write && !config_read, "no operation does nothing");

    // Configuration write
    $display("configuration write");
    offer(OP_CFG_WRITE, {8'h01, 64'h0000_000a_bcde_f012});
    step();
    idle();
    #0.1;
    check(config_write && config_address == 8'h01 && config_data == 64'h0000_000a_bcde_f012, "write passed on");
    check(!message.valid && !inval_taken, "write is no invalidation");
    step();
    check(!config_write, "write for one cycle");

    // Write of ROOT_BASE, a level 5 message of every context
    $display("root base write");
    offer(OP_CFG_WRITE, {8'h02, 64'h0000_000a_bcde_f012});
    step();
    idle();
    #0.1;
    check(config_write && config_address == 8'h02 && config_data == 64'h0000_000a_bcde_f012, "root write passed on");
    check(message.valid && message.all_ctx && message.sweep && message.level == 3'd5 && message.compare_mask == '0,
          "root write is a message of every context and page");
    check(!inval_taken, "root write is not counted as an invalidation");
    step();
    check(!config_write && !message.valid, "root write for one cycle");

    // Configuration read answered at once
    $display("one configuration read");
    offer(OP_CFG_READ, {8'h05, 29'd0, 35'h5_0000_0001});
    step();
    idle();
    #0.1;
    check(config_read && config_address == 8'h05 && config_tag == 35'h5_0000_0001, "read passed on");
    step();
    check(!config_read, "read passed on once");
    check(inv_ready, "ready stays high for the first read");

    // Invalidations go on while the answer waits
    $display("messages while an answer waits");
    for (int count = 0; count < 4; count++) begin
      offer(OP_INVALIDATE, invalidation(45'(count), 6'd0, 16'h2, 5'b00001));
      step();
      check(inv_ready && message.valid, "invalidation taken while an answer waits");
    end
    idle();

    // A second read waits for the first answer's handshake
    $display("second read waits");
    offer(OP_CFG_READ, {8'h06, 29'd0, 35'h5_0000_0002});
    step();
    idle();
    #0.1;
    check(!inv_ready, "ready low after the second read");
    check(!config_read, "second read held");
    repeat (5) begin
      step();
      check(!inv_ready && !config_read, "ready low until the first answer is handshaken");
    end
    answer_done = 1'b1;
    step();
    answer_done = 1'b0;
    #0.1;
    check(inv_ready, "ready high after the first answer's handshake");
    check(config_read && config_address == 8'h06 && config_tag == 35'h5_0000_0002, "held read passed on");
    step();
    check(!config_read, "held read passed on once");
    answer_done = 1'b1;
    step();
    answer_done = 1'b0;

    // Two reads in consecutive cycles
    $display("back-to-back reads");
    offer(OP_CFG_READ, {8'h00, 29'd0, 35'h1});
    step();
    check(inv_ready, "first read leaves ready high");
    offer(OP_CFG_READ, {8'h01, 29'd0, 35'h2});
    #0.1;
    check(config_read && config_tag == 35'h1, "first read passed on");
    step();
    idle();
    #0.1;
    check(!inv_ready && !config_read, "second read waits");
    step();
    answer_done = 1'b1;
    step();
    answer_done = 1'b0;
    #0.1;
    check(inv_ready && config_read && config_tag == 35'h2, "second read goes after the handshake");
    step();

    // A read in the cycle of the handshake does not wait
    $display("read in the handshake cycle");
    offer(OP_CFG_READ, {8'h03, 29'd0, 35'h3});
    answer_done = 1'b1;
    step();
    answer_done = 1'b0;
    idle();
    #0.1;
    check(inv_ready, "ready stays high");
    check(config_read && config_tag == 35'h3, "read passed on at once");
    step();
    answer_done = 1'b1;
    step();
    answer_done = 1'b0;

    // BIST hold
    $display("hold");
    hold = 1'b1;
    step();
    check(!inv_ready, "ready low under hold");
    offer(OP_INVALIDATE, invalidation(45'h9, 6'd0, 16'h3, 5'b00010));
    step();
    idle();
    #0.1;
    check(!message.valid, "nothing taken under hold");
    hold = 1'b0;
    step();
    check(inv_ready, "ready back after hold");

    // Reset while a read waits
    $display("reset while a read waits");
    offer(OP_CFG_READ, {8'h00, 29'd0, 35'h7});
    step();
    offer(OP_CFG_READ, {8'h00, 29'd0, 35'h8});
    step();
    idle();
    rst = 1'b1;
    #0.1;
    check(!inv_ready, "ready gated by reset");
    step();
    step();
    rst = 1'b0;
    #0.1;
    check(!config_read && !inv_ready, "reset drops the waiting read");
    step();
    check(inv_ready, "ready after reset");

    check(copy_mismatches == 0, "copy of the message follows the register");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
