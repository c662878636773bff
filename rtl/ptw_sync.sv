// Two-flop synchronizer

module ptw_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  // Reset as the destination domain does
  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        stage1_q <= RESET_VALUE;
        stage2_q <= RESET_VALUE;
      end else begin
        stage1_q <= async_in;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (rst) begin
        stage1_q <= RESET_VALUE;
        stage2_q <= RESET_VALUE;
      end else begin
        stage1_q <= async_in;
        stage2_q <= stage1_q;
      end
    end
  end

  assign sync_out = stage2_q;

endmodule
