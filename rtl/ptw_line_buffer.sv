// Walk line buffer

module ptw_line_buffer
  import ptw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [LINE_BITS-1:0] write_line,

  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [LINE_BITS-1:0] read_line,

  input  logic                 bist_select,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic [1:0]           bist_fail
);

  localparam int HALF_BITS = LINE_BITS / 2;

  logic                 access;
  logic [SLOT_BITS-1:0] address;

  // Share one port between intake writes and engine reads
  assign access = write_valid || read_valid;
  assign address = write_valid ? write_slot : read_slot;

  // Place line bits 255:0 in macro 0
  for (genvar i = 0; i < 2; i++) begin : g_sram
    ptw_sram_64x256 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(access),
      .we(write_valid),
      .addr(address),
      .wdata(write_line[i*HALF_BITS +: HALF_BITS]),
      .rdata(read_line[i*HALF_BITS +: HALF_BITS]),
      .bist_select(bist_select),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[i])
    );
  end

`ifndef SYNTHESIS
  // Check only after the first core reset, since the state is undefined before it
  bit reset_seen;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check one access per cycle
  a_one_access: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(write_valid && read_valid));
`endif

endmodule
