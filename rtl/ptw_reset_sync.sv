// Core reset synchronizer

module ptw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic reset_start
);

  logic stage1_q;
  logic stage2_q;
  logic rst_prev_q;

  // Synchronize both edges of rst_n
  // Scan insertion leaves these two flops off the chains by name, so keep the
  // names. Neither has a reset, so rst and the ports gated by it change only on
  // clk edges.
  always_ff @(posedge clk) begin
    stage1_q <= !rst_n;
    stage2_q <= stage1_q;
  end

  // Flag the first cycle of each reset
  always_ff @(posedge clk) begin
    rst_prev_q <= stage2_q;
  end

  assign rst = stage2_q;
  assign reset_start = stage2_q && !rst_prev_q;

endmodule
