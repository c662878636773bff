// Walk request copy

module ptw_request_copy
  import ptw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  alloc_t                               alloc,

  output logic [WALK_SLOTS-1:0][VPN_BITS-1:0]  copy_vpn,
  output logic [WALK_SLOTS-1:0][CTX_BITS-1:0]  copy_ctx
);

  // Keep a second page number and context of each slot
  // The walk engine and the memory port select from these flops, so the
  // slot flops drive only their own invalidation compare.
  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot
    logic                  write;
    logic                  request_clk;
    logic [VPN_BITS-1:0]   vpn_q;
    logic [CTX_BITS-1:0]   ctx_q;

    assign write = alloc.valid && alloc.slot == SLOT_BITS'(s);

    ptw_clock_gate u_request_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      vpn_q <= alloc.vpn;
      ctx_q <= alloc.ctx;
    end

    assign copy_vpn[s] = vpn_q;
    assign copy_ctx[s] = ctx_q;
  end

endmodule
