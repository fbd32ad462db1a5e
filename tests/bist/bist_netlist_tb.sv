// ============================================================================
// bist_netlist_tb.sv    March C- through the TAP on the netlist
// ============================================================================

`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam realtime     CORE_PERIOD     = 0.7407;
  localparam realtime     REG_PERIOD      = 10.0;
  localparam realtime     JTAG_PERIOD     = 20.0;
  localparam int          MACROS          = 26;
  localparam int          SWEEP_CYCLES    = 2565;
  localparam int          CYCLE_LIMIT     = 30000;
  localparam int          WATCHDOG_CYCLES = 40000;
  localparam int          POLL_CYCLES     = 5;
  localparam int          QUIET_CYCLES    = 2500;
  localparam int          MARCH_READS     = 5;
  localparam int          MARCH_ONES      = 2;

  // ==========================================================================
  // BIST sequence
  // ==========================================================================

  // TMS is listed in time order. In a shift, TMS is 0 on every bit but the
  // last, and TDI and TDO run from bit 0. TDI is 0 outside the shifts. A step
  // with a poll limit above 1 repeats until TDO matches.
  // scripts/check_bist_sequence.py holds this table to the sequence table of
  // the interface specification, so change both together.
  typedef struct {
    string       name;
    string       start_state;
    string       tms_before;
    string       scan;
    int          length;
    logic [31:0] tdi;
    logic [31:0] tdo;
    string       tms_after;
    string       end_state;
    int          polls;
  } tap_step_t;

  localparam int STEPS = 11;

  tap_step_t steps [STEPS] = '{
    '{"reset_hold",          "Test-Logic-Reset", "111",    "none", 0,  '0,            '0,            "",   "Test-Logic-Reset", 1},
    '{"idcode_read",         "Test-Logic-Reset", "00100",  "DR",   32, 32'h0000_0000, 32'h1A7E_1003, "10", "Run-Test/Idle",    1},
    '{"ctrl_instruction",    "Run-Test/Idle",    "001100", "IR",   4,  4'b1000,       4'b0001,       "10", "Run-Test/Idle",    1},
    '{"run_level_high",      "Run-Test/Idle",    "00100",  "DR",   1,  1'b1,          1'b0,          "10", "Run-Test/Idle",    1},
    '{"status_instruction",  "Run-Test/Idle",    "001100", "IR",   4,  4'b1001,       4'b0001,       "10", "Run-Test/Idle",    1},
    '{"done_poll",           "Run-Test/Idle",    "100",    "DR",   1,  1'b0,          1'b1,          "1",  "Update-DR",        40},
    '{"status_read",         "Update-DR",        "000100", "DR",   28, 28'h000_0000,  28'h000_0003,  "10", "Run-Test/Idle",    1},
    '{"release_instruction", "Run-Test/Idle",    "001100", "IR",   4,  4'b1000,       4'b0001,       "10", "Run-Test/Idle",    1},
    '{"run_level_low",       "Run-Test/Idle",    "00100",  "DR",   1,  1'b0,          1'b1,          "10", "Run-Test/Idle",    1},
    '{"clear_instruction",   "Run-Test/Idle",    "001100", "IR",   4,  4'b1001,       4'b0001,       "10", "Run-Test/Idle",    1},
    '{"status_cleared",      "Run-Test/Idle",    "00100",  "DR",   28, 28'h000_0000,  28'h000_0000,  "10", "Run-Test/Idle",    1}
  };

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

  urtite_mnt dut (.*);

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

  initial begin : test_clock
    #3.291;
    forever begin
      jtag_tck = ~jtag_tck;
      #(JTAG_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %s (core cycle %0d)", message, core_cycle);
  endfunction

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $fatal(1, "BIST NETLIST FAIL: no result after %0d core cycles", WATCHDOG_CYCLES);
  end

  function automatic void finish_bench();
    if (errors != 0) begin
      $fatal(1, "BIST NETLIST FAIL: %0d errors", errors);
    end
    $display("BIST NETLIST PASS: %0d macros", MACROS);
    $finish;
  endfunction

  // ==========================================================================
  // Macro models
  // ==========================================================================

  bit stuck_enabled = 1'b0;
  int stuck_macro   = 0;
  int stuck_address = 0;
  int stuck_bit     = 0;
  int stuck_value   = 0;
  bit counting      = 1'b0;
  int one_writes [MACROS];
  int reads      [MACROS];

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      one_writes[macro] = 0;
      reads[macro] = 0;
    end
  end

  // The include holds, for each macro instance of the netlist in fail-map
  // order, its name and shape, counters of its reads and of its writes of
  // all ones, its stuck cell and a count of its nonzero words.
  `include "bist_macros.svh"

  // A stuck cell is given as +stuck_macro=N (fail-map index), +stuck_address,
  // +stuck_bit and +stuck_value. The include writes the value into that bit
  // of the model's storage at every falling core clock edge.
  task automatic read_stuck_cell();
    if (!$value$plusargs("stuck_macro=%d", stuck_macro)) return;
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    if (stuck_macro < 0 || stuck_macro >= MACROS) begin
      $fatal(1, "BIST NETLIST FAIL: stuck cell in macro %0d, which does not exist", stuck_macro);
    end
    if (stuck_address < 0 || stuck_address >= MACRO_WORDS[stuck_macro] || stuck_bit < 0
        || stuck_bit >= MACRO_BITS[stuck_macro] || stuck_value < 0 || stuck_value > 1) begin
      $fatal(1, "BIST NETLIST FAIL: stuck cell at word %0d bit %0d value %0d lies outside %s",
             stuck_address, stuck_bit, stuck_value, MACRO_NAMES[stuck_macro]);
    end
    stuck_enabled = 1'b1;
    $display("BIST NETLIST stuck cell: %s word %0d bit %0d at %0d",
             MACRO_NAMES[stuck_macro], stuck_address, stuck_bit, stuck_value);
  endtask

  // With a stuck cell, the status read must show done, no pass, and the fail
  // bit of that macro alone.
  function automatic logic [31:0] expected_tdo(input tap_step_t step);
    if (stuck_enabled && step.name == "status_read") begin
      return (32'd1 << (2 + stuck_macro)) | 32'd1;
    end
    return step.tdo;
  endfunction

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

  function automatic string state_name(input tap_state_t state);
    case (state)
      TEST_LOGIC_RESET: return "Test-Logic-Reset";
      RUN_TEST_IDLE:    return "Run-Test/Idle";
      SELECT_DR_SCAN:   return "Select-DR-Scan";
      CAPTURE_DR:       return "Capture-DR";
      SHIFT_DR:         return "Shift-DR";
      EXIT1_DR:         return "Exit1-DR";
      PAUSE_DR:         return "Pause-DR";
      EXIT2_DR:         return "Exit2-DR";
      UPDATE_DR:        return "Update-DR";
      SELECT_IR_SCAN:   return "Select-IR-Scan";
      CAPTURE_IR:       return "Capture-IR";
      SHIFT_IR:         return "Shift-IR";
      EXIT1_IR:         return "Exit1-IR";
      PAUSE_IR:         return "Pause-IR";
      EXIT2_IR:         return "Exit2-IR";
      default:          return "Update-IR";
    endcase
  endfunction

  // The TAP is held in Test-Logic-Reset with TMS high from power-up, so the
  // model starts there.
  tap_state_t tap_model  = TEST_LOGIC_RESET;
  realtime    tap_edge   = 0.0;
  int         tck_cycles = 0;

  // TMS and TDI change after the falling edge, and TDO is taken at the rising edge.
  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    #2.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tap_edge = $realtime;
    tdo = jtag_tdo;
    tap_model = tap_next(tap_model, tms);
    tck_cycles++;
  endtask

  task automatic tap_moves(input string tms);
    bit tdo;
    for (int index = 0; index < tms.len(); index++) begin
      tap_cycle(tms[index] == "1", 1'b0, tdo);
    end
  endtask

  // One step of the sequence. The capture edge of its last pass is returned.
  task automatic run_step(input tap_step_t step, output int passes, output realtime capture);
    logic [31:0] captured;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          matched;
    bit          tdo;
    string       shift_state;
    string       unit;

    expected = expected_tdo(step);
    mask = (step.length >= 32) ? '1 : ((32'd1 << step.length) - 1);
    shift_state = (step.scan == "IR") ? "Shift-IR" : "Shift-DR";
    if (state_name(tap_model) != step.start_state) begin
      fail($sformatf("step %s starts in %s, expected %s", step.name, state_name(tap_model), step.start_state));
    end

    passes = 0;
    do begin
      captured = '0;
      tap_moves(step.tms_before);
      capture = tap_edge;
      if (step.length > 0 && state_name(tap_model) != shift_state) begin
        fail($sformatf("step %s reaches %s before its shift, expected %s",
                       step.name, state_name(tap_model), shift_state));
      end
      for (int index = 0; index < step.length; index++) begin
        tap_cycle(index == step.length - 1, step.tdi[index], tdo);
        captured[index] = tdo;
      end
      tap_moves(step.tms_after);
      passes++;
      matched = (captured & mask) === (expected & mask);
    end while (!matched && passes < step.polls);
    unit = (passes == 1) ? "pass" : "passes";

    if (state_name(tap_model) != step.end_state) begin
      fail($sformatf("step %s ends in %s, expected %s", step.name, state_name(tap_model), step.end_state));
    end
    if (!matched) begin
      fail($sformatf("step %s reads %0h on TDO after %0d passes, expected %0h",
                     step.name, captured & mask, passes, expected & mask));
    end
    $display("BIST NETLIST step %s: %0d test clock cycles, %0d %s, TDO %0h", step.name,
             (step.tms_before.len() + step.length + step.tms_after.len()) * passes, passes,
             unit, captured & mask);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin : test
    longint  start;
    int      cycles;
    int      passes;
    int      polls;
    realtime capture;
    realtime poll_capture;
    realtime run_update;

    read_stuck_cell();

    // Power-up resets, each longer than its minimum, with the clocks running
    #200.3;
    core_rst_n = 1'b1;
    #1.4;
    reg_rst_n = 1'b1;
    #1.9;
    jtag_trst_n = 1'b1;

    // With tap_ready low the refresh fills both tap tables and then waits, so
    // no functional access falls into the counts below.
    repeat (QUIET_CYCLES) @(posedge core_clk);

    start = core_cycle;
    polls = 0;
    for (int index = 0; index < STEPS; index++) begin
      if (steps[index].name == "run_level_high") begin
        counting = 1'b1;
      end

      run_step(steps[index], passes, capture);

      if (steps[index].name == "run_level_high") begin
        run_update = tap_edge;
      end
      if (steps[index].name == "done_poll") begin
        polls = passes;
        poll_capture = capture;
      end

      // Length and memories, checked before the run level falls
      if (steps[index].name == "status_read") begin
        counting = 1'b0;
        cycles = int'(core_cycle - start);
        $display("FIGURE bist_netlist_cycles %0d", cycles);
        $display("FIGURE bist_netlist_tck_cycles %0d", tck_cycles);
        $display("FIGURE bist_netlist_polls %0d", polls);
        if (cycles > CYCLE_LIMIT) begin
          fail($sformatf("bist_netlist_cycles %0d exceeds %0d", cycles, CYCLE_LIMIT));
        end
        check_sweep(run_update, poll_capture, polls);
        check_memories();
      end
    end
    $display("FIGURE bist_netlist_total_tck_cycles %0d", tck_cycles);

    finish_bench();
  end

  // The controller leaves idle two to three core cycles after Update-DR, and
  // done reaches a capture two to three test clock cycles after it rises,
  // plus up to one poll.
  task automatic check_sweep(input realtime run_update, input realtime capture, input int polls);
    realtime sweep_ns;
    realtime sweep_low;
    realtime sweep_high;
    sweep_ns = capture - run_update;
    sweep_low = (SWEEP_CYCLES + 2) * CORE_PERIOD + 2.0 * JTAG_PERIOD;
    sweep_high = (SWEEP_CYCLES + 4) * CORE_PERIOD + (3 + POLL_CYCLES - 1) * JTAG_PERIOD;
    $display("BIST NETLIST done captured %0.1f ns after Update-DR, %0d polls", sweep_ns, polls);
    if (polls < 2) begin
      fail("the first status poll already shows done");
    end
    if (sweep_ns <= sweep_low || sweep_ns > sweep_high) begin
      fail($sformatf("done captured %0.1f ns after Update-DR, outside %0.1f to %0.1f ns",
                     sweep_ns, sweep_low, sweep_high));
    end
  endtask

  // Every word of every macro is read five times and written with ones
  // twice, and the last write leaves it zero, apart from a cell stuck at 1.
  // Writes of zeros are not counted, because the initial sweeps of the
  // statistics banks and the accumulators write one word in the cycle before
  // BIST takes the macros.
  task automatic check_memories();
    for (int macro = 0; macro < MACROS; macro++) begin
      int nonzero;
      int expected_nonzero;
      nonzero = nonzero_words(macro);
      expected_nonzero = (stuck_enabled && macro == stuck_macro) ? stuck_value : 0;
      if (reads[macro] != MARCH_READS * MACRO_WORDS[macro]) begin
        fail($sformatf("%s takes %0d reads, expected %0d",
                       MACRO_NAMES[macro], reads[macro], MARCH_READS * MACRO_WORDS[macro]));
      end
      if (one_writes[macro] != MARCH_ONES * MACRO_WORDS[macro]) begin
        fail($sformatf("%s takes %0d writes of ones, expected %0d",
                       MACRO_NAMES[macro], one_writes[macro], MARCH_ONES * MACRO_WORDS[macro]));
      end
      if (nonzero != expected_nonzero) begin
        fail($sformatf("%s holds %0d nonzero words after the March, expected %0d",
                       MACRO_NAMES[macro], nonzero, expected_nonzero));
      end
    end
  endtask

endmodule
