// Memory BIST engine

module ptw_mbist #(
  parameter int MACROS = 21
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              run_async,
  input  logic              core_idle,
  input  logic [MACROS-1:0] bist_fail,
  output logic              hold,
  output logic              select,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_compare,
  output logic              bist_expect,
  output logic              bist_clear,
  output logic              done,
  output logic              pass,
  output logic [MACROS-1:0] fail_map,
  output logic              sweep_start
);

  // Leave 16 cycles without a macro access on each side of a change of
  // select. Its paths to about 2,950 macro input muxes are timed only in the
  // 10 ns shift mode, and 11 cycles of 952 ps cover 10 ns.
  localparam int SETTLE_CYCLES = 16;

  // Require core_idle in 4 consecutive cycles under hold, so that a request
  // accepted just before hold rose is seen even if core_idle is registered.
  localparam int IDLE_CYCLES = 4;

  typedef enum logic [2:0] {
    STATE_IDLE    = 3'd0,
    STATE_QUIESCE = 3'd1,
    STATE_SELECT  = 3'd2,
    STATE_MARCH   = 3'd3,
    STATE_DRAIN   = 3'd4,
    STATE_RELEASE = 3'd5
  } bist_state_e;

  // March C- elements
  typedef enum logic [2:0] {
    UP_W0      = 3'd0,
    UP_R0_W1   = 3'd1,
    UP_R1_W0   = 3'd2,
    DOWN_R0_W1 = 3'd3,
    DOWN_R1_W0 = 3'd4,
    UP_R0      = 3'd5
  } element_e;

  bist_state_e       state_q;
  logic              run_sync;
  logic              run_prev_q;
  logic              run_rise;
  logic              hold_q;
  logic              select_q;
  logic              clear_q;
  logic              done_q;
  logic              pass_q;
  logic [MACROS-1:0] fail_map_q;
  logic              sweep_start_q;
  logic [4:0]        window_q;
  logic              in_window;
  logic              window_last;
  logic              window_restart;
  logic              finish;
  element_e          element_q;
  logic [7:0]        address_q;
  logic              second_op_q;
  logic              read_value;
  logic              single_op;
  logic              op_write;
  logic              op_data;
  logic              descending;
  logic              next_descending;
  logic              last_op;
  logic              last_address;
  logic              march_end;
  logic              ce_q;
  logic              we_q;
  logic [7:0]        addr_q;
  logic              data_q;
  logic              compare_q;
  logic              expect_q;

  // Synchronize the run request
  // The synchronizer and the edge detector reset to 1, so a run bit left high
  // across a core reset starts no test. Write run to 0 and then to 1 to repeat.
  ptw_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_run_sync (
    .clk(clk),
    .rst(rst),
    .async_in(run_async),
    .sync_out(run_sync)
  );

  assign run_rise = run_sync && !run_prev_q;

  // Count the idle and settle windows
  // The last access is still on the registered bus in the first drain cycle,
  // so the drain window is one cycle longer.
  always_comb begin
    case (state_q)
      STATE_QUIESCE: window_last = core_idle && window_q == 5'(IDLE_CYCLES - 1);
      STATE_DRAIN:   window_last = window_q == 5'(SETTLE_CYCLES);
      default:       window_last = window_q == 5'(SETTLE_CYCLES - 1);
    endcase
  end

  assign in_window = state_q == STATE_QUIESCE || state_q == STATE_SELECT || state_q == STATE_DRAIN || state_q == STATE_RELEASE;
  assign window_restart = !in_window || window_last || (state_q == STATE_QUIESCE && !core_idle);
  assign finish = state_q == STATE_RELEASE && window_last;

  always_ff @(posedge clk) begin
    if (window_restart) begin
      window_q <= 5'd0;
    end else begin
      window_q <= window_q + 5'd1;
    end
  end

  // Decode the current March operation
  assign read_value = element_q == UP_R1_W0 || element_q == DOWN_R1_W0;
  assign single_op = element_q == UP_W0 || element_q == UP_R0;
  assign op_write = element_q == UP_W0 || second_op_q;
  assign op_data = read_value ^ second_op_q;
  assign descending = element_q == DOWN_R0_W1 || element_q == DOWN_R1_W0;
  assign next_descending = element_q == UP_R1_W0 || element_q == DOWN_R0_W1;
  assign last_op = single_op || second_op_q;
  assign last_address = descending ? address_q == 8'h00 : address_q == 8'hff;
  assign march_end = element_q == UP_R0 && last_address;

  // Step through elements, addresses and operations
  always_ff @(posedge clk) begin
    if (state_q != STATE_MARCH) begin
      element_q <= UP_W0;
      address_q <= 8'h00;
      second_op_q <= 1'b0;
    end else if (!last_op) begin
      second_op_q <= 1'b1;
    end else begin
      second_op_q <= 1'b0;
      if (last_address) begin
        element_q <= element_e'(element_q + 3'd1);
        address_q <= next_descending ? 8'hff : 8'h00;
      end else if (descending) begin
        address_q <= address_q - 8'd1;
      end else begin
        address_q <= address_q + 8'd1;
      end
    end
  end

  // Step the test sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      run_prev_q <= 1'b1;
      hold_q <= 1'b0;
      select_q <= 1'b0;
      clear_q <= 1'b0;
      done_q <= 1'b0;
      sweep_start_q <= 1'b0;
    end else begin
      run_prev_q <= run_sync;
      clear_q <= 1'b0;
      sweep_start_q <= 1'b0;
      unique case (state_q)
        STATE_IDLE: begin
          if (run_rise) begin
            state_q <= STATE_QUIESCE;
            hold_q <= 1'b1;
            clear_q <= 1'b1;
            done_q <= 1'b0;
          end
        end
        STATE_QUIESCE: begin
          if (window_last) begin
            state_q <= STATE_SELECT;
            select_q <= 1'b1;
          end
        end
        STATE_SELECT: begin
          if (window_last) begin
            state_q <= STATE_MARCH;
          end
        end
        STATE_MARCH: begin
          if (march_end) begin
            state_q <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (window_last) begin
            state_q <= STATE_RELEASE;
            select_q <= 1'b0;
          end
        end
        STATE_RELEASE: begin
          if (window_last) begin
            state_q <= STATE_IDLE;
            hold_q <= 1'b0;
            sweep_start_q <= 1'b1;
            done_q <= 1'b1;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Drive the bus, and compare in the cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      ce_q <= state_q == STATE_MARCH;
      compare_q <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= op_write;
    addr_q <= address_q;
    data_q <= op_data;
    expect_q <= data_q;
  end

  // Keep the results
  // Load them only as done rises and never reset them, so they stay static
  // whenever the TAP can see done high.
  always_ff @(posedge clk) begin
    if (finish) begin
      fail_map_q <= bist_fail;
      pass_q <= !(|bist_fail);
    end
  end

  assign hold = hold_q;
  assign select = select_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_data = data_q;
  assign bist_compare = compare_q;
  assign bist_expect = expect_q;
  assign bist_clear = clear_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail_map = fail_map_q;
  assign sweep_start = sweep_start_q;

endmodule
