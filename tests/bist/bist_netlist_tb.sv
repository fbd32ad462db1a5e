// ============================================================================
// bist_netlist_tb.sv    March C- through the TAP on the netlist
// ============================================================================

`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam realtime     CORE_PERIOD     = 0.7407;
  localparam realtime     REG_PERIOD      = 10.0;
  localparam realtime     JTAG_PERIOD     = 20.0;
  localparam int          MACROS          = 26;
  localparam int          STATUS_BITS     = 28;
  localparam int          SWEEP_CYCLES    = 2565;
  localparam int          CYCLE_LIMIT     = 30000;
  localparam int          WATCHDOG_CYCLES = 40000;
  localparam int          POLL_LIMIT      = 40;
  localparam int          POLL_CYCLES     = 5;
  localparam int          QUIET_CYCLES    = 2500;
  localparam int          MARCH_READS     = 5;
  localparam int          MARCH_ONES      = 2;
  localparam logic [31:0] IDCODE_VALUE    = 32'h0A7E_1003;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;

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

  // ==========================================================================
  // Test access port
  // ==========================================================================

  realtime tap_edge = 0.0;

  // TMS and TDI change after the falling edge, and TDO is taken at the rising edge.
  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    #2.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tap_edge = $realtime;
    tdo = jtag_tdo;
  endtask

  // One scan from Run-Test/Idle back to it. The first scan starts in
  // Test-Logic-Reset with three cycles of TMS high, as in the RTL testbench,
  // so that the two cycle counts compare.
  task automatic tap_scan(input bit instruction, input bit after_reset, input logic [31:0] value,
                          input int length, output logic [31:0] captured);
    bit tdo;
    captured = '0;

    if (after_reset) begin
      repeat (3) tap_cycle(1'b1, 1'b0, tdo);
    end
    repeat (2) tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_cycle(1'b1, 1'b0, tdo);
    end
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);

    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, value[index], tdo);
      captured[index] = tdo;
    end

    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 1'b0, {28'b0, code}, 4, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("instruction register captures %04b, expected %04b", captured[3:0], IR_CAPTURE));
    end
  endtask

  // Status polls with MBIST_STATUS loaded: Capture-DR, one shift for done,
  // Update-DR and Select-DR again, five test clock cycles a poll. The capture
  // edge of the last poll is returned.
  task automatic tap_poll_done(output int polls, output bit done, output realtime capture);
    bit tdo;
    polls = 0;
    done = 1'b0;
    tap_cycle(1'b1, 1'b0, tdo);
    do begin
      tap_cycle(1'b0, 1'b0, tdo);
      tap_cycle(1'b0, 1'b0, tdo);
      capture = tap_edge;
      tap_cycle(1'b1, 1'b0, tdo);
      done = tdo;
      tap_cycle(1'b1, 1'b0, tdo);
      polls++;
      if (!done && polls < POLL_LIMIT) begin
        tap_cycle(1'b1, 1'b0, tdo);
      end
    end while (!done && polls < POLL_LIMIT);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin : test
    logic [31:0] captured;
    logic [25:0] fail_map;
    longint      start;
    int          cycles;
    int          polls;
    bit          done;
    realtime     run_update;
    realtime     capture;
    realtime     sweep_ns;
    realtime     sweep_low;
    realtime     sweep_high;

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

    // IDCODE, the instruction after reset
    start = core_cycle;
    tap_scan(1'b0, 1'b1, '0, 32, captured);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %08h, expected %08h", captured, IDCODE_VALUE));
    end

    // Run level 1
    tap_instruction(IR_MBIST_CTRL);
    counting = 1'b1;
    tap_scan(1'b0, 1'b0, 32'd1, 1, captured);
    run_update = tap_edge;

    // Polls until done, then the whole status register
    tap_instruction(IR_MBIST_STATUS);
    tap_poll_done(polls, done, capture);
    if (!done) begin
      fail($sformatf("MBIST_STATUS shows no done after %0d polls", polls));
      finish_bench();
    end
    tap_scan(1'b0, 1'b0, '0, STATUS_BITS, captured);
    cycles = int'(core_cycle - start);
    counting = 1'b0;
    $display("FIGURE bist_netlist_cycles %0d", cycles);

    // Status
    fail_map = captured[27:2];
    if (captured[1:0] !== 2'b11) begin
      fail($sformatf("MBIST_STATUS done %b pass %b, expected both 1", captured[0], captured[1]));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (fail_map[macro] !== 1'b0) begin
        fail($sformatf("fail map bit %0d is set: %s", macro, MACRO_NAMES[macro]));
      end
    end
    if (cycles > CYCLE_LIMIT) begin
      fail($sformatf("bist_netlist_cycles %0d exceeds %0d", cycles, CYCLE_LIMIT));
    end

    // Sweep length. The controller leaves idle two to three core cycles after
    // Update-DR, and done reaches a capture two to three test clock cycles
    // after it rises, plus up to one poll.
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

    // Every word of every macro is read five times and written with ones
    // twice, and the last write leaves it zero. Writes of zeros are not
    // counted, because the initial sweeps of the statistics banks and the
    // accumulators write one word in the cycle before BIST takes the macros.
    for (int macro = 0; macro < MACROS; macro++) begin
      int nonzero;
      nonzero = nonzero_words(macro);
      if (reads[macro] != MARCH_READS * MACRO_WORDS[macro]) begin
        fail($sformatf("%s takes %0d reads, expected %0d",
                       MACRO_NAMES[macro], reads[macro], MARCH_READS * MACRO_WORDS[macro]));
      end
      if (one_writes[macro] != MARCH_ONES * MACRO_WORDS[macro]) begin
        fail($sformatf("%s takes %0d writes of ones, expected %0d",
                       MACRO_NAMES[macro], one_writes[macro], MARCH_ONES * MACRO_WORDS[macro]));
      end
      if (nonzero != 0) begin
        fail($sformatf("%s holds %0d nonzero words after the March", MACRO_NAMES[macro], nonzero));
      end
    end

    finish_bench();
  end

endmodule
