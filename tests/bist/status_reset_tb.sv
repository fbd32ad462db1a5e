// ============================================================================
// status_reset_tb.sv    Core reset around an MBIST_STATUS capture
// ============================================================================

`timescale 1ns / 1ps

module status_reset_tb #(
  parameter int ENGINES = 8
);

  localparam realtime CORE_PERIOD  = 0.7407;
  localparam realtime REG_PERIOD   = 10.0;
  localparam realtime JTAG_PERIOD  = 20.0;
  localparam realtime TRST_LENGTH  = 80.0;
  localparam realtime RESET_LENGTH = 60.0;
  localparam realtime EARLIEST     = 80.0;
  localparam realtime LATEST       = -5.0;
  localparam realtime OFFSET_STEP  = 0.1;
  localparam int      POINTS       = int'($floor((EARLIEST - LATEST) / OFFSET_STEP)) + 1;
  localparam int      STRETCH_PS   = 2 * 741;

  localparam logic [27:0] STATUS_PASS    = 28'h000_0003;
  localparam logic [27:0] STATUS_CLEARED = 28'h000_0000;

  // ==========================================================================
  // BIST sequence
  // ==========================================================================

  // The steps of the memory BIST procedure from reset_hold to status_read,
  // then the capture under test. TMS is listed in time order, and in a shift
  // it is 0 on every bit but the last. TDI and TDO run from bit 0.
  typedef struct {
    string       name;
    string       tms_before;
    int          length;
    logic [31:0] tdi;
    logic [31:0] tdo;
    string       tms_after;
    int          polls;
  } tap_step_t;

  localparam int STEPS = 7;

  tap_step_t steps [STEPS] = '{
    '{"reset_hold",         "111",    0,  '0,            '0,            "",   1},
    '{"idcode_read",        "00100",  32, 32'h0000_0000, 32'h1A7E_1003, "10", 1},
    '{"ctrl_instruction",   "001100", 4,  4'b1000,       4'b0001,       "10", 1},
    '{"run_level_high",     "00100",  1,  1'b1,          1'b0,          "10", 1},
    '{"status_instruction", "001100", 4,  4'b1001,       4'b0001,       "10", 1},
    '{"done_poll",          "100",    1,  1'b0,          1'b1,          "1",  40},
    '{"status_read",        "000100", 28, 28'h000_0000,  28'h000_0003,  "10", 1}
  };

  // Two idle cycles, Select-DR-Scan, Capture-DR, and the edge that leaves
  // Capture-DR, which captures
  tap_step_t probe = '{"status_probe", "00100", 28, 28'h000_0000, 28'h000_0003, "10", 1};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [31:0] smp_data    = '0;
  logic [3:0]  smp_dec     = '0;
  logic [4:0]  smp_zone    = '0;
  logic        smp_sector  = 1'b0;
  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        tap_ready   = 1'b0;
  logic        tap_valid;
  logic [4:0]  tap_zone;
  logic [6:0]  tap_ctx;
  logic [63:0] tap_data;
  logic        reg_clk     = 1'b0;
  logic        reg_rst_n   = 1'b0;
  logic        reg_req     = 1'b0;
  logic        reg_we      = 1'b0;
  logic [15:0] reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        jtag_tck    = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms    = 1'b1;
  logic        jtag_tdi    = 1'b0;
  logic        jtag_tdo;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  urtite_mnt #(.ENGINES(ENGINES)) dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Core edges fall on whole picoseconds counted from the start, which keeps
  // the average period at 740.7 ps.
  initial begin : core_clock
    realtime start;
    realtime step;
    longint  half_cycles;
    #0.137;
    start = $realtime;
    half_cycles = 0;
    forever begin
      core_clk = ~core_clk;
      half_cycles++;
      step = start + half_cycles * CORE_PERIOD / 2.0 - $realtime;
      step = $floor(step * 1000.0 + 0.5) / 1000.0;
      #(step);
    end
  end

  initial begin : register_clock
    #1.613;
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD / 2.0);
    end
  end

  // A stretch set by the test lengthens the next half period once, which
  // moves the test clock against the core clock between points.
  realtime tck_stretch = 0.0;

  initial begin : test_clock
    realtime stretch;
    #3.291;
    forever begin
      jtag_tck = ~jtag_tck;
      stretch = tck_stretch;
      tck_stretch = 0.0;
      #(JTAG_PERIOD / 2.0 + stretch);
    end
  end

  // ==========================================================================
  // Test access port
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR_SCAN, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR,
    EXIT2_DR, UPDATE_DR, SELECT_IR_SCAN, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_model    = TEST_LOGIC_RESET;
  realtime    tap_edge     = 0.0;
  realtime    capture_edge = 0.0;

  // TMS and TDI change after the falling edge, and TDO is taken at the rising edge.
  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    #2.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tap_edge = $realtime;
    tdo = jtag_tdo;
    if (tap_model == CAPTURE_DR) begin
      capture_edge = tap_edge;
    end
    tap_model = tap_next(tap_model, tms);
  endtask

  task automatic tap_moves(input string tms);
    bit tdo;
    for (int index = 0; index < tms.len(); index++) begin
      tap_cycle(tms[index] == "1", 1'b0, tdo);
    end
  endtask

  // One step, repeated until TDO matches or its poll limit is reached
  task automatic run_step(input tap_step_t step, output logic [31:0] captured, output bit matched);
    logic [31:0] mask;
    bit          tdo;
    int          passes;

    mask = (step.length >= 32) ? '1 : ((32'd1 << step.length) - 1);
    passes = 0;
    do begin
      captured = '0;
      tap_moves(step.tms_before);
      for (int index = 0; index < step.length; index++) begin
        tap_cycle(index == step.length - 1, step.tdi[index], tdo);
        captured[index] = tdo;
      end
      tap_moves(step.tms_after);
      captured &= mask;
      passes++;
      matched = captured === (step.tdo & mask);
    end while (!matched && passes < step.polls);
  endtask

  // ==========================================================================
  // One point
  // ==========================================================================

  int errors = 0;

  // The TAP is reset with a new test clock phase and the sequence is run up
  // to status_read, which leaves a passing run with MBIST_STATUS selected.
  // The core reset is then placed against the next capture edge, which is
  // five rising edges after status_read ends.
  task automatic run_point(input int point, input realtime offset, output logic [27:0] status,
                           output realtime phase);
    logic [31:0] captured;
    bit          matched;
    realtime     planned;
    realtime     fall;

    @(negedge jtag_tck);
    #2.0;
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    tck_stretch = $urandom_range(STRETCH_PS) / 1000.0;
    #(TRST_LENGTH);
    jtag_trst_n = 1'b1;
    tap_model = TEST_LOGIC_RESET;

    for (int index = 0; index < STEPS; index++) begin
      run_step(steps[index], captured, matched);
      if (!matched) begin
        errors++;
        $error("STATUS RESET point %0d: step %s reads %0h, expected %0h", point, steps[index].name,
               captured, steps[index].tdo);
      end
    end
    if (tap_model != RUN_TEST_IDLE) begin
      errors++;
      $error("STATUS RESET point %0d: the sequence ends in state %s", point, tap_model.name());
    end

    // Fall of core_rst_n, rounded to the picosecond
    planned = tap_edge + 5 * JTAG_PERIOD;
    fall = $floor((planned - offset) * 1000.0 + 0.5) / 1000.0;
    phase = planned - CORE_PERIOD * $floor(planned / CORE_PERIOD);
    fork
      begin
        #(fall - $realtime);
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
    join_none

    run_step(probe, captured, matched);
    status = captured[27:0];
    if (capture_edge < planned - 0.0005 || capture_edge > planned + 0.0005) begin
      errors++;
      $error("STATUS RESET point %0d: capture at %.3f ns, planned at %.3f ns", point, capture_edge, planned);
    end
    wait (core_rst_n === 1'b1);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  function automatic string placement(input realtime offset);
    if (offset < 0.0) begin
      return $sformatf("%.1f ns after the capture edge", -offset);
    end
    return $sformatf("%.1f ns before the capture edge", offset);
  endfunction

  // Offsets run from EARLIEST before the capture edge to a few nanoseconds
  // after it. The step is no divisor of the core period, so the fall of
  // core_rst_n meets the core clock in every phase across the sweep.
  initial begin : test
    int           points;
    int           passes;
    int           clears;
    int           wrong;
    realtime      offset;
    realtime      phase;
    logic [27:0]  status;

    points = 0;
    passes = 0;
    clears = 0;
    wrong = 0;
    #200.3;
    core_rst_n = 1'b1;
    #1.4;
    reg_rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    for (int point = 0; point < POINTS; point++) begin
      offset = EARLIEST - point * OFFSET_STEP;
      run_point(point, offset, status, phase);
      points++;
      $display("STATUS POINT %0d: core_rst_n falls %s, test clock phase %.3f ns, captured 28'h%07h",
               point, placement(offset), phase, status);
      if (status === STATUS_PASS) begin
        passes++;
      end else if (status === STATUS_CLEARED) begin
        clears++;
      end else begin
        wrong++;
        $error("STATUS RESET capture 28'h%07h with core_rst_n falling %s (point %0d)",
               status, placement(offset), point);
      end
    end

    $display("STATUS RESET %0d engines: %0d points, %0d read 28'h0000003, %0d read 28'h0000000, %0d other",
             ENGINES, points, passes, clears, wrong);
    if (points != POINTS) begin
      errors++;
      $error("STATUS RESET %0d of %0d points ran", points, POINTS);
    end
    if (passes == 0 || clears == 0) begin
      errors++;
      $error("STATUS RESET the sweep does not straddle the window: %0d passes, %0d clears", passes, clears);
    end
    if (wrong != 0 || errors != 0) begin
      $display("STATUS RESET FAIL %0d of %0d points, %0d other errors", wrong, points, errors);
      $fatal(1, "STATUS RESET FAIL");
    end
    $display("STATUS RESET PASS %0d points", points);
    $finish;
  end

endmodule
