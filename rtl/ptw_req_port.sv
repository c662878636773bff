// Request port

module ptw_req_port
  import ptw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [VPN_BITS-1:0] req_vpn,
  input  logic [CTX_BITS-1:0] req_ctx,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic                grant,
  output logic                request,
  output logic                taken,
  output logic [VPN_BITS-1:0] vpn,
  output logic [CTX_BITS-1:0] ctx,
  output logic [TAG_BITS-1:0] tag
);

  logic                ready_q;
  logic                taken_q;
  logic                handshake;
  logic                request_clk;
  logic [VPN_BITS-1:0] vpn_q;
  logic [CTX_BITS-1:0] ctx_q;
  logic [TAG_BITS-1:0] tag_q;

  // Raise ready for the one cycle after a grant
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= grant;
    end
  end

  assign req_ready = ready_q && !rst;
  assign handshake = req_valid && req_ready;

  // Ask for a grant only between handshakes
  assign request = req_valid && !ready_q;

  // Mark the cycle after a handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= handshake;
    end
  end

  assign taken = taken_q;

  // Capture the request at the handshake
  ptw_clock_gate u_request_gate (
    .clk(clk),
    .enable(handshake),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    vpn_q <= req_vpn;
    ctx_q <= req_ctx;
    tag_q <= req_tag;
  end

  assign vpn = vpn_q;
  assign ctx = ctx_q;
  assign tag = tag_q;

`ifndef SYNTHESIS
  // Check only after the first core reset, since a random start state is
  // undefined before it
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the grant rule
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!grant || request)
        else $error("grant to a port that shows no request");
    end
  end
`endif

endmodule
