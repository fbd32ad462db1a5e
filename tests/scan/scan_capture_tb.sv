// ============================================================================
// scan_capture_tb.sv    Capture test of every scan flop in the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  // Chains, polarities and pin values come from the scan view, the clock
  // and gate of each flop from the netlist, and the targeted loads, which
  // open and close every gate, from the enable logic of the netlist.
  `include "scan_chains.svh"
  `include "capture_settings.svh"

  localparam string CLOCK_NAME [2] = '{"core_clk", "reg_clk"};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [31:0] smp_data = '0;
  logic [3:0]  smp_dec = '0;
  logic [4:0]  smp_zone = '0;
  logic        smp_sector = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        tap_ready = 1'b0;
  logic        tap_valid;
  logic [4:0]  tap_zone;
  logic [6:0]  tap_ctx;
  logic [63:0] tap_data;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        jtag_tck = 1'b0;
  logic        jtag_trst_n = SETUP_TRST_N;
  logic        jtag_tms = 1'b0;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        scan_en = SHIFT_SCAN_EN;
  logic        scan_mode = SETUP_SCAN_MODE;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  urtite_mnt dut (.*);

  // cell_qn, cell_d and cell_clk[FIRST[k] + p] are pins of the flop at
  // position p of chain k. gate_enable[g] is ENA | scan_en of clock gate g,
  // and bit 0 stands for an ungated clock.
  `include "scan_cells.svh"
  `include "capture_cells.svh"

  // ==========================================================================
  // State
  // ==========================================================================

  int   core_patterns = 4;
  int   reg_patterns = 2;
  int   patterns;
  bit   pulse_clock [];
  int   pattern_target [];

  // Targeted loads in shift order, and masks and values of the free inputs
  // and of the gate states that each load aims at
  int                    targeted = 0;
  logic [MAX_LENGTH-1:0] target_load [TARGET_CAPACITY*CHAINS];
  logic [INPUT_BITS-1:0] target_input [2*TARGET_CAPACITY];
  logic [GATES:0]        target_gate [2*TARGET_CAPACITY];
  logic                  target_clock [TARGET_CAPACITY];
  int                    aim_wrong;
  int                    aim_first;

  logic sent [CHAINS][MAX_LENGTH];
  logic loaded [CELLS];
  logic expected [CELLS];
  logic sampled [CELLS];
  bit   pulsed [CELLS];
  logic gate_open [GATES+1];

  int   failures = 0;
  int   load_wrong;
  int   load_first;
  int   clock_wrong;
  int   clock_first;
  int   capture_wrong;
  int   capture_first;
  int   unload_wrong;
  int   unload_first;
  int   unload_bits;
  int   pulsed_count;
  int   gated_count;
  int   changed_count;
  int   changed_total = 0;
  int   changed_by_clock [2] = '{0, 0};
  int   unloaded_total = 0;

  // Gates and gated flops seen passing and blocking a capture edge, and
  // shown doing it by a flop whose D differed from its loaded value
  int   gate_passed [GATES+1];
  int   gate_blocked [GATES+1];
  int   gate_passed_shown [GATES+1];
  int   gate_blocked_shown [GATES+1];
  bit   flop_passed [CELLS];
  bit   flop_blocked [CELLS];
  bit   flop_passed_shown [CELLS];
  bit   flop_blocked_shown [CELLS];
  bit   shown_now [GATES+1];

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The TAP is off the chains, so it is reset first and then held.
  task automatic setup();
    repeat (SETUP_PULSES) begin
      #(SETUP_PERIOD / 2) jtag_tck = 1'b1;
      #(SETUP_PERIOD / 2) jtag_tck = 1'b0;
    end
    if (jtag_tdo !== 1'b0) begin
      $display("FAIL setup: jtag_tdo is %b after the TAP reset, expected 0", jtag_tdo);
      failures++;
    end
  endtask

  task automatic free_inputs();
    smp_data = $urandom;
    smp_dec = 4'($urandom);
    smp_zone = 5'($urandom);
    smp_sector = 1'($urandom);
    core_rst_n = 1'($urandom);
    tap_ready = 1'($urandom);
    reg_rst_n = 1'($urandom);
    reg_req = 1'($urandom);
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    jtag_tms = 1'($urandom);
    jtag_tdi = 1'($urandom);
  endtask

  // Each shift cycle reads scan_out and changes the inputs a quarter period
  // after the falling edge. A chain shorter than MAX_LENGTH passes its first
  // bits straight through, so every chain is loaded in MAX_LENGTH cycles.
  // The unload of the last capture runs in the same cycles. A targeted
  // pattern takes its bits from the load file, any other pattern at random.
  task automatic shift(bit unload, int target);
    scan_mode = SHIFT_SCAN_MODE;
    scan_en = SHIFT_SCAN_EN;
    jtag_trst_n = SHIFT_TRST_N;
    jtag_tck = SHIFT_TCK;
    unload_wrong = 0;
    unload_bits = 0;
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload && cycle < LENGTH[chain]) begin
          int flop = FIRST[chain] + LENGTH[chain] - 1 - cycle;
          unload_bits++;
          if (scan_out[chain] !== (expected[flop] ^ UNLOAD[flop])) begin
            if (unload_wrong == 0) begin
              unload_first = flop;
            end
            unload_wrong++;
          end
        end
        if (target >= 0) begin
          sent[chain][cycle] = target_load[target*CHAINS + chain][cycle];
        end else begin
          sent[chain][cycle] = 1'($urandom);
        end
        scan_in[chain] = sent[chain][cycle];
      end
      free_inputs();
      #(PERIOD / 4);
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end
    #(PERIOD / 4);
  endtask

  // The flop at position p stores the bit sent MAX_LENGTH - 1 - p cycles
  // into the load, inverted where the view gives LOAD.
  task automatic check_load();
    load_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int flop = FIRST[chain] + position;
        loaded[flop] = sent[chain][MAX_LENGTH - 1 - position] ^ LOAD[flop];
        if (cell_qn[flop] !== ~loaded[flop]) begin
          if (load_wrong == 0) begin
            load_first = flop;
          end
          load_wrong++;
        end
      end
    end
  endtask

  // The expected edges come from the traced clock of each flop and from the
  // enable that its gate holds, sampled while the clock is still low.
  task automatic capture(bit clock, int target);
    scan_mode = CAPTURE_SCAN_MODE;
    scan_en = CAPTURE_SCAN_EN;
    jtag_trst_n = CAPTURE_TRST_N;
    jtag_tck = CAPTURE_TCK;
    free_inputs();
    if (target >= 0) begin
      set_inputs(target_input[2*target], target_input[2*target + 1]);
    end
    #(PERIOD / 4);

    // Expected states, and the gates as the targeted load meant them
    aim_wrong = 0;
    for (int gate = 0; gate <= GATES; gate++) begin
      gate_open[gate] = gate_enable[gate];
      if (target >= 0 && target_gate[2*target][gate] && gate_open[gate] !== target_gate[2*target + 1][gate]) begin
        if (aim_wrong == 0) begin
          aim_first = gate;
        end
        aim_wrong++;
      end
    end
    pulsed_count = 0;
    gated_count = 0;
    changed_count = 0;
    for (int flop = 0; flop < CELLS; flop++) begin
      sampled[flop] = cell_d[flop];
      pulsed[flop] = CELL_CLOCK[flop] == clock && gate_open[CELL_GATE[flop]] === 1'b1;
      expected[flop] = pulsed[flop] ? sampled[flop] : loaded[flop];
      pulsed_count += int'(pulsed[flop]);
      gated_count += int'(CELL_CLOCK[flop] == clock && !pulsed[flop]);
      changed_count += int'(expected[flop] !== loaded[flop]);
    end
    count_gates(clock);

    // Single pulse
    if (clock == 0) begin
      core_clk = 1'b1;
    end else begin
      reg_clk = 1'b1;
    end
    #(CAPTURE_PERIOD[clock] / 2);

    // Clock pins at mid-pulse
    clock_wrong = 0;
    for (int flop = 0; flop < CELLS; flop++) begin
      if (cell_clk[flop] !== pulsed[flop]) begin
        if (clock_wrong == 0) begin
          clock_first = flop;
        end
        clock_wrong++;
      end
    end
    core_clk = 1'b0;
    reg_clk = 1'b0;
    #(CAPTURE_PERIOD[clock] / 2);

    // Captured states
    capture_wrong = 0;
    for (int flop = 0; flop < CELLS; flop++) begin
      if (cell_qn[flop] !== ~expected[flop]) begin
        if (capture_wrong == 0) begin
          capture_first = flop;
        end
        capture_wrong++;
      end
    end
  endtask

  // The free inputs are one vector in this order, as the pattern plan has it.
  task automatic set_inputs(logic [INPUT_BITS-1:0] mask, logic [INPUT_BITS-1:0] value);
    logic [INPUT_BITS-1:0] current;
    current = {smp_data, smp_dec, smp_zone, smp_sector, core_rst_n, tap_ready, reg_rst_n, reg_req, reg_we,
               reg_addr, reg_wdata, jtag_tms, jtag_tdi};
    current = (current & ~mask) | (value & mask);
    {smp_data, smp_dec, smp_zone, smp_sector, core_rst_n, tap_ready, reg_rst_n, reg_req, reg_we,
     reg_addr, reg_wdata, jtag_tms, jtag_tdi} = current;
  endtask

  // A gate on the pulsed clock passes or blocks the edge. It is shown doing
  // so when one of its flops has a D other than its loaded value, because
  // only then does the captured state tell the two apart.
  task automatic count_gates(bit clock);
    for (int gate = 1; gate <= GATES; gate++) begin
      shown_now[gate] = 1'b0;
    end
    for (int flop = 0; flop < CELLS; flop++) begin
      int gate = CELL_GATE[flop];
      if (gate != 0 && CELL_CLOCK[flop] == clock && sampled[flop] !== loaded[flop]) begin
        shown_now[gate] = 1'b1;
        if (pulsed[flop]) begin
          flop_passed_shown[flop] = 1'b1;
        end else begin
          flop_blocked_shown[flop] = 1'b1;
        end
      end
      if (gate != 0 && CELL_CLOCK[flop] == clock) begin
        if (pulsed[flop]) begin
          flop_passed[flop] = 1'b1;
        end else begin
          flop_blocked[flop] = 1'b1;
        end
      end
    end
    for (int gate = 1; gate <= GATES; gate++) begin
      if (GATE_CLOCK[gate] == clock) begin
        if (gate_open[gate] === 1'b1) begin
          gate_passed[gate]++;
          gate_passed_shown[gate] += int'(shown_now[gate]);
        end else begin
          gate_blocked[gate]++;
          gate_blocked_shown[gate] += int'(shown_now[gate]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The seed shuffles the order of the random core_clk and reg_clk
  // captures, and the targeted ones follow them.
  task automatic order_patterns();
    int random_patterns;
    void'($value$plusargs("core_patterns=%d", core_patterns));
    void'($value$plusargs("reg_patterns=%d", reg_patterns));
    void'($value$plusargs("targeted=%d", targeted));
    if (targeted > TARGET_CAPACITY) begin
      $fatal(1, "scan capture: %0d targeted patterns, room for %0d", targeted, TARGET_CAPACITY);
    end
    if (targeted > 0) begin
      $readmemh(LOAD_FILE, target_load, 0, targeted*CHAINS - 1);
      $readmemh(INPUT_FILE, target_input, 0, 2*targeted - 1);
      $readmemh(GATE_FILE, target_gate, 0, 2*targeted - 1);
      $readmemh(CLOCK_FILE, target_clock, 0, targeted - 1);
    end
    random_patterns = core_patterns + reg_patterns;
    patterns = random_patterns + targeted;
    pulse_clock = new[patterns + 1];
    pattern_target = new[patterns + 1];
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      pulse_clock[pattern] = pattern >= core_patterns;
      pattern_target[pattern] = -1;
    end
    for (int pattern = random_patterns - 1; pattern > 0; pattern--) begin
      int other = $urandom_range(pattern, 0);
      bit swap = pulse_clock[pattern];
      pulse_clock[pattern] = pulse_clock[other];
      pulse_clock[other] = swap;
    end
    for (int target = 0; target < targeted; target++) begin
      pulse_clock[random_patterns + target] = target_clock[target];
      pattern_target[random_patterns + target] = target;
    end
  endtask

  // Pattern n is loaded in shift n, captured, and unloaded in shift n + 1
  // while pattern n + 1 is loaded. The load of the last shift is checked
  // but not captured.
  initial begin
    order_patterns();
    setup();
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      shift(pattern > 0, pattern_target[pattern]);
      if (pattern > 0) begin
        report(pattern - 1);
      end
      check_load();
      if (pattern < patterns) begin
        capture(pulse_clock[pattern], pattern_target[pattern]);
      end else if (load_wrong != 0) begin
        $display("FAIL final load: wrong in %0d of %0d flops, the first %s",
                 load_wrong, CELLS, place(load_first));
        failures++;
      end
    end
    finish();
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic string place(int flop);
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      if (flop >= FIRST[chain]) begin
        return $sformatf("at chain %0d position %0d", chain, flop - FIRST[chain]);
      end
    end
    return "nowhere";
  endfunction

  // A pattern is reported once its unload is done, before the load of the
  // next pattern is checked.
  task automatic report(int pattern);
    string clock = pattern_target[pattern] >= 0 ? {CLOCK_NAME[pulse_clock[pattern]], " targeted"}
                                                : CLOCK_NAME[pulse_clock[pattern]];
    string counts = $sformatf("%0d flops pulsed, %0d gated off, %0d held, %0d changed, %0d bits unloaded",
                              pulsed_count, gated_count, CELLS - pulsed_count, changed_count, unload_bits);
    int wrong = 0;

    if (load_wrong != 0) begin
      $display("FAIL pattern %0d load: wrong in %0d of %0d flops, the first %s",
               pattern, load_wrong, CELLS, place(load_first));
      wrong++;
    end
    if (clock_wrong != 0) begin
      $display("FAIL pattern %0d %s: clock level at mid-pulse other than traced in %0d of %0d flops, the first %s",
               pattern, clock, clock_wrong, CELLS, place(clock_first));
      wrong++;
    end
    if (capture_wrong != 0) begin
      $display("FAIL pattern %0d %s: capture wrong in %0d of %0d flops, the first %s (pulsed %0d, D %b, loaded %b)",
               pattern, clock, capture_wrong, CELLS, place(capture_first), pulsed[capture_first],
               sampled[capture_first], loaded[capture_first]);
      wrong++;
    end
    if (aim_wrong != 0) begin
      $display("FAIL pattern %0d %s: %0d gates not as the load meant them, the first %s",
               pattern, clock, aim_wrong, GATE_NAME[aim_first]);
      wrong++;
    end
    if (unload_wrong != 0) begin
      $display("FAIL pattern %0d %s: unload wrong in %0d of %0d bits, the first from the flop %s",
               pattern, clock, unload_wrong, unload_bits, place(unload_first));
      wrong++;
    end
    if (wrong == 0) begin
      $display("PASS pattern %0d %s: %s", pattern, clock, counts);
    end else begin
      $display("FAIL pattern %0d %s: %s", pattern, clock, counts);
    end
    failures += wrong;
    changed_total += changed_count;
    changed_by_clock[pulse_clock[pattern]] += changed_count;
    unloaded_total += unload_bits;
  endtask

  // Every gate must be seen passing and blocking an edge of its clock at
  // least once. Either way is checked at the clock pin of each flop behind
  // it at mid-pulse and by the captured state. A flop whose D differs from
  // its load shows the way in the state as well. Where every flop of a bank
  // keeps its own load condition, D equals Q whenever the gate is closed,
  // so a blocked edge shows at the clock pins alone.
  task automatic judge_gates();
    int gated = 0;
    int both = 0;
    int passed = 0;
    int blocked = 0;
    int passed_shown = 0;
    int blocked_shown = 0;
    int gates_passed = 0;
    int gates_blocked = 0;
    for (int flop = 0; flop < CELLS; flop++) begin
      if (CELL_GATE[flop] != 0) begin
        gated++;
        passed += int'(flop_passed[flop]);
        blocked += int'(flop_blocked[flop]);
        passed_shown += int'(flop_passed_shown[flop]);
        blocked_shown += int'(flop_blocked_shown[flop]);
      end
    end
    for (int gate = 1; gate <= GATES; gate++) begin
      gates_passed += int'(gate_passed[gate] > 0);
      gates_blocked += int'(gate_blocked[gate] > 0);
      $display("GATE %s on %s: passed %0d captures (%0d with a flop taking a new D), blocked %0d (%0d with a flop keeping its load against another D)",
               GATE_NAME[gate], CLOCK_NAME[GATE_CLOCK[gate]], gate_passed[gate], gate_passed_shown[gate],
               gate_blocked[gate], gate_blocked_shown[gate]);
      if (gate_passed[gate] > 0 && gate_blocked[gate] > 0) begin
        both++;
      end else begin
        $display("FAIL gate %s: seen passing in %0d and blocking in %0d captures", GATE_NAME[gate],
                 gate_passed[gate], gate_blocked[gate]);
        failures++;
      end
    end
    $display("SCAN GATES: %0d of %0d gates seen both passing and blocking (%0d passing, %0d blocking); of %0d gated flops, %0d seen passing (%0d taking a new D) and %0d seen blocking (%0d keeping their load against another D)",
             both, GATES, gates_passed, gates_blocked, gated, passed, passed_shown, blocked, blocked_shown);
  endtask

  // A capture that changes no flop shows nothing, so each clock must change
  // some over the run.
  task automatic finish();
    judge_gates();
    if ((core_patterns > 0 && changed_by_clock[0] == 0) || (reg_patterns > 0 && changed_by_clock[1] == 0)) begin
      $display("FAIL captures: %0d flops changed on core_clk and %0d on reg_clk", changed_by_clock[0], changed_by_clock[1]);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "scan capture: %0d checks failed over %0d patterns", failures, patterns);
    end
    $display("SCAN CAPTURE PASS: %0d patterns (%0d random on core_clk, %0d random on reg_clk, %0d targeted), %0d flops checked in each, %0d changed by capture, %0d bits unloaded",
             patterns, core_patterns, reg_patterns, targeted, CELLS, changed_total, unloaded_total);
    $finish;
  endtask

endmodule
