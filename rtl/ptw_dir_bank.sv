// Directory bank

module ptw_dir_bank
  import ptw_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    hold,

  // Lookup
  input  logic                    lookup_read,
  input  logic [7:0]              lookup_set,
  input  logic [9*(BANKS-BANK)-1:0] lookup_prefix,
  input  logic [CTX_BITS-1:0]     lookup_ctx,
  output logic                    hit,
  output logic [FRAME_BITS-1:0]   frame,
  output logic [PERM_BITS-1:0]    perm,
  output logic [WAYS-1:0]         error_ways,
  output logic                    scrub_pending,

  // Writes
  input  logic                    sweep_write,
  input  logic [7:0]              sweep_set,
  input  logic                    install_write,
  input  logic [7:0]              install_set,
  input  logic [127:0]            install_word,

  // BIST
  input  logic                    bist_select,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_compare,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic [WAYS-1:0]         bist_fail
);

  // Bank k holds level k+2, whose prefix is 9 x (4 - k) bits wide
  localparam int PREFIX_BITS = 9 * (BANKS - BANK);

  logic                      scrub_valid_q;
  logic [7:0]                scrub_set_q;
  logic [WAYS-1:0]           scrub_ways_q;
  logic                      scrub_write;
  logic                      read_enable;
  logic [7:0]                address;
  logic [1:0]                install_way_q;
  logic [WAYS-1:0]           way_ce;
  logic [WAYS-1:0]           way_we;
  logic [WAYS-1:0][127:0]    way_rdata;

  logic                      key_clk;
  logic                      read_q;
  logic [7:0]                set_q;
  logic [CTX_BITS-1:0]       ctx_q;
  logic [PREFIX_BITS-1:0]    prefix_q;

  logic [WAYS-1:0]           way_error;
  logic [WAYS-1:0]           way_match;
  logic [WAYS-1:0]           way_clean_hit;
  logic [WAYS-1:0]           new_error;
  logic [FRAME_BITS-1:0]     hit_frame;
  logic [PERM_BITS-1:0]      hit_perm;

  logic                      hit_q;
  logic                      result_clk;
  logic [FRAME_BITS-1:0]     frame_q;
  logic [PERM_BITS-1:0]      perm_q;
  logic [WAYS-1:0]           error_ways_q;

  // Order the macro accesses
  // A pending scrub takes the cycle from a lookup, which then misses in this
  // bank. The scrub is written in the cycle after its error is found, and
  // one scrub register is enough.
  assign scrub_write = scrub_valid_q && !sweep_write && !hold;
  assign read_enable = lookup_read && !scrub_valid_q;
  assign scrub_pending = scrub_valid_q;

  always_comb begin
    if (sweep_write) begin
      address = sweep_set;
    end else if (scrub_write) begin
      address = scrub_set_q;
    end else if (read_enable) begin
      address = lookup_set;
    end else begin
      address = install_set;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic install_here;
    logic scrub_here;

    assign install_here = install_write && install_way_q == 2'(way);
    assign scrub_here = scrub_write && scrub_ways_q[way];
    assign way_ce[way] = sweep_write || scrub_here || read_enable || install_here;
    assign way_we[way] = sweep_write || scrub_here || install_here;

    ptw_sram_256x128 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(way_ce[way]),
      .we(way_we[way]),
      .addr(address),
      .wdata(install_word),
      .rdata(way_rdata[way]),
      .bist_select(bist_select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[way])
    );
  end

  // Advance the install way
  always_ff @(posedge clk) begin
    if (rst) begin
      install_way_q <= 2'd0;
    end else if (install_write) begin
      install_way_q <= install_way_q + 2'd1;
    end
  end

  // Register the lookup key beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_enable;
    end
  end

  ptw_clock_gate u_key_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    set_q <= lookup_set;
    ctx_q <= lookup_ctx;
    prefix_q <= lookup_prefix;
  end

  // Compare and check every way
  // The tag compare and the syndrome both start at the macro outputs and
  // meet at the clean-hit select, which is the critical path of the bank.
  for (genvar way = 0; way < WAYS; way++) begin : g_check
    logic [7:0] check;

    ptw_ecc u_ecc (
      .data(way_rdata[way][DIR_DATA_BITS-1:0]),
      .check(check)
    );

    assign way_error[way] = check != way_rdata[way][DIR_ECC_LO +: 8];
    assign way_match[way] = way_rdata[way][DIR_VALID]
                         && way_rdata[way][DIR_CTX_LO +: CTX_BITS] == ctx_q
                         && way_rdata[way][DIR_PREFIX_LO +: PREFIX_BITS] == prefix_q;
    assign way_clean_hit[way] = way_match[way] && !way_error[way];
  end

  // Select the lowest clean way
  always_comb begin
    hit_frame = '0;
    hit_perm = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_clean_hit[way]) begin
        hit_frame = way_rdata[way][DIR_FRAME_LO +: FRAME_BITS];
        hit_perm = way_rdata[way][DIR_PERM_LO +: PERM_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= read_q && |way_clean_hit;
    end
  end

  ptw_clock_gate u_result_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    frame_q <= hit_frame;
    perm_q <= hit_perm;
  end

  assign hit = hit_q;
  assign frame = frame_q;
  assign perm = perm_q;

  // Count each bad word once
  // A word that is read again before its scrub is written is already in the
  // scrub register and is not counted again.
  assign new_error = way_error & {WAYS{read_q}} & ~(scrub_ways_q & {WAYS{scrub_valid_q && scrub_set_q == set_q}});

  always_ff @(posedge clk) begin
    if (rst) begin
      error_ways_q <= '0;
    end else begin
      error_ways_q <= new_error;
    end
  end

  assign error_ways = error_ways_q;

  // Hold the ways to scrub
  // A scrub waits only under BIST hold, which always ends in a sweep. An
  // error in another set found at that time is counted and left to that
  // sweep.
  always_ff @(posedge clk) begin
    if (rst || sweep_write) begin
      scrub_valid_q <= 1'b0;
    end else if (!scrub_valid_q || scrub_write) begin
      scrub_valid_q <= |new_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!scrub_valid_q || scrub_write) begin
      scrub_set_q <= set_q;
      scrub_ways_q <= new_error;
    end else if (scrub_set_q == set_q) begin
      scrub_ways_q <= scrub_ways_q | new_error;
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

  // Check one access per macro and a free port for every install
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!install_write || !(sweep_write || scrub_valid_q || lookup_read || hold))
        else $error("install into a busy bank");
      for (int way = 0; way < WAYS; way++) begin
        assert ($onehot0({sweep_write, scrub_write && scrub_ways_q[way], read_enable,
                          install_write && install_way_q == 2'(way)}))
          else $error("two accesses to way %0d in one cycle", way);
      end
    end
  end
`endif

endmodule
