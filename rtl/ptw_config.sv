// Configuration registers and counters

module ptw_config
  import ptw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Packets from the invalidation port
  input  logic                  config_write,
  input  logic                  config_read,
  input  logic [7:0]            config_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           config_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_BITS-1:0]   config_tag,

  // Answer to response port 0
  output config_response_t      answer,
  input  logic                  answer_taken,
  input  logic                  answer_done,
  output logic                  answer_busy,

  // Settings
  output logic                  lookup_enable,
  output logic                  install_enable,
  output logic [FRAME_BITS-1:0] root_base,
  output logic [FRAME_BITS-1:0] root_base_next,
  output logic [7:0]            ecc_inject,

  // Status and events
  input  logic                  sweep_active,
  input  logic                  hold,
  input  logic [SLOT_BITS:0]    slots_in_use,
  input  logic [PORTS-1:0]      walk_done,
  input  logic                  lookup_hit,
  input  logic [4:0]            ecc_errors,
  input  logic                  inval_taken,
  input  logic                  poison_any
);

  localparam int COUNTERS = 5;
  localparam int COUNT_WALKS = 0;
  localparam int COUNT_DIR_HITS = 1;
  localparam int COUNT_ECC_ERRORS = 2;
  localparam int COUNT_INVALS = 3;
  localparam int COUNT_POISONS = 4;

  logic [1:0]                   control_q;
  logic                         root_clk;
  logic                         root_write;
  logic [FRAME_BITS-1:0]        root_base_q;
  logic                         inject_clk;
  logic [7:0]                   ecc_inject_q;
  logic [2:0]                   walk_count_q;
  logic                         poison_q;
  logic [COUNTERS-1:0][4:0]     increment;
  logic [COUNTERS-1:0]          counter_clk;
  logic [COUNTERS-1:0][31:0]    counter_q;
  logic [2:0]                   walk_count;
  logic [63:0]                  read_data;
  logic [STATUS_BITS-1:0]       read_status;
  logic                         answer_valid_q;
  logic                         answer_clk;
  logic [63:0]                  answer_data_q;
  logic [STATUS_BITS-1:0]       answer_status_q;
  logic [TAG_BITS-1:0]          answer_tag_q;
  logic                         answer_busy_q;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      control_q <= 2'b11;
    end else if (config_write && config_address == REG_CONTROL) begin
      control_q <= config_data[1:0];
    end
  end

  assign lookup_enable = control_q[0];
  assign install_enable = control_q[1];

  // Root base
  assign root_write = config_write && config_address == REG_ROOT_BASE;

  ptw_clock_gate u_root_gate (
    .clk(clk),
    .enable(rst || root_write),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (rst) begin
      root_base_q <= '0;
    end else begin
      root_base_q <= config_data[FRAME_BITS-1:0];
    end
  end

  assign root_base = root_base_q;

  // Give the value in effect from the next cycle on
  // A root frame loaded in the cycle of a write must already take the new
  // value, since the walk it serves is restarted by that write's message.
  always_comb begin
    if (rst) begin
      root_base_next = '0;
    end else if (root_write) begin
      root_base_next = config_data[FRAME_BITS-1:0];
    end else begin
      root_base_next = root_base_q;
    end
  end

  // Check-bit injection mask
  ptw_clock_gate u_inject_gate (
    .clk(clk),
    .enable(rst || (config_write && config_address == REG_ECC_INJECT)),
    .test_enable(scan_en),
    .gated_clk(inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (rst) begin
      ecc_inject_q <= '0;
    end else begin
      ecc_inject_q <= config_data[7:0];
    end
  end

  assign ecc_inject = ecc_inject_q;

  // Register the events that come straight from port logic
  always_comb begin
    walk_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      walk_count = walk_count + 3'(walk_done[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_count_q <= '0;
      poison_q <= 1'b0;
    end else begin
      walk_count_q <= walk_count;
      poison_q <= poison_any;
    end
  end

  // Counters
  assign increment[COUNT_WALKS] = 5'(walk_count_q);
  assign increment[COUNT_DIR_HITS] = 5'(lookup_hit);
  assign increment[COUNT_ECC_ERRORS] = ecc_errors;
  assign increment[COUNT_INVALS] = 5'(inval_taken);
  assign increment[COUNT_POISONS] = 5'(poison_q);

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    ptw_clock_gate u_counter_gate (
      .clk(clk),
      .enable(rst || increment[counter] != 5'd0),
      .test_enable(scan_en),
      .gated_clk(counter_clk[counter])
    );

    always_ff @(posedge counter_clk[counter]) begin
      if (rst) begin
        counter_q[counter] <= '0;
      end else begin
        counter_q[counter] <= counter_q[counter] + 32'(increment[counter]);
      end
    end
  end

  // Read a register
  always_comb begin
    read_data = '0;
    read_status = STATUS_CFG_DATA;
    unique case (config_address)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data = 64'(control_q);
      REG_ROOT_BASE: read_data = 64'(root_base_q);
      REG_ECC_INJECT: read_data = 64'(ecc_inject_q);
      REG_STATUS: read_data = {48'd0, 8'(slots_in_use), 6'd0, hold, sweep_active};
      REG_WALKS: read_data = 64'(counter_q[COUNT_WALKS]);
      REG_DIR_HITS: read_data = 64'(counter_q[COUNT_DIR_HITS]);
      REG_ECC_ERRORS: read_data = 64'(counter_q[COUNT_ECC_ERRORS]);
      REG_INVALS: read_data = 64'(counter_q[COUNT_INVALS]);
      REG_POISONS: read_data = 64'(counter_q[COUNT_POISONS]);
      default: read_status = STATUS_CFG_BAD;
    endcase
  end

  // Answer register
  // It empties when port 0 loads the answer, but stays busy until the
  // answer's handshake, which is what the invalidation port waits for.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid_q <= 1'b0;
      answer_busy_q <= 1'b0;
    end else begin
      answer_valid_q <= config_read || (answer_valid_q && !answer_taken);
      answer_busy_q <= config_read || (answer_busy_q && !answer_done);
    end
  end

  ptw_clock_gate u_answer_gate (
    .clk(clk),
    .enable(config_read),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data_q <= read_data;
    answer_status_q <= read_status;
    answer_tag_q <= config_tag;
  end

  assign answer.valid = answer_valid_q;
  assign answer.data = answer_data_q;
  assign answer.status = answer_status_q;
  assign answer.tag = answer_tag_q;
  assign answer_busy = answer_busy_q;

`ifndef SYNTHESIS
  // Check only after the first core reset, since a random start state is
  // undefined before it
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the one-answer rule
  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(config_read && answer_busy_q))
        else $error("configuration read while an answer is outstanding");
      assert (!(answer_taken && !answer_valid_q))
        else $error("answer taken from an empty register");
    end
  end
`endif

endmodule
