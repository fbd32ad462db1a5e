// ============================================================================
// mnt_jtag.sv    Test access port with BIST data registers
// ============================================================================

module mnt_jtag
  import mnt_pkg::*;
(
  input  logic              jtag_tck,
  input  logic              jtag_rst_n,
  input  logic              jtag_tms,
  input  logic              jtag_tdi,
  output logic              jtag_tdo,
  output logic              run_level,
  input  logic              bist_done,
  input  logic              bist_pass,
  input  logic [MACROS-1:0] bist_fail_map
);

  // ==========================================================================
  // Controller
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck) begin
    if (!jtag_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  logic test_reset;

  assign test_reset = ~jtag_rst_n | (state == TEST_LOGIC_RESET);

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge jtag_tck) begin
    if (!jtag_rst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge jtag_tck) begin
    if (test_reset) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ==========================================================================
  // BIST status from the core clock
  // ==========================================================================

  // Pass and the fail map hold still from done on, so done qualifies them.
  logic                  done_sync;
  logic [MACROS+1:0]     status_value;

  mnt_sync #(.WIDTH(1)) u_sync_done (
    .clk (jtag_tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  assign status_value = done_sync ? {bist_fail_map, bist_pass, 1'b1} : '0;

  // ==========================================================================
  // Data registers
  // ==========================================================================

  logic [31:0] dr_shift;

  always_ff @(posedge jtag_tck) begin
    if (!jtag_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= {31'd0, run_level};
        IR_MBIST_STATUS: dr_shift <= {4'd0, status_value};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {jtag_tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {4'd0, jtag_tdi, dr_shift[MACROS+1:1]};
        default:         dr_shift <= {31'd0, jtag_tdi};
      endcase
    end
  end

  always_ff @(posedge jtag_tck) begin
    if (test_reset) begin
      run_level <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      run_level <= dr_shift[0];
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge jtag_tck) begin
    if (!jtag_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
