// Scan shift testbench

`timescale 1ns/1ps

module ptw_scan_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int lengths[CHAINS];
  int longest;
  int cycles;
  bit pattern[CHAINS][];
  logic observed[CHAINS][];
  int passed;
  int failed;

  // Block in shift, every functional input held at 0
  tinian_ptw dut (
    .clk(clk),
    .rst_n(1'b0),
    .req0_valid(1'b0), .req0_vpn('0), .req0_ctx('0), .req0_tag('0), .rsp0_ready(1'b0),
    .req1_valid(1'b0), .req1_vpn('0), .req1_ctx('0), .req1_tag('0), .rsp1_ready(1'b0),
    .req2_valid(1'b0), .req2_vpn('0), .req2_ctx('0), .req2_tag('0), .rsp2_ready(1'b0),
    .req3_valid(1'b0), .req3_vpn('0), .req3_ctx('0), .req3_tag('0), .rsp3_ready(1'b0),
    .req0_ready(), .rsp0_valid(), .rsp0_entry(), .rsp0_size(), .rsp0_perm(), .rsp0_status(), .rsp0_ctx(), .rsp0_tag(),
    .req1_ready(), .rsp1_valid(), .rsp1_entry(), .rsp1_size(), .rsp1_perm(), .rsp1_status(), .rsp1_ctx(), .rsp1_tag(),
    .req2_ready(), .rsp2_valid(), .rsp2_entry(), .rsp2_size(), .rsp2_perm(), .rsp2_status(), .rsp2_ctx(), .rsp2_tag(),
    .req3_ready(), .rsp3_valid(), .rsp3_entry(), .rsp3_size(), .rsp3_perm(), .rsp3_status(), .rsp3_ctx(), .rsp3_tag(),
    .mem_req_valid(), .mem_req_ready(1'b0), .mem_req_addr(), .mem_req_tag(),
    .mem_rsp_valid(1'b0), .mem_rsp_tag('0), .mem_rsp_error(1'b0), .mem_rsp_data('0),
    .inv_valid(1'b0), .inv_ready(), .inv_op('0), .inv_data('0),
    .tck(1'b0), .trst_n(1'b0), .tms(1'b1), .tdi(1'b0), .tdo(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // Check that the chain gives the pattern back after a given number of cycles, inverted by an odd count of flops
  function automatic bit returns_after(int chain, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ delay[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_unknown(int chain);
    for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
      if ($isunknown(observed[chain][cycle])) return cycle;
    end
    return -1;
  endfunction

  initial begin
    // Read the chain lengths that the layout reported
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain])) begin
        $error("scan: no length given for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = 2 * longest + 64;
    $display("scan: shifting %0d cycles at %0.1f ns through %0d chains of up to %0d flops", cycles, SHIFT_PERIOD,
             CHAINS, longest);

    // Draw a random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = $urandom_range(1);
    end

    // Sample scan_out and drive scan_in on each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 500 == 0) $display("scan: cycle %0d", cycle);
    end

    // Compare each chain, and on a miss find the delay, if any, at which the pattern does come back
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int found;
      if (returns_after(chain, lengths[chain])) begin
        $display("scan: chain %0d returned %0d bits after %0d cycles", chain, cycles - lengths[chain], lengths[chain]);
        passed++;
        continue;
      end
      failed++;
      unknown = first_unknown(chain);
      found = -1;
      for (int delay = 1; delay <= cycles / 2 && found < 0; delay++) begin
        if (returns_after(chain, delay)) found = delay;
      end
      if (found >= 0) begin
        $error("scan: chain %0d returned the pattern after %0d cycles, its report gives %0d flops", chain, found,
               lengths[chain]);
      end else if (unknown >= 0) begin
        $error("scan: chain %0d gave an unknown scan_out in cycle %0d and never returned the pattern", chain,
               unknown);
      end else begin
        $error("scan: chain %0d never returned the pattern", chain);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
