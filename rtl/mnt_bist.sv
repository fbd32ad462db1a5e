// ============================================================================
// mnt_bist.sv    March C- controller for all macros
// ============================================================================

module mnt_bist
  import mnt_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  run_level,
  output logic                  bist_hold,
  output logic [BIST_CMD_W-1:0] bist_cmd,
  input  logic [MACROS-1:0]     fail_map,
  output logic                  done,
  output logic                  pass,
  output logic [MACROS-1:0]     fail_held
);

  // ==========================================================================
  // Run level from the test clock
  // ==========================================================================

  logic run_sync;
  logic run_previous;
  logic start;

  mnt_sync #(.WIDTH(1)) u_sync_run (
    .clk (clk),
    .d   (run_level),
    .q   (run_sync)
  );

  // The copy follows the level during core reset too, so neither reset can
  // make the rising edge that starts a run.
  always_ff @(posedge clk) begin
    run_previous <= run_sync;
  end

  assign start = run_sync & ~run_previous;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_CLEAR_FAILS,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_DONE
  } bist_state_t;

  // March C- elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Reads reach the sticky fail bits four cycles after they leave here.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  bist_state_t state;
  logic [2:0]  element;
  logic [7:0]  step;
  logic        second;
  logic        element_single;
  logic [2:0]  drain;
  logic        element_down;
  logic        address_done;

  // element_single marks the elements of one operation (0 and 5). It is kept in
  // a register to keep the element decode off the address counter's path.
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign address_done = second | element_single;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !run_sync) begin
      state          <= BIST_IDLE;
      element        <= '0;
      step           <= '0;
      second         <= 1'b0;
      element_single <= 1'b1;
      drain          <= '0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (start) begin
            state <= BIST_CLEAR_FAILS;
          end
        end
        BIST_CLEAR_FAILS: begin
          state <= BIST_MARCH;
        end
        BIST_MARCH: begin
          if (address_done) begin
            second <= 1'b0;
            step   <= step + 1'b1;
            if (step == 8'd255) begin
              element        <= element + 1'b1;
              element_single <= (element == 3'd4);
              if (element == LAST_ELEMENT) begin
                state <= BIST_DRAIN;
              end
            end
          end else begin
            second <= 1'b1;
          end
        end
        BIST_DRAIN: begin
          drain <= drain + 3'd1;
          if (drain == DRAIN_CYCLES) begin
            state <= BIST_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Command bus
  // ==========================================================================

  logic       operation_write;
  logic       operation_read;
  logic       operation_value;
  logic [7:0] operation_addr;

  // Element 0 writes 0 and element 5 reads 0. Elements 1 to 4 read the value
  // of the element before and write its complement.
  always_comb begin
    if (element == 3'd0) begin
      operation_write = 1'b1;
      operation_value = 1'b0;
    end else if (element == LAST_ELEMENT) begin
      operation_write = 1'b0;
      operation_value = 1'b0;
    end else begin
      operation_write = second;
      operation_value = second ? element[0] : ~element[0];
    end
  end

  assign operation_read = ~operation_write;
  assign operation_addr = element_down ? ~step : step;

  logic                   cmd_active;
  logic                   cmd_write;
  logic                   cmd_read;
  logic                   cmd_value;
  logic                   cmd_clear;
  logic [BIST_ADDR_W-1:0] cmd_addr;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_active <= 1'b0;
      cmd_write  <= 1'b0;
      cmd_read   <= 1'b0;
      cmd_value  <= 1'b0;
      cmd_clear  <= 1'b0;
      cmd_addr   <= '0;
    end else begin
      cmd_active <= (state != BIST_IDLE);
      cmd_write  <= (state == BIST_MARCH) & operation_write;
      cmd_read   <= (state == BIST_MARCH) & operation_read;
      cmd_value  <= operation_value;
      cmd_clear  <= (state == BIST_CLEAR_FAILS);
      cmd_addr   <= operation_addr;
    end
  end

  always_comb begin
    bist_cmd                               = '0;
    bist_cmd[BIST_ACTIVE]                  = cmd_active;
    bist_cmd[BIST_WRITE]                   = cmd_write;
    bist_cmd[BIST_READ]                    = cmd_read;
    bist_cmd[BIST_VALUE]                   = cmd_value;
    bist_cmd[BIST_CLEAR]                   = cmd_clear;
    bist_cmd[BIST_ADDR_LSB +: BIST_ADDR_W] = cmd_addr;
  end

  // The functional units stay in reset until every wrapper has released its
  // macro, so their first accesses after a run are never lost.
  always_ff @(posedge clk) begin
    bist_hold <= run_sync | cmd_active;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic finish;

  assign finish = (state == BIST_DRAIN) && (drain == DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (!core_rst_n || !run_sync) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  // The test clock sees done through a synchronizer, up to two of its edges
  // after done falls. Pass and the fail map therefore hold through a core
  // reset and the fall of the run level, which clear done, and change only
  // when a run starts and when it ends. Before the first run they are unknown,
  // and done masks them.
  always_ff @(posedge clk) begin
    if (start && state == BIST_IDLE) begin
      pass      <= 1'b0;
      fail_held <= '0;
    end else if (core_rst_n && run_sync && finish) begin
      pass      <= (fail_map == '0);
      fail_held <= fail_map;
    end
  end

endmodule
