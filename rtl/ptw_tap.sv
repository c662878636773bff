// JTAG TAP controller

module ptw_tap #(
  parameter logic [31:0] IDCODE = 32'h0000_0001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_run,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [20:0] bist_fail_map
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR_SCAN   = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR_SCAN   = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_e;

  // Instructions, with BYPASS for 1111 and every code not listed
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam int STATUS_BITS = 23;

  tap_state_e             state_q;
  tap_state_e             state_next;
  logic [3:0]             ir_shift_q;
  logic [3:0]             ir_q;
  logic [31:0]            dr_shift_q;
  logic                   run_q;
  logic                   tdo_q;
  logic                   tap_reset;
  logic                   trst_released;
  logic                   done_sync;
  logic [STATUS_BITS-1:0] status;
  logic [31:0]            id_code;

  // Advance the TAP state
  always_comb begin
    unique case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // Synchronize the release of trst_n to tck
  // The reset asserts at once and ends on the second rising edge of tck after
  // trst_n rises, so no TAP flop sees the release close to its own edge.
  ptw_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b1)
  ) u_reset_sync (
    .clk(tck),
    .rst(!trst_n),
    .async_in(1'b1),
    .sync_out(trst_released)
  );

  assign tap_reset = !trst_released;

  always_ff @(posedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // Update on the falling edge in Update-IR
  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Synchronize BIST done
  ptw_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b1)
  ) u_done_sync (
    .clk(tck),
    .rst(tap_reset),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  // Take pass and fail map only behind the synchronized done
  // The engine holds them static while done is high, so they need no
  // synchronizer of their own.
  assign status = done_sync ? {bist_fail_map, bist_pass, 1'b1} : '0;

  // Read the identification code from its tie cells
  ptw_id_cells #(
    .IDCODE(IDCODE)
  ) u_id_cells (
    .code(id_code)
  );

  // Capture and shift the selected data register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      unique case (ir_q)
        IR_IDCODE:      dr_shift_q <= id_code;
        IR_BIST_CTRL:   dr_shift_q <= {31'b0, run_q};
        IR_BIST_STATUS: dr_shift_q <= {{(32 - STATUS_BITS){1'b0}}, status};
        default:        dr_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      unique case (ir_q)
        IR_IDCODE:      dr_shift_q <= {tdi, dr_shift_q[31:1]};
        IR_BIST_STATUS: dr_shift_q[STATUS_BITS-1:0] <= {tdi, dr_shift_q[STATUS_BITS-1:1]};
        default:        dr_shift_q[0] <= tdi;
      endcase
    end
  end

  // Update the run bit on the falling edge in Update-DR
  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_BIST_CTRL) begin
      run_q <= dr_shift_q[0];
    end
  end

  assign bist_run = run_q;

  // Drive tdo on the falling edge, low outside the shift states
  always_ff @(negedge tck or posedge tap_reset) begin
    if (tap_reset) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
