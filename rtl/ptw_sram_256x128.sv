// Directory SRAM, 256 x 128

module ptw_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         bist_read_q;
  logic         mismatch;
  logic         fail_q;

  // Select the macro inputs
  assign macro_ce = bist_select ? bist_ce : ce;
  assign macro_we = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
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
    bist_read_q <= bist_ce && !bist_we;
  end

  // Hold a mismatch until cleared
  assign mismatch = macro_rdata != {128{bist_expect}};

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_compare && bist_read_q && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
