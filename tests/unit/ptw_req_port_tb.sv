// Request port unit test

`timescale 1ns/1ps

module ptw_req_port_tb;

  import ptw_pkg::*;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                req_valid = 1'b0;
  logic                req_ready;
  logic [VPN_BITS-1:0] req_vpn = '0;
  logic [CTX_BITS-1:0] req_ctx = '0;
  logic [TAG_BITS-1:0] req_tag = '0;
  logic                grant = 1'b0;
  logic                request;
  logic                taken;
  logic [VPN_BITS-1:0] vpn;
  logic [CTX_BITS-1:0] ctx;
  logic [TAG_BITS-1:0] tag;

  int passed = 0;
  int failed = 0;

  always #0.476 clk = !clk;

  ptw_req_port u_dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_vpn(req_vpn),
    .req_ctx(req_ctx),
    .req_tag(req_tag),
    .grant(grant),
    .request(request),
    .taken(taken),
    .vpn(vpn),
    .ctx(ctx),
    .tag(tag)
  );

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // Drive inputs just after the rising edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    $display("reset");
    repeat (3) step();
    check(!req_ready, "ready low in reset");
    rst = 1'b0;
    step();

    // Offer a request and grant it
    $display("one request");
    req_valid = 1'b1;
    req_vpn = 45'h1234_5678_9ab;
    req_ctx = 16'hbeef;
    req_tag = 35'h4_1234_5678;
    #0.1;
    check(request, "request shown while ready low");
    check(!req_ready, "ready low before grant");
    grant = 1'b1;
    step();
    grant = 1'b0;
    #0.1;
    check(req_ready, "ready high in the cycle after the grant");
    check(!request, "no request while ready high");
    check(!taken, "not taken during the handshake");
    step();
    check(!req_ready, "ready high for one cycle");
    check(taken, "taken in the cycle after the handshake");
    check(vpn == 45'h1234_5678_9ab && ctx == 16'hbeef && tag == 35'h4_1234_5678, "fields captured");

    // Change the payload and hold the register
    $display("register holds until the next handshake");
    req_vpn = 45'h0;
    req_ctx = 16'h0001;
    req_tag = 35'h1;
    step();
    check(!taken, "taken for one cycle");
    check(vpn == 45'h1234_5678_9ab && ctx == 16'hbeef, "fields held without a handshake");
    grant = 1'b1;
    step();
    grant = 1'b0;
    step();
    check(taken && vpn == 45'h0 && ctx == 16'h0001 && tag == 35'h1, "second request captured");

    // Ready without valid takes nothing
    $display("ready without valid");
    req_valid = 1'b0;
    req_vpn = 45'h7;
    #0.1;
    check(!request, "no request without valid");
    step();
    check(!taken, "nothing taken without valid");

    // Reset hides ready at once
    $display("reset during ready");
    req_valid = 1'b1;
    grant = 1'b1;
    step();
    grant = 1'b0;
    rst = 1'b1;
    #0.1;
    check(!req_ready, "ready gated by reset");
    step();
    check(!taken, "no handshake in reset");
    rst = 1'b0;
    step();
    check(!req_ready && request, "request shown after reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
