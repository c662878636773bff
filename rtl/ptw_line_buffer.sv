// Walk line buffer

module ptw_line_buffer
  import ptw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Straight from the memory response pins and the epoch compare
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [LINE_BITS-1:0] write_line,

  // From flops of the walk engine, one bit a macro
  input  logic [1:0]           read_request,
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

  logic [SLOT_BITS-1:0] address;
  logic [1:0]           enable;

  // Write both macros from the pins, and read one macro in another cycle
  // An arriving line writes both single-port macros, so a write overrides a
  // read request at the macro inputs; the engine does not read in that cycle.
  // The row is an AND-OR, so the pins pass one gate to the address.
  assign address = ({SLOT_BITS{write_valid}} & write_slot) | ({SLOT_BITS{!write_valid}} & read_slot);

  // Place line bits 255:0 (entries 0 to 3) in macro 0, bits 511:256 in macro 1
  for (genvar i = 0; i < 2; i++) begin : g_sram
    assign enable[i] = write_valid || read_request[i];

    ptw_sram_64x256 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(enable[i]),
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

  // Check that a take reads one macro
  a_one_macro: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(read_request[0] && read_request[1]));
`endif

endmodule
