// Slot state SRAM, 128 x 64

module ptw_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        bist_access;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        bist_read_q;
  logic        mismatch;
  logic        fail_q;

  // Skip BIST addresses above the macro depth
  // The upper half of the 256-entry March sequence would otherwise alias onto
  // the lower half and fail a good macro.
  assign bist_in_range = !bist_addr[7];
  assign bist_access = bist_ce && bist_in_range;

  // Select the macro inputs
  assign macro_ce = bist_select ? bist_access : ce;
  assign macro_we = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr[6:0] : addr;
  assign macro_wdata = bist_select ? {64{bist_data}} : wdata;

  fakeram7_128x64 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  assign rdata = macro_rdata;

  // Remember a BIST read for next cycle
  always_ff @(posedge clk) begin
    bist_read_q <= bist_access && !bist_we;
  end

  // Hold a mismatch until cleared
  assign mismatch = macro_rdata != {64{bist_expect}};

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_compare && bist_read_q && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
