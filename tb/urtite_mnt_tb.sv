// ============================================================================
// urtite_mnt_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module urtite_mnt_tb;

  import mnt_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic [31:0] smp_data    = '0;
  logic [3:0]  smp_dec     = '0;
  logic [4:0]  smp_zone    = '0;
  logic        smp_sector  = 1'b0;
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

  urtite_mnt dut (
    .smp_data    (smp_data),
    .smp_dec     (smp_dec),
    .smp_zone    (smp_zone),
    .smp_sector  (smp_sector),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tap_ready   (tap_ready),
    .tap_valid   (tap_valid),
    .tap_zone    (tap_zone),
    .tap_ctx     (tap_ctx),
    .tap_data    (tap_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings and failure reporting
  // ==========================================================================

  localparam int     ERROR_LIMIT    = 12;
  localparam int     TRACE_DEPTH    = 24;
  localparam int     REG_TIMEOUT    = 2000;
  localparam int     MAX_FIELDS     = 64;
  localparam int     TABLE_RING     = 16;
  localparam realtime REG_PERIOD    = 10.0;
  localparam realtime JTAG_PERIOD   = 20.0;
  localparam realtime CORE_RESET_NS = 40.0;
  localparam realtime REG_RESET_NS  = 40.0;
  localparam realtime TAP_RESET_NS  = 80.0;
  localparam int     POLL_CYCLES    = 5;
  localparam string  CASES_FILE     = "tests/cases/engine_cases.hex";
  localparam int     CASES          = 6;
  localparam int     CASE_WORDS     = 393;

  string   test_name     = "workload";
  longint  seed_value    = 1;
  realtime core_period   = 0.7407;
  bit      trace_enabled = 1'b0;
  int      errors        = 0;
  longint  core_cycle    = 0;
  int      engines       = 0;
  string   trace_lines [TRACE_DEPTH];
  int      trace_count   = 0;

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  bit trace_dumped = 1'b0;

  function automatic void dump_trace();
    int first;
    if (trace_dumped) return;
    trace_dumped = 1'b1;
    first = trace_count > TRACE_DEPTH ? trace_count - TRACE_DEPTH : 0;
    $display("BENCH NOTE last register accesses before the first failure:");
    for (int index = first; index < trace_count; index++) begin
      $display("  %s", trace_lines[index % TRACE_DEPTH]);
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
  endfunction

  // Trace dump and error limit
  initial begin : failure_watch
    wait (errors > 0);
    dump_trace();
    wait (errors >= ERROR_LIMIT);
    $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
    $finish;
  end

  // Ends the run at once, because a wait that cannot end makes the rest meaningless.
  function automatic void fatal(input string message);
    fail(message);
    dump_trace();
    finish_bench();
  endfunction

  function automatic void note(input string message);
    $display("BENCH NOTE %s (core cycle %0d)", message, core_cycle);
  endfunction

  function automatic void trace(input string line);
    trace_lines[trace_count % TRACE_DEPTH] = line;
    trace_count++;
    if (trace_enabled) $display("TRACE %s", line);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  mnt_random  random_numbers;
  mnt_traffic generator;

  function automatic logic [31:0] random_word();
    return random_numbers.word();
  endfunction

  function automatic int random_below(input int limit);
    return random_numbers.below(limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return random_numbers.range(low, high);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges fall on whole picoseconds counted from the start, which keeps the
  // average period at period_ns; a fractional delay stalls the simulator.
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
      step = start + half_cycles * core_period / 2.0 - $realtime;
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

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit      monitors_armed  = 1'b0;
  bit      reg_abort       = 1'b0;
  bit      tap_abort       = 1'b0;
  bit      model_run_level = 1'b0;
  realtime core_reset_fall = 0.0;
  realtime reg_reset_fall  = 0.0;
  realtime reg_reset_rise  = 0.0;

  always @(negedge core_rst_n) core_reset_fall = $realtime;
  always @(negedge reg_rst_n) reg_reset_fall = $realtime;
  always @(posedge reg_rst_n) reg_reset_rise = $realtime;

  // The logic leaves a core reset at the second or third core_clk edge after
  // core_rst_n rises. The model ignores a field that rises up to edge 3, and no
  // test places a rise at edge 2 or 3, where either outcome is allowed.
  localparam int RESET_EXIT_EDGES = 3;

  int core_release_edges = 0;
  bit sampled_sector     = 1'b0;
  int sector_rise_edge   = 0;

  // Edges since core_rst_n rose, and the edge of the last sampled rise
  always @(posedge core_clk) begin : release_counter
    int edge_number;
    edge_number = core_rst_n ? core_release_edges + 1 : 0;
    if (smp_sector && !sampled_sector) sector_rise_edge = edge_number;
    sampled_sector = smp_sector;
    core_release_edges <= edge_number;
  end

  task automatic pulse_core_reset(input realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // The requester is reset with the register domain and drops its request.
  task automatic pulse_reg_reset(input realtime length);
    reg_abort = 1'b1;
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  task automatic pulse_tap_reset(input realtime length);
    tap_abort = 1'b1;
    model_run_level = 1'b0;
    jtag_trst_n = 1'b0;
    #(length);
    jtag_trst_n = 1'b1;
    tap_abort = 1'b0;
  endtask

  // Power-up resets
  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #100.0;
    monitors_armed = 1'b1;
    #100.3;
    core_rst_n = 1'b1;
    #1.4;
    reg_rst_n = 1'b1;
    #1.9;
    jtag_trst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  int          reg_requests      = 0;
  int          reg_served        = 0;
  bit          request_write     = 1'b0;
  logic [15:0] request_address   = '0;
  logic [31:0] request_data      = '0;
  logic [31:0] response_data     = '0;
  bit          response_complete = 1'b0;

  // Tests post a request and wait for the driver process below. One copy of the
  // handshake keeps the simulator's build small, since it inlines every task call.
  task automatic reg_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit completed);
    request_write = write;
    request_address = address;
    request_data = write_data;
    reg_requests++;
    wait (reg_served == reg_requests);
    read_data = response_data;
    completed = response_complete;
  endtask

  initial begin : register_driver
    int     cycles;
    longint start;
    string  operation;
    forever begin
      wait (reg_served != reg_requests);
      operation = request_write ? "write" : "read";
      response_data = '0;
      response_complete = 1'b0;

      // previous handshake closed
      cycles = 0;
      @(negedge reg_clk);
      while (reg_ack || reg_abort) begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > REG_TIMEOUT) fatal($sformatf("reg_ack stays high before the access to %04h", request_address));
      end

      // request until acknowledge or reset
      reg_we = request_write;
      reg_addr = request_address;
      reg_wdata = request_data;
      reg_req = 1'b1;
      start = core_cycle;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > REG_TIMEOUT) begin
          reg_req = 1'b0;
          fatal($sformatf("no reg_ack for the %s of %04h within %0d register cycles",
                          operation, request_address, REG_TIMEOUT));
        end
      end while (!reg_ack && !reg_abort);
      reg_req = 1'b0;
      if (reg_abort) begin
        trace($sformatf("cycle %0d %s %04h aborted by reg_rst_n", start, request_write ? "W" : "R", request_address));
      end else begin
        response_data = reg_rdata;
        response_complete = 1'b1;
        trace($sformatf("cycle %0d %s %04h %08h (%0d core cycles)", start, request_write ? "W" : "R",
                        request_address, request_write ? request_data : response_data, core_cycle - start));
      end
      reg_served = reg_requests;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    reg_transfer(1'b1, address, data, unused, completed);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_transfer(1'b0, address, '0, data, completed);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  bit          tap_sequence_aborted = 1'b0;
  int          tap_requests         = 0;
  int          tap_served           = 0;
  bit          tap_request_ir       = 1'b0;
  bit          tap_request_reset    = 1'b0;
  bit          tap_request_poll     = 1'b0;
  logic [31:0] tap_request_value    = '0;
  int          tap_request_length   = 0;
  logic [31:0] tap_response         = '0;
  realtime     tap_edge_time        = 0.0;
  realtime     tap_capture_time     = 0.0;
  int          tap_polls            = 0;

  // One scan from Run-Test/Idle back to it, stopped by jtag_trst_n. The controller
  // ignores three edges after jtag_trst_n, so a scan after it starts with three
  // cycles of TMS high, which keep it in Test-Logic-Reset.
  task automatic tap_shift(input bit instruction, input bit after_reset, input logic [31:0] value,
                           input int length, output logic [31:0] captured);
    tap_request_ir = instruction;
    tap_request_reset = after_reset;
    tap_request_value = value;
    tap_request_length = length;
    tap_requests++;
    wait (tap_served == tap_requests);
    captured = tap_response;
  endtask

  // TMS and TDI change after the falling edge, and TDO is taken at the rising edge.
  task automatic tap_cycle(input bit tms, input bit tdi, output logic tdo);
    @(negedge jtag_tck);
    #2.0;
    if (tap_abort) begin
      tap_sequence_aborted = 1'b1;
      jtag_tms = 1'b0;
      jtag_tdi = 1'b0;
    end else begin
      jtag_tms = tms;
      jtag_tdi = tdi;
    end
    @(posedge jtag_tck);
    tap_edge_time = $realtime;
    tdo = jtag_tdo;
  endtask

  initial begin : tap_driver
    logic [63:0] moves;
    int          count;
    logic        tdo;
    forever begin
      wait (tap_served != tap_requests);
      tap_response = '0;
      tap_sequence_aborted = 1'b0;

      // Status polls: Capture-DR, one shift for done, then Update-DR and Select-DR
      // again, five test clock cycles a poll.
      if (tap_request_poll) begin
        tap_polls = 0;
        tap_cycle(1'b1, 1'b0, tdo);
        do begin
          tap_cycle(1'b0, 1'b0, tdo);
          tap_cycle(1'b0, 1'b0, tdo);
          tap_capture_time = tap_edge_time;
          tap_cycle(1'b1, 1'b0, tdo);
          tap_response[0] = tdo;
          tap_cycle(1'b1, 1'b0, tdo);
          tap_polls++;
          if (!tap_response[0] && tap_polls < tap_request_length) tap_cycle(1'b1, 1'b0, tdo);
        end while (!tap_response[0] && tap_polls < tap_request_length && !tap_sequence_aborted);
        tap_cycle(1'b0, 1'b0, tdo);
      end else begin
        // TMS sequence
        moves = tap_request_ir ? 64'b001100 : 64'b00100;
        count = tap_request_ir ? 6 : 5;
        if (tap_request_reset) begin
          moves = moves | (64'b111 << count);
          count += 3;
        end
        for (int step = 0; step < count + tap_request_length + 2 && !tap_sequence_aborted; step++) begin
          bit tms;
          bit tdi;
          int bit_index;
          bit_index = step - count;
          if (step < count) begin
            tms = moves[count - 1 - step];
            tdi = 1'b0;
          end else if (bit_index < tap_request_length) begin
            tms = bit_index == tap_request_length - 1;
            tdi = tap_request_value[bit_index];
          end else begin
            tms = bit_index == tap_request_length;
            tdi = 1'b0;
          end
          tap_cycle(tms, tdi, tdo);
          if (step >= count && bit_index < tap_request_length) tap_response[bit_index] = tdo;
        end
      end
      tap_served = tap_requests;
    end
  end

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 1'b0, {28'b0, code}, 4, captured);
    if (!tap_sequence_aborted && captured[3:0] !== IR_CAPTURE) begin
      fail($sformatf("instruction register captures %04b, expected %04b", captured[3:0], IR_CAPTURE));
    end
  endtask

  task automatic tap_data_scan(input logic [31:0] value, input int length, output logic [31:0] captured);
    tap_shift(1'b0, 1'b0, value, length, captured);
  endtask

  // A scan without an instruction load follows a reset, which selects IDCODE.
  task automatic tap_check_idcode(input bit load_instruction, input string when);
    logic [31:0] captured;
    if (load_instruction) tap_instruction(IR_IDCODE);
    if (tap_sequence_aborted) return;
    tap_shift(1'b0, !load_instruction, '0, 32, captured);
    if (!tap_sequence_aborted && captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads %08h, expected %08h", when, captured, IDCODE_VALUE));
    end
  endtask

  task automatic bist_set_run(input bit level);
    logic [31:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    tap_data_scan({31'b0, level}, 1, unused);
    if (!tap_sequence_aborted) model_run_level = level;
  endtask

  task automatic bist_status(output logic [27:0] status);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data_scan('0, MBIST_STATUS_BITS, captured);
    status = captured[27:0];
  endtask

  // MBIST_STATUS must be the instruction. Ends at the first poll that shows done,
  // whose capture edge is left in tap_capture_time.
  task automatic bist_poll_done(input int poll_limit, output bit done);
    logic [31:0] captured;
    tap_request_poll = 1'b1;
    tap_shift(1'b0, 1'b0, '0, poll_limit, captured);
    tap_request_poll = 1'b0;
    done = captured[0];
  endtask

  // Controller model
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_model      = TAP_RESET;
  int         tap_free_edges = 0;

  // TDO check
  always @(posedge jtag_tck) begin : tdo_monitor
    if (!jtag_trst_n) begin
      tap_model = TAP_RESET;
      tap_free_edges = 0;
    end else if (tap_free_edges < 3) begin
      tap_model = TAP_RESET;
      tap_free_edges++;
    end else begin
      if (monitors_armed && tap_model != TAP_SHIFT_DR && tap_model != TAP_SHIFT_IR && jtag_tdo !== 1'b0) begin
        fail($sformatf("jtag_tdo is %b outside a shift state", jtag_tdo));
      end
      tap_model = tap_next(tap_model, jtag_tms);
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  bit last_ack = 1'b0;
  bit last_req = 1'b0;

  // reg_ack seen at an edge was loaded at the edge before, so it is judged
  // against reg_req as it was then.
  always @(posedge reg_clk) begin : register_monitor
    bit rose;
    bit fell;
    bit reg_reset_window;
    rose = reg_ack === 1'b1 && !last_ack;
    fell = reg_ack === 1'b0 && last_ack;
    reg_reset_window = !reg_rst_n || ($realtime - reg_reset_rise) < 4.0 * REG_PERIOD;
    if (monitors_armed) begin
      if (rose && !last_req && !reg_reset_window) fail("reg_ack rose without a request");
      if (rose && !core_rst_n && ($realtime - core_reset_fall) > 50.0) begin
        fail("reg_ack rose while the core is in reset");
      end
      if (fell && last_req && !reg_reset_window) fail("reg_ack fell while reg_req is high");
      if (!reg_rst_n && ($realtime - reg_reset_fall) > 45.0 && reg_ack !== 1'b0) begin
        fail("reg_ack high during reg_rst_n");
      end
      if (reg_rst_n && reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    end
    last_ack = reg_ack === 1'b1;
    last_req = reg_req === 1'b1;
  end

  // ==========================================================================
  // Samples: driver and reference model
  // ==========================================================================

  sample_cycle_t sample_script [$];
  bit            script_hold = 1'b0;

  // Reference settings
  logic [23:0] reference_target = TARGET_RESET[23:0];
  int          reference_shift  = 4;
  logic [63:0] deriv_words [LANES][CONTEXTS];
  bit          deriv_known [LANES][CONTEXTS];

  // Driven cycles, k at k % 8
  logic [3:0] history_decisions [8];
  logic       history_sector [8];
  logic [4:0] history_zone [8];
  logic       history_hold [8];
  int         history_residual [8][4];
  longint     driven_cycles = 0;
  bit         zone_started [ZONES];
  bit         driven_sector = 1'b0;
  longint     rise_cycle    = 0;

  // Reference counts
  longint sent_transitions   = 0;
  longint in_field_cycles    = 0;
  int     reference_field    = 0;
  bit     reference_tracking = 1'b0;
  int     reference_ends     = 0;
  int     reference_zone     = 0;
  int     field_unknown [MAX_FIELDS];
  int     field_hits [MAX_FIELDS][LANES][CONTEXTS];
  longint field_jitter_sum [MAX_FIELDS][CONTEXTS];
  longint field_width_sum [MAX_FIELDS][CONTEXTS];
  bit     square_seen [CONTEXTS];
  bit     square_varies [CONTEXTS];
  int     square_jitter [CONTEXTS];
  int     square_width [CONTEXTS];

  function automatic logic decision_at(input longint n);
    if (n < 0) return 1'b0;
    return history_decisions[int'((n >> 2) % 8)][int'(n % 4)];
  endfunction

  function automatic int residual_at(input longint n);
    if (n < 0) return 0;
    return history_residual[int'((n >> 2) % 8)][int'(n % 4)];
  endfunction

  function automatic void clear_squares();
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      square_seen[ctx] = 1'b0;
      square_varies[ctx] = 1'b0;
    end
  endfunction

  function automatic void record_transition(input int lane, input longint n, input int slot);
    logic [6:0] ctx;
    int         window [4];
    int         jitter_square;
    int         width_square;
    ctx = {decision_at(n - 4), decision_at(n - 3), decision_at(n - 2), decision_at(n),
           decision_at(n + 1), decision_at(n + 2), decision_at(n + 3)};
    sent_transitions++;
    field_hits[slot][lane][ctx]++;
    if (!deriv_known[lane][ctx]) begin
      field_unknown[slot]++;
      return;
    end

    // projections
    for (int j = 0; j < 4; j++) window[j] = residual_at(n - 2 + j);
    jitter_square = mnt_reference::projection_square(deriv_words[lane][ctx][31:0], window, reference_shift);
    width_square = mnt_reference::projection_square(deriv_words[lane][ctx][63:32], window, reference_shift);
    field_jitter_sum[slot][ctx] += longint'(jitter_square);
    field_width_sum[slot][ctx] += longint'(width_square);
    if (!square_seen[ctx]) begin
      square_seen[ctx] = 1'b1;
      square_jitter[ctx] = jitter_square;
      square_width[ctx] = width_square;
    end else if (square_jitter[ctx] != jitter_square || square_width[ctx] != width_square) begin
      square_varies[ctx] = 1'b1;
    end
  endfunction

  function automatic void open_field();
    int slot;
    reference_field++;
    slot = reference_field % MAX_FIELDS;
    field_unknown[slot] = 0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      for (int lane = 0; lane < LANES; lane++) field_hits[slot][lane][ctx] = 0;
      field_jitter_sum[slot][ctx] = 0;
      field_width_sum[slot][ctx] = 0;
    end
  endfunction

  // Transitions of centre cycle k, once cycle k + 1 is known. The sector mark
  // is sampled in reset and BIST hold too, so a field that is high when either
  // ends has no rise and is ignored up to its end.
  function automatic void reference_centre(input longint k);
    int slot;
    int index;
    index = int'(k % 8);
    if (history_hold[index]) begin
      reference_tracking = 1'b0;
      reference_zone = 0;
      return;
    end
    if (!history_sector[index]) begin
      if (reference_tracking) reference_ends++;
      reference_tracking = 1'b0;
      return;
    end
    if (!history_sector[int'((k - 1) % 8)]) begin
      open_field();
      reference_tracking = 1'b1;
      reference_zone = int'(history_zone[index]);
    end
    if (!reference_tracking) return;
    slot = reference_field % MAX_FIELDS;
    in_field_cycles++;
    for (int lane = 0; lane < LANES; lane++) begin
      longint n;
      n = 4 * k + lane;
      if (decision_at(n) != decision_at(n - 1)) record_transition(lane, n, slot);
    end
  endfunction

  function automatic void reference_cycle(input sample_cycle_t cycle);
    longint k;
    int     slot;
    k = driven_cycles;
    slot = int'(k % 8);
    history_decisions[slot] = cycle.decisions;
    history_sector[slot] = cycle.sector;
    history_zone[slot] = cycle.zone;
    history_hold[slot] = !core_rst_n || model_run_level || core_release_edges < RESET_EXIT_EDGES;
    for (int lane = 0; lane < LANES; lane++) begin
      longint m;
      m = 4 * k + lane;
      history_residual[slot][lane] = mnt_reference::residual(cycle.data[8 * lane +: 8], cycle.decisions[lane],
                                                             decision_at(m - 1), decision_at(m - 2),
                                                             reference_target);
    end
    driven_cycles = k + 1;
    if (k >= 2) reference_centre(k - 1);
  endfunction

  // Sample driver, on the falling edge
  always @(negedge core_clk) begin : sample_driver
    sample_cycle_t cycle;
    if (sample_script.size() != 0 && !script_hold) begin
      cycle = sample_script.pop_front();
      if (cycle.pause) script_hold = 1'b1;
    end else begin
      cycle.pause = 1'b0;
      cycle.sector = 1'b0;
      cycle.zone = smp_zone;
      cycle.decisions = {4{smp_dec[3]}};
      cycle.data = '0;
    end
    if (cycle.sector && !driven_sector) begin
      zone_started[cycle.zone] = 1'b1;
      rise_cycle = core_cycle;
    end
    driven_sector = cycle.sector;
    smp_sector = cycle.sector;
    smp_zone = cycle.zone;
    smp_dec = cycle.decisions;
    smp_data = cycle.data;
    reference_cycle(cycle);
  end

  // ==========================================================================
  // Samples: traffic generator
  // ==========================================================================

  bit background_traffic = 1'b0;

  function automatic void push_cycles(input traffic_kind_t kind, input bit sector, input int zone,
                                      input int count);
    for (int index = 0; index < count; index++) begin
      sample_script.push_back(generator.make_cycle(kind, sector, sector ? zone : random_below(ZONES)));
    end
  endfunction

  function automatic void push_field(input traffic_kind_t kind, input int zone, input int length,
                                     input int gap);
    push_cycles(kind, 1'b1, zone, length);
    push_cycles(kind, 1'b0, zone, gap);
  endfunction

  task automatic wait_script_done();
    while (sample_script.size() != 0) @(negedge core_clk);
    repeat (4) @(negedge core_clk);
  endtask

  always @(negedge core_clk) begin : background_generator
    if (background_traffic && sample_script.size() < 8) begin
      push_field(KIND_RANDOM, random_below(ZONES), random_range(40, 300), random_range(1, 60));
    end
  end

  // ==========================================================================
  // Tap stream: ready driver and monitor
  // ==========================================================================

  typedef enum int {
    READY_HIGH, READY_LOW, READY_RANDOM, READY_WORD_LOW, READY_SPARSE, READY_TOGGLE
  } ready_mode_t;

  ready_mode_t ready_mode    = READY_HIGH;
  int          ready_percent = 50;
  int          ready_stride  = 3;
  int          ready_phase   = 0;
  bit          ready_toggle  = 1'b0;

  logic [63:0] expected_words [ZONES][CONTEXTS];
  bit          expected_known [ZONES];

  bit          stream_abort_allowed = 1'b0;
  longint      last_core_reset_cycle = 0;
  int          core_reset_low_cycles = 0;
  bit          stall_pending   = 1'b0;
  logic [4:0]  stall_zone      = '0;
  logic [6:0]  stall_ctx       = '0;
  logic [63:0] stall_data      = '0;
  int          stream_next_ctx = 0;
  bit          stream_in_table = 1'b0;
  int          stream_zone     = 0;
  int          stream_mismatch = 0;
  logic [63:0] stream_words [CONTEXTS];
  int          tables_complete = 0;
  int          words_taken     = 0;
  int          table_zone_ring [TABLE_RING];
  logic [63:0] table_ring [TABLE_RING][CONTEXTS];

  function automatic bit choose_ready(input bit valid, input logic [6:0] ctx, input bit fresh);
    case (ready_mode)
      READY_LOW:      return 1'b0;
      READY_RANDOM:   return random_below(100) < ready_percent;
      READY_WORD_LOW: return !(valid && fresh);
      READY_SPARSE:   return !(valid && fresh && int'(ctx) % ready_stride == ready_phase);
      READY_TOGGLE: begin
        ready_toggle = !ready_toggle;
        return ready_toggle;
      end
      default:        return 1'b1;
    endcase
  endfunction

  function automatic void complete_table();
    int slot;
    slot = tables_complete % TABLE_RING;
    table_zone_ring[slot] = stream_zone;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) table_ring[slot][ctx] = stream_words[ctx];
    if (stream_zone != 0 && !zone_started[stream_zone]) begin
      fail($sformatf("tap table of zone %0d, but no field of that zone has started", stream_zone));
    end
    if (stream_mismatch != 0) begin
      fail($sformatf("tap table of zone %0d has %0d words that differ from the expected taps",
                     stream_zone, stream_mismatch));
    end
    tables_complete++;
    stream_in_table = 1'b0;
  endfunction

  function automatic void take_word(input logic [4:0] zone, input logic [6:0] ctx, input logic [63:0] data);
    words_taken++;
    if (int'(ctx) != stream_next_ctx) begin
      fail($sformatf("tap word of context %0d where context %0d was due", ctx, stream_next_ctx));
    end
    if (ctx == 0) begin
      stream_in_table = 1'b1;
      stream_zone = int'(zone);
      stream_mismatch = 0;
    end else if (int'(zone) != stream_zone) begin
      fail($sformatf("tap_zone changes from %0d to %0d inside a table", stream_zone, zone));
    end
    stream_words[ctx] = data;
    if (expected_known[zone] && data !== expected_words[zone][ctx]) begin
      if (stream_mismatch == 0) begin
        note($sformatf("first differing tap word: zone %0d context %0d reads %016h, expected %016h",
                       zone, ctx, data, expected_words[zone][ctx]));
      end
      stream_mismatch++;
    end
    stream_next_ctx = (int'(ctx) + 1) % CONTEXTS;
    if (ctx == 7'd127 && stream_in_table) complete_table();
  endfunction

  // Stream monitor, on the falling edge. A word read here moves at the next
  // rising edge if tap_ready is set high here.
  always @(negedge core_clk) begin : stream_monitor
    logic        valid_seen;
    logic [4:0]  zone_seen;
    logic [6:0]  ctx_seen;
    logic [63:0] data_seen;
    bit          ready_next;
    bit          window;
    valid_seen = tap_valid;
    zone_seen = tap_zone;
    ctx_seen = tap_ctx;
    data_seen = tap_data;
    if (!core_rst_n) begin
      last_core_reset_cycle = core_cycle;
      core_reset_low_cycles++;
    end else begin
      core_reset_low_cycles = 0;
    end
    window = stream_abort_allowed || (core_cycle - last_core_reset_cycle) < 8;
    ready_next = choose_ready(valid_seen === 1'b1, ctx_seen, !stall_pending);
    tap_ready = ready_next;

    if (monitors_armed) begin
      if (window) begin
        stall_pending = 1'b0;
        stream_next_ctx = 0;
        stream_in_table = 1'b0;
        if (core_reset_low_cycles > 6 && valid_seen !== 1'b0) fail("tap_valid high while the core is in reset");
      end else begin
        if (valid_seen !== 1'b0 && valid_seen !== 1'b1) fail("tap_valid unknown");
        if (stall_pending) begin
          if (valid_seen !== 1'b1) begin
            fail($sformatf("tap_valid dropped without a transfer of context %0d", stall_ctx));
          end else if (zone_seen !== stall_zone || ctx_seen !== stall_ctx || data_seen !== stall_data) begin
            fail($sformatf("stalled tap word changed: context %0d to %0d", stall_ctx, ctx_seen));
          end
        end
        if (valid_seen === 1'b1 && (core_cycle - last_core_reset_cycle) < 700) begin
          fail("tap_valid high before a refresh can have completed after reset");
        end
        if (valid_seen === 1'b1 && ready_next) take_word(zone_seen, ctx_seen, data_seen);
        stall_pending = valid_seen === 1'b1 && !ready_next;
        stall_zone = zone_seen;
        stall_ctx = ctx_seen;
        stall_data = data_seen;
      end
    end

    // no path from tap_ready
    #0.05;
    if (monitors_armed && !window && (tap_valid !== valid_seen || tap_ctx !== ctx_seen || tap_data !== data_seen)) begin
      fail("tap stream outputs change with tap_ready inside a cycle");
    end
  end

  task automatic wait_tables(input int count, input int limit_cycles, input string what);
    int target;
    int waited;
    target = tables_complete + count;
    waited = 0;
    while (tables_complete < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit_cycles) fatal($sformatf("no tap table within %0d cycles (%s)", limit_cycles, what));
    end
  endtask

  // Next table of a zone, by number
  task automatic wait_table_of_zone(input int zone, input int limit_cycles, output int number);
    int seen;
    int waited;
    seen = tables_complete;
    waited = 0;
    number = -1;
    while (number < 0) begin
      @(negedge core_clk);
      waited++;
      while (seen < tables_complete) begin
        if (number < 0 && table_zone_ring[seen % TABLE_RING] == zone) number = seen;
        seen++;
      end
      if (waited > limit_cycles) fatal($sformatf("no tap table of zone %0d within %0d cycles", zone, limit_cycles));
    end
  endtask

  // ==========================================================================
  // Expected contents
  // ==========================================================================

  logic [63:0] jitter_template = JIT_TEMPLATE_RESET;
  logic [63:0] width_template  = WID_TEMPLATE_RESET;
  logic [15:0] noise_floor     = FLOOR_RESET[15:0];
  logic [25:0] default_var     = DEFAULT_VAR_RESET[25:0];
  logic [25:0] model_stats [ZONES][CONTEXTS];
  logic [15:0] model_lfsr      = 16'hACE1;
  longint      model_folded    = 0;
  int          model_saturated = 0;

  function automatic logic [63:0] expected_tap(input logic [25:0] stats);
    return mnt_reference::engine_word(int'(stats[12:0]), int'(stats[25:13]), jitter_template, width_template, noise_floor);
  endfunction

  // After the initial sweeps
  function automatic void model_initial_sweep();
    logic [63:0] word;
    word = expected_tap(default_var);
    model_lfsr = 16'hACE1;
    for (int zone = 0; zone < ZONES; zone++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        model_stats[zone][ctx] = default_var;
        expected_words[zone][ctx] = word;
      end
      expected_known[zone] = 1'b1;
    end
  endfunction

  function automatic void forget_expected();
    for (int zone = 0; zone < ZONES; zone++) expected_known[zone] = 1'b0;
  endfunction

  function automatic void expect_zone(input int zone);
    for (int ctx = 0; ctx < CONTEXTS; ctx++) expected_words[zone][ctx] = expected_tap(model_stats[zone][ctx]);
    expected_known[zone] = 1'b1;
  endfunction

  // Fold of one field that no other overlaps
  function automatic void predict_fold(input int slot, input int zone, input int alpha, input int min_count);
    int mask;
    mask = (1 << alpha) - 1;
    if (field_unknown[slot] != 0) fail($sformatf("fold prediction: %0d transitions with unknown derivatives", field_unknown[slot]));
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      longint count;
      longint jitter_total;
      longint width_total;
      bit     stopped;
      int     jitter_mean;
      int     width_mean;
      count = 0;
      stopped = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (field_hits[slot][lane][ctx] > COUNT_LIMIT) begin
          stopped = 1'b1;
          count += COUNT_LIMIT;
        end else begin
          count += field_hits[slot][lane][ctx];
        end
      end
      jitter_total = field_jitter_sum[slot][ctx];
      width_total = field_width_sum[slot][ctx];
      if (stopped) begin
        if (square_varies[ctx]) fail($sformatf("fold prediction: context %0d stops at 4095 with varying squares", ctx));
        jitter_total = count * square_jitter[ctx];
        width_total = count * square_width[ctx];
      end
      model_folded += count;
      if (count >= (min_count > 1 ? min_count : 1)) begin
        logic [25:0] stored;
        int          jitter;
        int          width;
        jitter_mean = fold_mean(jitter_total, count);
        width_mean = fold_mean(width_total, count);
        if (jitter_total / count > VARIANCE_MAX) model_saturated++;
        if (width_total / count > VARIANCE_MAX) model_saturated++;
        stored = model_stats[zone][ctx];
        jitter = blend(int'(stored[12:0]), jitter_mean, int'(model_lfsr[7:0]) & mask, alpha);
        width = blend(int'(stored[25:13]), width_mean, int'(model_lfsr[15:8]) & mask, alpha);
        model_stats[zone][ctx] = {13'(width), 13'(jitter)};
        model_lfsr = lfsr_next(model_lfsr);
      end
    end
  endfunction

  function automatic int dropped_in_field(input int slot);
    int dropped;
    dropped = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (field_hits[slot][lane][ctx] > COUNT_LIMIT) dropped += field_hits[slot][lane][ctx] - COUNT_LIMIT;
      end
    end
    return dropped;
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int limit_cycles, input string what);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    read_status(status);
    while ((status & mask) != 0) begin
      if (core_cycle - start > limit_cycles) fatal($sformatf("%s still busy after %0d cycles", what, limit_cycles));
      read_status(status);
    end
  endtask

  task automatic wait_init();
    wait_status_clear(32'(1 << STATUS_INIT_BUSY), 4000, "initial sweeps");
  endtask

  // Two idle reads are needed, because a table can be handed over between them.
  task automatic wait_refresh_quiet();
    logic [31:0] mask;
    mask = 32'((1 << STATUS_REFRESH_BUSY) | (1 << STATUS_STREAM_BUSY));
    wait_status_clear(mask, 6000, "refresh and stream");
    repeat (20) @(negedge core_clk);
    wait_status_clear(mask, 6000, "refresh and stream");
  endtask

  task automatic wait_fold_idle();
    repeat (24) @(negedge core_clk);
    wait_status_clear(32'(1 << STATUS_FOLD_BUSY), 8000, "fold");
  endtask

  task automatic read_engines();
    logic [31:0] info;
    reg_read(REG_ENGINE_INFO, info);
    engines = int'(info[15:8]);
    if (engines < 2 || engines > 8) fatal($sformatf("ENGINE_INFO gives %0d engines, outside 2 to 8", engines));
  endtask

  // Time between tables
  function automatic int table_cycles();
    return mnt_reference::refresh_cycles(engines > 0 ? engines : 2, LATENCY_LIMIT) + 400;
  endfunction

  task automatic start_run();
    model_initial_sweep();
    power_up();
    wait_init();
    read_engines();
  endtask

  task automatic set_control(input logic [31:0] value);
    reg_write(REG_CONTROL, value);
  endtask

  task automatic set_target(input logic [23:0] value);
    reg_write(REG_TARGET, {8'b0, value});
    reference_target = value;
    generator.target = value;
  endtask

  task automatic set_shift(input int value);
    reg_write(REG_PROJECT, 32'(value));
    reference_shift = value;
  endtask

  task automatic set_fold(input int alpha, input int min_count);
    reg_write(REG_FOLD, 32'(alpha | (min_count << 4)));
  endtask

  task automatic write_derivative(input int lane, input int ctx, input logic [63:0] word);
    reg_write(deriv_address(lane, ctx, 0), word[31:0]);
    reg_write(deriv_address(lane, ctx, 1), word[63:32]);
    deriv_words[lane][ctx] = word;
    deriv_known[lane][ctx] = 1'b1;
  endtask

  task automatic write_stats(input int zone, input int ctx, input logic [25:0] data);
    reg_write(stats_address(zone, ctx), {6'b0, data});
    model_stats[zone][ctx] = data;
  endtask

  task automatic read_stats(input int zone, input int ctx, output logic [31:0] word);
    reg_read(stats_address(zone, ctx), word);
  endtask

  task automatic check_stats(input int zone, input int ctx, input logic [25:0] expected, input string what);
    logic [31:0] word;
    read_stats(zone, ctx, word);
    if (word[25:0] !== expected) begin
      fail($sformatf("%s: statistics of zone %0d context %0d read jitter %0d width %0d, expected %0d and %0d",
                     what, zone, ctx, word[12:0], word[25:13], expected[12:0], expected[25:13]));
    end
    if (word[31:26] !== mnt_reference::ecc_encode(word[25:0])[31:26]) begin
      fail($sformatf("%s: check bits of zone %0d context %0d read %06b, expected %06b",
                     what, zone, ctx, word[31:26], mnt_reference::ecc_encode(word[25:0])[31:26]));
    end
  endtask

  task automatic write_templates(input logic [63:0] jitter, input logic [63:0] width, input logic [15:0] floor_value);
    for (int lag = 0; lag < 4; lag++) begin
      reg_write(REG_JIT_TEMPLATE + 16'(lag), {16'b0, jitter[16 * lag +: 16]});
      reg_write(REG_WID_TEMPLATE + 16'(lag), {16'b0, width[16 * lag +: 16]});
    end
    reg_write(REG_NOISE_FLOOR, {16'b0, floor_value});
    jitter_template = jitter;
    width_template = width;
    noise_floor = floor_value;
  endtask

  function automatic logic [63:0] random_derivative(input int amplitude);
    logic [63:0] word;
    for (int tap = 0; tap < 8; tap++) word[8 * tap +: 8] = 8'(random_range(-amplitude, amplitude));
    return word;
  endfunction

  task automatic load_random_derivatives(input int amplitude);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) write_derivative(lane, ctx, random_derivative(amplitude));
    end
  endtask

  task automatic check_counter(input logic [15:0] address, input longint expected, input string name);
    reg_check(address, 32'(expected), name);
  endtask

  // ==========================================================================
  // Field across a functional reset
  // ==========================================================================

  localparam int HELD_ZONE   = 5;
  localparam int SHOWN_ZONE  = 9;
  localparam int HELD_AFTER  = 300;

  bit held_field_open = 1'b0;

  // Alternating decisions reach contexts 37 and 90 alone. The field rises in
  // zone 5, and smp_zone shows 9 in every later cycle, so a field start taken
  // after the reset would track zone 9.
  task automatic open_held_field();
    for (int lane = 0; lane < LANES; lane++) begin
      write_derivative(lane, 37, random_derivative(40));
      write_derivative(lane, 90, random_derivative(40));
    end
    push_cycles(KIND_ALTERNATE, 1'b0, 0, 8);
    push_cycles(KIND_ALTERNATE, 1'b1, HELD_ZONE, 1);
    held_field_open = 1'b1;
    fork
      while (held_field_open) begin
        if (sample_script.size() < 32) push_cycles(KIND_ALTERNATE, 1'b1, SHOWN_ZONE, 32);
        @(negedge core_clk);
      end
    join_none
  endtask

  task automatic close_held_field(input int cycles);
    repeat (cycles) @(negedge core_clk);
    held_field_open = 1'b0;
    push_cycles(KIND_ALTERNATE, 1'b0, 0, 40);
    wait_script_done();
  endtask

  // The field must leave no trace: no fold, no drop, and the first table after
  // the reset in the zone that the refresh held before any field.
  task automatic check_held_field(input longint field_count, input longint drops, input int first_table,
                                  input string when);
    logic [31:0] value;
    int          zone;
    wait_fold_idle();
    check_counter(REG_FIELD_COUNT, field_count, $sformatf("FIELD_COUNT after a field across %s", when));
    check_counter(REG_DROP_COUNT, drops, $sformatf("DROP_COUNT after a field across %s", when));
    for (int pick = 0; pick < 2; pick++) begin
      zone = pick == 0 ? HELD_ZONE : SHOWN_ZONE;
      check_stats(zone, 37, model_stats[zone][37], $sformatf("field across %s", when));
      check_stats(zone, 90, model_stats[zone][90], $sformatf("field across %s", when));
    end
    wait_tables(first_table + 1 - tables_complete, 4 * table_cycles(), $sformatf("first table after %s", when));
    if (table_zone_ring[first_table % TABLE_RING] != reference_zone) begin
      fail($sformatf("first tap table after %s has tap_zone %0d, expected %0d", when,
                     table_zone_ring[first_table % TABLE_RING], reference_zone));
    end
    reg_read(REG_ZONES, value);
    if (value !== {11'b0, 5'(reference_zone), 3'b0, 5'(reference_zone), 3'b0, 5'(reference_zone)}) begin
      fail($sformatf("ZONES reads %08h after a field across %s, expected zone %0d in all three fields",
                     value, when, reference_zone));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    int          fields;
    int          zone;
    int          last_zone;
    int          index;
    logic [31:0] folded;
    logic [31:0] dropped;
    logic [31:0] cycles;
    logic [31:0] info;
    logic [31:0] refreshes;
    logic [31:0] zones;
    real         samples_per_cycle;
    longint      lost;
    int          latency;
    int          stretch_fields;
    longint      stretch_start;
    longint      stretch_cycles;
    int          stretch_tables;

    start_run();
    load_random_derivatives(40);
    forget_expected();

    // full-rate fields, each in a new zone
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    fields = 5;
    last_zone = 0;
    for (int field = 0; field < fields; field++) begin
      do zone = random_below(ZONES); while (zone == last_zone);
      push_field(KIND_RANDOM, zone, random_range(600, 1000), 40);
      last_zone = zone;
    end

    // Sustained fields stay in the last zone, so no zone change stops the
    // refresh and every engine works through them. Power is taken over them.
    stretch_fields = 8;
    stretch_start = driven_cycles + longint'(sample_script.size());
    for (int field = 0; field < stretch_fields; field++) begin
      push_field(KIND_RANDOM, last_zone, random_range(600, 1000), 40);
    end
    fields += stretch_fields;
    while (driven_cycles < stretch_start) @(negedge core_clk);
    stretch_tables = tables_complete;
    stretch_cycles = core_cycle;
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    wait_script_done();
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    stretch_tables = tables_complete - stretch_tables;
    stretch_cycles = core_cycle - stretch_cycles;

    // settle
    wait_fold_idle();
    wait_table_of_zone(last_zone, 4 * table_cycles(), index);
    wait_tables(1, 2 * table_cycles(), "settled refresh");

    // counters
    reg_read(REG_FOLDED_TRANSITIONS, folded);
    reg_read(REG_DROP_COUNT, dropped);
    reg_read(REG_REFRESH_CYCLES, cycles);
    reg_read(REG_ENGINE_INFO, info);
    reg_read(REG_ZONES, zones);
    lost = sent_transitions - longint'(folded);
    samples_per_cycle = real'(4 * in_field_cycles - lost) / real'(in_field_cycles);
    latency = int'(info[7:0]);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE engines %0d", engines);
    $display("FIGURE refresh_cycles %0d", cycles);
    $display("FIGURE engine_latency_cycles %0d", latency);
    $display("FIGURE drop_count %0d", dropped);
    note($sformatf("%0d in-field cycles, %0d transitions sent, %0d folded, %0d tables",
                   in_field_cycles, sent_transitions, folded, tables_complete));

    // figure checks
    if (samples_per_cycle < 4.0) fail($sformatf("samples_per_cycle %0.4f is below 4.0", samples_per_cycle));
    if (longint'(folded) != sent_transitions) begin
      fail($sformatf("FOLDED_TRANSITIONS %0d, but %0d transitions were sent", folded, sent_transitions));
    end
    if (dropped != 0) fail($sformatf("DROP_COUNT %0d in full-rate tracking", dropped));
    if (int'(cycles) * engines > REFRESH_BUDGET) begin
      fail($sformatf("refresh_cycles %0d times %0d engines exceeds %0d", cycles, engines, REFRESH_BUDGET));
    end
    if (latency > LATENCY_LIMIT || latency < 3) fail($sformatf("engine latency %0d outside 3 to %0d", latency, LATENCY_LIMIT));
    if (int'(cycles) != mnt_reference::refresh_cycles(engines, latency)) begin
      fail($sformatf("REFRESH_CYCLES %0d, the issue schedule gives %0d for %0d engines and latency %0d",
                     cycles, mnt_reference::refresh_cycles(engines, latency), engines, latency));
    end
    if (int'(zones[4:0]) != last_zone || int'(zones[12:8]) != last_zone) begin
      fail($sformatf("ZONES reads %08h after the last field of zone %0d", zones, last_zone));
    end
    if (tables_complete < fields) fail($sformatf("only %0d tap tables for %0d fields", tables_complete, fields));
    note($sformatf("%0d tap tables in the %0d cycles of sustained fields", stretch_tables, stretch_cycles));
    if (longint'(stretch_tables + 1) * longint'(cycles + 30) < stretch_cycles) begin
      fail($sformatf("only %0d tap tables in %0d cycles of sustained fields, so the refresh paused",
                     stretch_tables, stretch_cycles));
    end

    // completed tables streamed
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    reg_read(REG_REFRESH_COUNT, refreshes);
    if (int'(refreshes) != tables_complete) begin
      fail($sformatf("REFRESH_COUNT %0d, but %0d tables were streamed", refreshes, tables_complete));
    end
  endtask

  // ==========================================================================
  // Test: bist
  // ==========================================================================

  bit          held_read_done  = 1'b0;
  logic [31:0] held_read_value = '0;

  // Short polls until done, then the whole status register
  task automatic bist_wait_done(input int poll_limit, output logic [27:0] status);
    logic [31:0] captured;
    bit          done;
    tap_instruction(IR_MBIST_STATUS);
    bist_poll_done(poll_limit, done);
    if (!done) fatal($sformatf("MBIST_STATUS shows no done after %0d polls", poll_limit));
    tap_data_scan('0, MBIST_STATUS_BITS, captured);
    status = captured[27:0];
    if (!status[0]) fail("MBIST_STATUS done falls after a poll has shown it");
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [31:0] pattern;
    logic [31:0] captured;
    pattern = random_word() & 32'h0000_FFFF;
    tap_instruction(code);
    tap_data_scan(pattern, 16, captured);
    if (captured[15:0] !== {pattern[14:0], 1'b0}) begin
      fail($sformatf("instruction %04b shifts %04h through, expected the one-bit bypass %04h",
                     code, captured[15:0], {pattern[14:0], 1'b0}));
    end
  endtask

  task automatic test_bist();
    logic [25:0] new_default;
    logic [27:0] status;
    logic [31:0] value;
    longint      start;
    int          bist_cycles;
    int          index;
    int          waited;
    int          first;
    int          ends;
    int          deriv_contexts [LANES][3];
    realtime     run_update;
    realtime     sweep_ns;
    realtime     sweep_low;
    realtime     sweep_high;

    start_run();

    // contents to replace or keep
    new_default = {13'(random_range(1, 8191)), 13'(random_range(1, 8191))};
    reg_write(REG_DEFAULT_VAR, {6'b0, new_default});
    reg_write(REG_FOLD, 32'h0000_0025);
    for (int ctx = 0; ctx < 8; ctx++) write_stats(5, ctx, 26'(random_word()));
    check_stats(5, 3, model_stats[5][3], "before BIST");
    for (int lane = 0; lane < LANES; lane++) begin
      deriv_contexts[lane] = '{0, 127, random_range(1, 126)};
      for (int pick = 0; pick < 3; pick++) begin
        write_derivative(lane, deriv_contexts[lane][pick], {random_word() | 32'h1, random_word() | 32'h1});
      end
    end

    // field across the run
    open_held_field();
    ends = reference_ends;

    // March C- run
    stream_abort_allowed = 1'b1;
    start = core_cycle;
    tap_check_idcode(1'b0, "as the reset instruction");
    bist_set_run(1'b1);
    run_update = tap_edge_time;
    bist_wait_done(40, status);
    bist_cycles = int'(core_cycle - start);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (!status[1]) fail($sformatf("BIST done without pass, fail map %07h", status[27:2]));
    if (status[27:2] != 0) fail($sformatf("BIST fail map %07h, expected all zero", status[27:2]));
    if (bist_cycles > BIST_CYCLE_LIMIT) fail($sformatf("bist_cycles %0d exceeds %0d", bist_cycles, BIST_CYCLE_LIMIT));

    // Sweep length. The controller starts two to three core cycles after Update-DR,
    // with one more allowed for a late synchronizer sample, and done reaches a
    // capture two to three test clock cycles after it rises, plus up to one poll.
    sweep_ns = tap_capture_time - run_update;
    sweep_low = (BIST_SWEEP_CYCLES + 2) * core_period + 2.0 * JTAG_PERIOD;
    sweep_high = (BIST_SWEEP_CYCLES + 4) * core_period + (3 + POLL_CYCLES - 1) * JTAG_PERIOD;
    note($sformatf("done captured %0.1f ns after Update-DR, %0d polls, expected %0.1f to %0.1f ns",
                   sweep_ns, tap_polls, sweep_low, sweep_high));
    if (tap_polls < 2) fail("the first status poll already shows done, so the sweep is not timed");
    if (sweep_ns <= sweep_low || sweep_ns > sweep_high) begin
      fail($sformatf("done captured %0.1f ns after Update-DR, outside %0.1f to %0.1f ns for a sweep of %0d cycles",
                     sweep_ns, sweep_low, sweep_high, BIST_SWEEP_CYCLES));
    end

    // hold
    reg_read(REG_STATUS, value);
    if (!value[STATUS_BIST_HOLD]) fail("STATUS.bist_hold low while the run level is high");
    if (tap_valid !== 1'b0) fail("tap_valid high during BIST hold");
    bist_status(status);
    if (status[1:0] !== 2'b11) fail($sformatf("MBIST_STATUS %07h on a second read, done and pass must hold", status));

    // statistics read held
    held_read_done = 1'b0;
    fork
      begin
        reg_read(stats_address(5, 3), held_read_value);
        held_read_done = 1'b1;
      end
    join_none
    repeat (400) @(negedge core_clk);
    if (held_read_done) fail("STATS read acknowledged during BIST hold");

    // run level low, statistics re-initialized
    default_var = new_default;
    model_initial_sweep();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) deriv_known[lane][ctx] = 1'b0;
    end
    bist_set_run(1'b0);
    repeat (20) @(negedge core_clk);
    stream_abort_allowed = 1'b0;
    first = tables_complete;
    waited = 0;
    while (!held_read_done) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) fatal("STATS read held during BIST never completes");
    end
    if (held_read_value[25:0] !== new_default) begin
      fail($sformatf("STATS read after BIST gives %07h, expected DEFAULT_VAR %07h", held_read_value[25:0], new_default));
    end
    wait_init();
    close_held_field(HELD_AFTER);
    check_held_field(reference_ends - ends, 0, first, "a BIST run");
    for (int ctx = 0; ctx < 8; ctx++) check_stats(5, ctx, new_default, "after BIST");
    check_stats(0, 100, new_default, "after BIST");
    check_stats(31, 127, new_default, "after BIST");
    reg_check(REG_DEFAULT_VAR, {6'b0, new_default}, "DEFAULT_VAR after BIST");
    reg_check(REG_FOLD, 32'h0000_0025, "FOLD after BIST");

    // derivative tables keep the March's last background
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pick = 0; pick < 3; pick++) begin
        for (int half = 0; half < 2; half++) begin
          reg_check(deriv_address(lane, deriv_contexts[lane][pick], half), 0,
                    $sformatf("DERIV lane %0d context %0d half %0d after BIST", lane, deriv_contexts[lane][pick], half));
        end
      end
    end
    bist_status(status);
    if (status[0]) fail("MBIST_STATUS done stays high after the run level falls");

    // taps after BIST
    wait_table_of_zone(0, 4 * table_cycles(), index);

    // bypass
    check_bypass(IR_BYPASS);
    check_bypass(4'b0011);
  endtask

  // ==========================================================================
  // Test: bist_fault
  // ==========================================================================

  // The macro models hold one stuck cell each under +macro_fault, so every
  // comparator must set its fail bit.
  task automatic test_bist_fault();
    logic [27:0] status;
    longint      start;
    int          bist_cycles;

    if (!$test$plusargs("macro_fault")) fatal("test bist_fault needs +macro_fault for the macro models");
    start_run();

    // March C- run
    stream_abort_allowed = 1'b1;
    start = core_cycle;
    tap_check_idcode(1'b0, "as the reset instruction");
    bist_set_run(1'b1);
    bist_wait_done(40, status);
    bist_cycles = int'(core_cycle - start);
    note($sformatf("BIST done after %0d core cycles, MBIST_STATUS %07h", bist_cycles, status));
    if (status[1]) fail($sformatf("BIST pass with a stuck cell in every macro, fail map %07h", status[27:2]));
    for (int index = 0; index < BIST_MACROS; index++) begin
      if (!status[2 + index]) begin
        fail($sformatf("BIST fail map %07h misses bit %0d, macro %0d (%s)",
                       status[27:2], 2 + index, index, bist_macro_name(index)));
      end
    end
    if (bist_cycles > BIST_CYCLE_LIMIT) fail($sformatf("bist_cycles %0d exceeds %0d", bist_cycles, BIST_CYCLE_LIMIT));

    // result held
    bist_status(status);
    if (status !== {{BIST_MACROS{1'b1}}, 2'b01}) fail($sformatf("MBIST_STATUS %07h on a second read", status));

    // run level low
    bist_set_run(1'b0);
    bist_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %07h after the run level falls, expected 0", status));
  endtask

  // ==========================================================================
  // Refresh restart with refresh_en cleared
  // ==========================================================================

  localparam int OLD_ZONE     = 4;
  localparam int NEW_ZONE     = 9;
  localparam int LANDING_ZONE = 12;
  localparam int LANDING_LEAD = 8;

  // The CONTROL write is sampled by the register edge LANDING_LEAD periods
  // after the next one. base is the index of the next cycle that the caller
  // pushes.
  task automatic aim_control_write(output realtime sample_edge, output longint base);
    @(posedge reg_clk);
    sample_edge = $realtime + LANDING_LEAD * REG_PERIOD;
    @(posedge core_clk);
    base = driven_cycles + longint'(sample_script.size());
  endtask

  task automatic timed_control_write(input realtime sample_edge, input logic [31:0] value);
    while ($realtime < sample_edge - REG_PERIOD - 1.0) @(posedge reg_clk);
    set_control(value);
  endtask

  // Driven cycle, counted from base, from which a timed CONTROL write acts.
  // Alternating decisions give four transitions a cycle, so the transitions
  // dropped after track_en falls give that cycle.
  task automatic control_landing(output int landing);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    realtime     sample_edge;
    longint      base;
    int          dropped;

    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    reg_read(REG_DROP_COUNT, drops_before);
    aim_control_write(sample_edge, base);
    push_cycles(KIND_ALTERNATE, 1'b0, 0, 8);
    push_cycles(KIND_ALTERNATE, 1'b1, LANDING_ZONE, 200);
    push_cycles(KIND_ALTERNATE, 1'b0, 0, 40);
    timed_control_write(sample_edge, 0);
    wait_script_done();
    reg_read(REG_DROP_COUNT, drops_after);
    set_control(CONTROL_TRACK);
    wait_fold_idle();
    dropped = int'(drops_after - drops_before);
    landing = 8 + 200 - dropped / LANES;
    note($sformatf("a timed CONTROL write acts from driven cycle %0d of the script", landing));
    if (dropped % LANES != 0 || dropped <= 0 || landing <= 8) begin
      fatal($sformatf("%0d transitions dropped after a timed CONTROL write, the test timing is wrong", dropped));
    end
  endtask

  function automatic bit table_since(input int first, input int zone);
    for (int entry = first; entry < tables_complete; entry++) begin
      if (table_zone_ring[entry % TABLE_RING] == zone) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A refresh of zone 4 runs with CONTROL = 3 when refresh_en is cleared and a
  // field of zone 9 starts. A drain offset below 0 clears refresh_en before the
  // field, otherwise that many cycles after its start. The refresh must restart
  // with zone 9, stay busy until its table is complete, stream it and stop.
  task automatic refresh_restart(input int offset, input int landing, input string order);
    logic [31:0] count_before;
    logic [31:0] value;
    logic [31:0] status;
    realtime     sample_edge;
    longint      base;
    longint      aimed;
    longint      start;
    int          tables_before;
    int          limit;

    // refresh of zone 4
    push_cycles(KIND_QUIET, 1'b0, 0, 4);
    push_field(KIND_QUIET, OLD_ZONE, 20, 40);
    wait_script_done();
    wait_fold_idle();
    reg_read(REG_REFRESH_COUNT, count_before);
    tables_before = tables_complete;
    set_control(CONTROL_TRACK | CONTROL_REFRESH);

    // refresh_en cleared and the zone change, in either order
    if (offset < 0) begin
      set_control(CONTROL_TRACK);
      read_status(status);
      if (!status[STATUS_REFRESH_BUSY]) fail($sformatf("%s: no refresh runs before the zone change, the test timing is wrong", order));
      push_cycles(KIND_QUIET, 1'b1, NEW_ZONE, 20);
      push_cycles(KIND_QUIET, 1'b0, 0, 40);
      repeat (2) @(negedge core_clk);
    end else begin
      read_status(status);
      if (!status[STATUS_REFRESH_BUSY]) fail($sformatf("%s: no refresh runs before the zone change, the test timing is wrong", order));
      aim_control_write(sample_edge, base);
      aimed = core_cycle;
      push_cycles(KIND_QUIET, 1'b0, 0, landing - offset);
      push_cycles(KIND_QUIET, 1'b1, NEW_ZONE, 20);
      push_cycles(KIND_QUIET, 1'b0, 0, 40);
      timed_control_write(sample_edge, CONTROL_TRACK);
      if (rise_cycle <= aimed) fatal($sformatf("%s: the field of zone %0d did not start before the write, the test timing is wrong", order, NEW_ZONE));
      note($sformatf("%s: CONTROL write acknowledged %0d cycles after the field start", order, core_cycle - rise_cycle));
    end
    start = rise_cycle;
    if (table_since(tables_before, OLD_ZONE)) fail($sformatf("%s: a table of zone %0d completed before the zone change, the test timing is wrong", order, OLD_ZONE));

    // busy until the table is complete
    limit = 3 * table_cycles();
    forever begin
      read_status(status);
      if (!status[STATUS_REFRESH_BUSY]) begin
        if (!table_since(tables_before, NEW_ZONE) && !(stream_in_table && stream_zone == NEW_ZONE)) begin
          fail($sformatf("%s: STATUS.refresh_busy reads 0 %0d cycles after the zone change, before a table of zone %0d is complete",
                         order, core_cycle - start, NEW_ZONE));
        end
        break;
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: STATUS.refresh_busy still 1 %0d cycles after the zone change", order, core_cycle - start));
        break;
      end
    end

    // the table of zone 9 streamed, then nothing
    while (!table_since(tables_before, NEW_ZONE) && core_cycle - start < limit) @(negedge core_clk);
    if (!table_since(tables_before, NEW_ZONE)) begin
      fail($sformatf("%s: no tap table of zone %0d within %0d cycles of the zone change", order, NEW_ZONE, limit));
    end
    wait_refresh_quiet();
    repeat (table_cycles()) @(negedge core_clk);
    read_status(status);
    reg_read(REG_REFRESH_COUNT, value);
    if (tables_complete != tables_before + 1 || table_zone_ring[tables_before % TABLE_RING] != NEW_ZONE
        || value != count_before + 1 || status[STATUS_REFRESH_BUSY]) begin
      fail($sformatf("%s: %0d tables streamed (first of zone %0d), REFRESH_COUNT %0d to %0d, refresh_busy %b; expected one table of zone %0d and no refresh after it",
                     order, tables_complete - tables_before, table_zone_ring[tables_before % TABLE_RING],
                     count_before, value, status[STATUS_REFRESH_BUSY], NEW_ZONE));
    end
  endtask

  // ==========================================================================
  // Test: stream
  // ==========================================================================

  // Tables that start after the call
  task automatic wait_full_tables(input int count, input string what);
    wait_tables(count + (stream_in_table ? 1 : 0), (count + 2) * table_cycles(), what);
  endtask

  task automatic test_stream();
    logic [31:0] refreshes;
    int          words_before;
    int          landing;

    start_run();

    // distinct statistics
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    for (int ctx = 0; ctx < CONTEXTS; ctx++) write_stats(0, ctx, 26'(random_word()));
    expect_zone(0);
    set_control(CONTROL_TRACK | CONTROL_REFRESH);

    // one low cycle per word
    ready_mode = READY_WORD_LOW;
    wait_full_tables(1, "low cycle at every word");

    // sparse low cycles
    ready_mode = READY_SPARSE;
    ready_stride = 3;
    for (int phase = 0; phase < 3; phase++) begin
      ready_phase = phase;
      wait_full_tables(1, "sparse low cycles");
    end

    ready_mode = READY_TOGGLE;
    wait_full_tables(1, "alternating ready");

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_full_tables(2, "random ready");

    // long stall
    ready_mode = READY_LOW;
    words_before = words_taken;
    repeat (1500) @(negedge core_clk);
    if (words_taken != words_before) fail("tap words moved while tap_ready was low");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_full_tables(2, "after the stall");

    // completed tables streamed
    ready_mode = READY_HIGH;
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    reg_read(REG_REFRESH_COUNT, refreshes);
    if (int'(refreshes) != tables_complete) begin
      fail($sformatf("REFRESH_COUNT %0d, but %0d tables were streamed", refreshes, tables_complete));
    end
    note($sformatf("%0d tables, %0d words streamed", tables_complete, words_taken));

    // refresh_en cleared and a zone change
    for (int pick = 0; pick < 16; pick++) write_stats(NEW_ZONE, 8 * pick + random_below(8), 26'(random_word()));
    expect_zone(NEW_ZONE);
    control_landing(landing);
    refresh_restart(-1, landing, "refresh_en cleared before the zone change");
    refresh_restart(4, landing, "refresh_en cleared 4 cycles into the drain");
    refresh_restart(12, landing, "refresh_en cleared 12 cycles into the drain");
  endtask

  // ==========================================================================
  // Test: fields
  // ==========================================================================

  localparam int          WRITE_ZONE     = 6;
  localparam int          STALL_ZONE     = 7;
  localparam int          STALL_CYCLES   = 1500;
  localparam int          STALL_GAP      = 200;
  localparam int          WRITE_CONTEXTS = 8;
  localparam int          STALL_WRITES   = 6;
  localparam int          FOLD_ALPHA     = int'(FOLD_RESET[2:0]);
  localparam int          FOLD_MIN_COUNT = int'(FOLD_RESET[15:4]);
  localparam logic [25:0] WRITTEN_STATS  = {13'd6000, 13'd5000};

  // A variance blended towards a mean with any dither
  function automatic bit blended(input int value, input int variance, input int mean);
    for (int dither = 0; dither < (1 << FOLD_ALPHA); dither++) begin
      if (value == blend(variance, mean, dither, FOLD_ALPHA)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_fields();
    int          write_context [WRITE_CONTEXTS] = '{70, 83, 97, 106, 114, 126, 118, 122};
    int          fold_slot;
    int          stall_slot;
    int          landed_after;
    logic [31:0] value;
    logic [31:0] word;
    int          changed;
    int          index;
    int          ctx;
    int          tables_at_change;
    int          found;

    start_run();
    forget_expected();

    // back-to-back fields
    push_cycles(KIND_RANDOM, 1'b0, 0, 8);
    push_field(KIND_RANDOM, 3, 900, 1);
    push_field(KIND_RANDOM, 9, 700, 40);
    push_field(KIND_RANDOM, 9, 800, 1);
    push_field(KIND_RANDOM, 21, 10, 40);
    push_field(KIND_RANDOM, 4, 10, 1);
    push_field(KIND_RANDOM, 12, 10, 600);
    wait_script_done();
    wait_fold_idle();

    // The short fields end within one sweep's minimum of 128 cycles, so the
    // last two replace a waiting fold.
    reg_read(REG_FOLDED_TRANSITIONS, value);
    if (longint'(value) != sent_transitions) begin
      fail($sformatf("FOLDED_TRANSITIONS %0d, but %0d transitions were sent", value, sent_transitions));
    end
    check_counter(REG_FIELD_COUNT, 4, "FIELD_COUNT after six fields with two merged");
    check_counter(REG_MERGED_COUNT, 2, "MERGED_COUNT after six fields");
    check_counter(REG_DROP_COUNT, 0, "DROP_COUNT");
    reg_read(REG_ZONES, value);
    if (value[4:0] !== 5'd12) fail($sformatf("ZONES latest zone %0d, expected 12", value[4:0]));

    // sweep time
    push_field(KIND_RANDOM, 12, 20, 4);
    wait_script_done();
    begin
      longint field_end;
      logic [31:0] status;
      field_end = core_cycle;
      do read_status(status); while (status[STATUS_FOLD_BUSY] && core_cycle - field_end < 5000);
      note($sformatf("a sweep with idle lanes ends within %0d cycles of the field end (register polls)",
                     core_cycle - field_end));
    end
    check_counter(REG_FIELD_COUNT, 5, "FIELD_COUNT after a short field");

    // fold zone latch
    push_field(KIND_RANDOM, 25, 600, 1);
    push_field(KIND_QUIET, 26, 300, 500);
    wait_script_done();
    wait_fold_idle();
    check_counter(REG_FIELD_COUNT, 7, "FIELD_COUNT after nine fields with two merged");
    changed = 0;
    for (int sample = 0; sample < 8; sample++) begin
      ctx = random_below(CONTEXTS);
      check_stats(26, ctx, default_var, "zone of a field without transitions");
      read_stats(25, ctx, word);
      if (word[25:0] !== default_var) changed++;
    end
    if (changed < 6) fail($sformatf("only %0d of 8 sampled contexts of zone 25 changed by its fold", changed));

    // zone change in mid-refresh
    for (ctx = 0; ctx < CONTEXTS; ctx++) write_stats(17, ctx, 26'(random_word()));
    expect_zone(17);
    expect_zone(30);
    push_field(KIND_QUIET, 30, 20, 60);
    found = 0;
    while (!(stream_in_table && stream_zone == 30)) begin
      @(negedge core_clk);
      found++;
      if (found > 4 * table_cycles()) fatal("no table of zone 30 starts");
    end
    repeat (random_range(150, 300)) @(negedge core_clk);
    tables_at_change = tables_complete + 1;
    push_field(KIND_QUIET, 17, 20, 60);
    wait_table_of_zone(17, 4 * table_cycles(), index);
    for (int entry = tables_at_change; entry < index; entry++) begin
      if (table_zone_ring[entry % TABLE_RING] == 30) fail("a table of zone 30 completed after the zone changed to 17");
    end
    reg_read(REG_ZONES, value);
    if (value[12:8] !== 5'd17 || value[20:16] !== 5'd17) begin
      fail($sformatf("ZONES reads %08h, refresh and stream zone must be 17", value));
    end

    // register writes during a fold
    wait_script_done();
    wait_fold_idle();
    fold_slot = (reference_field + 1) % MAX_FIELDS;
    stall_slot = (reference_field + 2) % MAX_FIELDS;
    for (int index = 0; index < WRITE_CONTEXTS; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_derivative(lane, write_context[index], random_derivative(40));
      end
    end

    // Alternating decisions give every lane a transition in every cycle, so the
    // sweep of the first field stalls until the second field ends. Only
    // contexts 37 and 90 take the second field's transitions.
    push_field(KIND_RANDOM, WRITE_ZONE, 900, 1);
    push_field(KIND_ALTERNATE, STALL_ZONE, STALL_CYCLES, STALL_GAP);
    while (sample_script.size() > STALL_CYCLES + STALL_GAP - 16) @(negedge core_clk);
    for (int index = 0; index < STALL_WRITES; index++) begin
      reg_write(stats_address(WRITE_ZONE, write_context[index]), {6'b0, WRITTEN_STATS});
      read_status(value);
      if (!value[STATUS_FOLD_BUSY] || sample_script.size() <= STALL_GAP) begin
        fail($sformatf("the write to context %0d was not acknowledged inside the sweep of zone %0d",
                       write_context[index], WRITE_ZONE));
      end
    end

    // The last writes race the resumed sweep, which stays busy for at least
    // the contexts it has not reached.
    while (sample_script.size() > STALL_GAP) @(negedge core_clk);
    for (int index = STALL_WRITES; index < WRITE_CONTEXTS; index++) begin
      reg_write(stats_address(WRITE_ZONE, write_context[index]), {6'b0, WRITTEN_STATS});
    end
    wait_script_done();
    wait_fold_idle();

    // Transitions of the stalling field that precede the sweep fold with the
    // first field, so both are counted.
    landed_after = 0;
    for (int index = 0; index < WRITE_CONTEXTS; index++) begin
      longint      count;
      longint      jitter_total;
      longint      width_total;
      int          jitter_mean;
      int          width_mean;
      logic [25:0] old_stats;
      ctx = write_context[index];
      count = 0;
      for (int lane = 0; lane < LANES; lane++) count += field_hits[fold_slot][lane][ctx] + field_hits[stall_slot][lane][ctx];
      if (count < (FOLD_MIN_COUNT > 1 ? FOLD_MIN_COUNT : 1)) begin
        fail($sformatf("context %0d of zone %0d has %0d transitions and is not folded, the test data are wrong",
                       ctx, WRITE_ZONE, count));
      end
      jitter_total = field_jitter_sum[fold_slot][ctx] + field_jitter_sum[stall_slot][ctx];
      width_total = field_width_sum[fold_slot][ctx] + field_width_sum[stall_slot][ctx];
      jitter_mean = fold_mean(jitter_total, count);
      width_mean = fold_mean(width_total, count);
      old_stats = model_stats[WRITE_ZONE][ctx];
      read_stats(WRITE_ZONE, ctx, word);
      if (word[31:26] !== mnt_reference::ecc_encode(word[25:0])[31:26]) begin
        fail($sformatf("check bits of zone %0d context %0d read %06b after a write during its fold",
                       WRITE_ZONE, ctx, word[31:26]));
      end
      if (word[25:0] === WRITTEN_STATS) begin
        landed_after++;
      end else if (!blended(int'(word[12:0]), int'(WRITTEN_STATS[12:0]), jitter_mean)
                   || !blended(int'(word[25:13]), int'(WRITTEN_STATS[25:13]), width_mean)) begin
        fail($sformatf("zone %0d context %0d reads jitter %0d width %0d after a write of %0d and %0d during its fold (means %0d and %0d, %s)",
                       WRITE_ZONE, ctx, word[12:0], word[25:13], WRITTEN_STATS[12:0], WRITTEN_STATS[25:13],
                       jitter_mean, width_mean,
                       blended(int'(word[12:0]), int'(old_stats[12:0]), jitter_mean) ? "the write is lost" : "no blend"));
      end
      model_stats[WRITE_ZONE][ctx] = word[25:0];
    end
    note($sformatf("%0d of %0d statistics writes during the fold of zone %0d landed after its write-back",
                   landed_after, WRITE_CONTEXTS, WRITE_ZONE));

    fold_write_window();
  endtask

  // ==========================================================================
  // Register write inside a fold read-modify-write
  // ==========================================================================

  localparam int WINDOW_ATTEMPTS = 12;
  localparam int WINDOW_LEAD     = 8;
  localparam int WINDOW_FIELD    = 64;
  localparam int WINDOW_OFFSET   = -10;
  localparam int WINDOW_REQUEST  = 10;

  typedef enum int {
    WINDOW_BLENDED, WINDOW_WRITTEN, WINDOW_LOST
  } window_outcome_t;

  // Each attempt ends a pulse field, so the read-modify-write of context 0 is
  // the first of its sweep. A write to that word is sampled at a register clock
  // edge about offset core cycles after the field end, one cycle later in each
  // attempt. A write performed before the fold's read is blended, one that
  // meets the read-modify-write must wait and read back as written, and any
  // other value is a lost write.
  task automatic fold_write_window();
    int              zones [WINDOW_ATTEMPTS] = '{1, 2, 5, 8, 10, 11, 13, 14, 15, 16, 18, 19};
    window_outcome_t outcome [WINDOW_ATTEMPTS];
    logic [31:0]     word;
    logic [25:0]     old_stats;
    realtime         sample_edge;
    int              zone;
    int              slot;
    int              offset;
    int              blended_count;
    int              written_count;
    longint          count;
    int              jitter_mean;
    int              width_mean;

    // Refresh is off, so the writes wait for nothing but the fold.
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    write_derivative(0, 0, random_derivative(3));
    write_derivative(3, 8, random_derivative(3));
    generator.select(8, int'((4 - generator.samples % 8 + 8) % 8));

    for (int attempt = 0; attempt < WINDOW_ATTEMPTS; attempt++) begin
      zone = zones[attempt];
      offset = WINDOW_OFFSET + attempt;
      old_stats = model_stats[zone][0];

      // field end against the sampling edge
      @(posedge reg_clk);
      sample_edge = $realtime + WINDOW_REQUEST * REG_PERIOD;
      do @(posedge core_clk);
      while ($realtime + (WINDOW_LEAD + WINDOW_FIELD + 0.5 + offset) * core_period < sample_edge);
      push_cycles(KIND_PULSE, 1'b0, 0, WINDOW_LEAD);
      push_cycles(KIND_PULSE, 1'b1, zone, WINDOW_FIELD);

      // The driver raises reg_req at the falling edge before sample_edge.
      while ($realtime < sample_edge - REG_PERIOD - 1.0) @(posedge reg_clk);
      reg_write(stats_address(zone, 0), {6'b0, WRITTEN_STATS});
      wait_script_done();
      wait_fold_idle();

      // expected means
      slot = reference_field % MAX_FIELDS;
      count = 0;
      for (int lane = 0; lane < LANES; lane++) count += field_hits[slot][lane][0];
      if (field_unknown[slot] != 0 || count < (FOLD_MIN_COUNT > 1 ? FOLD_MIN_COUNT : 1)) begin
        fatal($sformatf("pulse field of zone %0d: %0d transitions into context 0, %0d with unknown derivatives, the test data are wrong",
                        zone, count, field_unknown[slot]));
      end
      jitter_mean = fold_mean(field_jitter_sum[slot][0], count);
      width_mean = fold_mean(field_width_sum[slot][0], count);
      if (jitter_mean > 2000 || width_mean > 2000) begin
        fatal($sformatf("pulse field means %0d and %0d lie too near the written value, the test data are wrong",
                        jitter_mean, width_mean));
      end

      // outcome
      read_stats(zone, 0, word);
      if (word[31:26] !== mnt_reference::ecc_encode(word[25:0])[31:26]) begin
        fail($sformatf("check bits of zone %0d context 0 read %06b after a write during its fold", zone, word[31:26]));
      end
      if (word[25:0] === WRITTEN_STATS) begin
        outcome[attempt] = WINDOW_WRITTEN;
      end else if (blended(int'(word[12:0]), int'(WRITTEN_STATS[12:0]), jitter_mean)
                   && blended(int'(word[25:13]), int'(WRITTEN_STATS[25:13]), width_mean)) begin
        outcome[attempt] = WINDOW_BLENDED;
      end else begin
        outcome[attempt] = WINDOW_LOST;
        fail($sformatf("zone %0d context 0 reads jitter %0d width %0d after a write of %0d and %0d at offset %0d (means %0d and %0d, %s)",
                       zone, word[12:0], word[25:13], WRITTEN_STATS[12:0], WRITTEN_STATS[25:13], offset,
                       jitter_mean, width_mean,
                       blended(int'(word[12:0]), int'(old_stats[12:0]), jitter_mean) ? "the write is lost" : "no blend"));
      end
      model_stats[zone][0] = word[25:0];
    end

    // outcome counts
    blended_count = 0;
    written_count = 0;
    for (int attempt = 0; attempt < WINDOW_ATTEMPTS; attempt++) begin
      if (outcome[attempt] == WINDOW_BLENDED) blended_count++;
      if (outcome[attempt] == WINDOW_WRITTEN) written_count++;
    end
    note($sformatf("register writes at offsets %0d to %0d: %0d performed before the fold's read, %0d read back as written",
                   WINDOW_OFFSET, WINDOW_OFFSET + WINDOW_ATTEMPTS - 1, blended_count, written_count));

    // The request synchronizer and the even slot each round by up to one cycle,
    // so against the read an attempt lands between one cycle earlier and three
    // cycles later than the one before. The attempt after the last blended one
    // therefore arrives at most two cycles after the read, four ahead of the
    // write-back. A blended first attempt and a written last one make sure that
    // some write met the read-modify-write and was held.
    if (outcome[0] != WINDOW_BLENDED || outcome[WINDOW_ATTEMPTS - 1] != WINDOW_WRITTEN) begin
      fail($sformatf("the writes do not step across the read-modify-write of context 0 (%0d blended, %0d written)",
                     blended_count, written_count));
    end
  endtask

  // ==========================================================================
  // Test: clip
  // ==========================================================================

  task automatic test_clip();
    localparam int CLIPPED = 'h5A;
    localparam int QUIET   = 'h25;
    int slot;
    int alpha;

    start_run();
    forget_expected();
    set_target('0);
    set_shift(0);
    for (int lane = 0; lane < LANES; lane++) begin
      write_derivative(lane, CLIPPED, {32'h8181_8181, 32'h7F7F_7F7F});
      write_derivative(lane, QUIET, 64'h0);
    end
    clear_squares();

    // Each field gets a lead-in, because the decisions stop alternating
    // while the port idles.
    for (int field = 0; field < 3; field++) begin
      alpha = field == 1 ? 0 : 3;
      set_fold(alpha, 1);
      push_cycles(KIND_CLIP, 1'b0, 0, 8);
      push_field(KIND_CLIP, 11, 200, 300);
      wait_script_done();
      wait_fold_idle();
      slot = reference_field % MAX_FIELDS;
      predict_fold(slot, 11, alpha, 1);
      check_stats(11, CLIPPED, model_stats[11][CLIPPED], $sformatf("clipped context after field %0d", field));
      check_stats(11, QUIET, model_stats[11][QUIET], $sformatf("quiet context after field %0d", field));
      check_counter(REG_SAT_COUNT, model_saturated, "SAT_COUNT");
      check_counter(REG_FOLDED_TRANSITIONS, model_folded, "FOLDED_TRANSITIONS");
      check_counter(REG_DROP_COUNT, 0, "DROP_COUNT");
    end
    if (model_stats[11][CLIPPED] !== {13'd8191, 13'd8191}) begin
      fail("the clip case does not reach 8191 in the reference, the test data are wrong");
    end

    // taps of saturated statistics
    expect_zone(11);
    wait_full_tables(1, "taps of zone 11");
  endtask

  // ==========================================================================
  // Test: ecc
  // ==========================================================================

  task automatic check_ecc_counts(input longint corrected, input longint uncorrectable, input int zone, input int ctx,
                                  input bit was_uncorrectable);
    check_counter(REG_ECC_SINGLE_COUNT, corrected, "ECC_SINGLE_COUNT");
    check_counter(REG_ECC_DOUBLE_COUNT, uncorrectable, "ECC_DOUBLE_COUNT");
    reg_check(REG_ECC_LAST, {15'b0, was_uncorrectable, 4'b0, 5'(zone), 7'(ctx)}, "ECC_LAST");
  endtask

  task automatic inject_and_write(input int zone, input int ctx, input logic [25:0] data, input logic [31:0] mask);
    reg_write(REG_ECC_INJECT, mask);
    reg_write(stats_address(zone, ctx), {6'b0, data});
  endtask

  // A core reset released at a falling edge fixes the schedules of the fold and the
  // refresh, so a read of each can be placed in one cycle. The figures below are the
  // RTL's, in core cycles from that edge: the first refresh reads context k at
  // TIE_REFRESH_START + 30 (k / engines) + 2 (k % engines), and the fold reads
  // context 37 TIE_FOLD_LAG cycles after the first cycle driven with the sector low.
  // If either schedule moves, the trial at shift -2 or at shift 0 fails, so these
  // figures must follow the RTL.
  localparam int TIE_RESET_CYCLES  = 64;
  localparam int TIE_REFRESH_START = 259;
  localparam int TIE_FOLD_LAG      = 99;
  localparam int TIE_FIELD_START   = 320;
  localparam int TIE_FOLD_CTX      = 37;
  localparam int TIE_REFRESH_CTX   = 120;

  function automatic int tie_refresh_read(input int ctx);
    return TIE_REFRESH_START + ISSUE_INTERVAL * (ctx / engines) + 2 * (ctx % engines);
  endfunction

  // The fold reads context 37 of zone 0 (single error) shift cycles after the cycle
  // in which its decode ends together with the refresh's decode of context 120
  // (double error). At shift 0 the fold's error must be recorded. At shift -2 the
  // refresh's error ends two cycles after the fold's and must be recorded.
  task automatic decode_tie(input int shift, input logic [31:0] expected_last);
    longint anchor;
    int     field_end;

    // core reset at a falling edge
    wait_script_done();
    stream_abort_allowed = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    model_initial_sweep();
    repeat (TIE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    anchor = core_cycle;

    // field of contexts 37 and 90 in zone 0
    field_end = tie_refresh_read(TIE_REFRESH_CTX) - 1 - TIE_FOLD_LAG + shift;
    @(posedge core_clk);
    push_cycles(KIND_ALTERNATE, 1'b0, 0, TIE_FIELD_START - 1);
    push_cycles(KIND_ALTERNATE, 1'b1, 0, field_end - TIE_FIELD_START);
    push_cycles(KIND_ALTERNATE, 1'b0, 0, 40);
    repeat (20) @(negedge core_clk);
    stream_abort_allowed = 1'b0;

    // The refresh word is planted first, and refresh_en is cleared during the first
    // table, so that no second read of that word replaces ECC_LAST.
    inject_and_write(0, TIE_REFRESH_CTX, 26'(random_word()), (32'h1 << 4) | (32'h1 << 17));
    set_control(CONTROL_TRACK);
    reg_write(REG_ECC_INJECT, 32'h1 << 9);

    // The fold word is written after the refresh has read it.
    while (int'(core_cycle - anchor) < tie_refresh_read(TIE_FOLD_CTX) + 16) @(negedge core_clk);
    reg_write(stats_address(0, TIE_FOLD_CTX), {6'b0, 26'(random_word())});
    if (int'(core_cycle - anchor) >= field_end + TIE_FOLD_LAG) begin
      fatal($sformatf("fold word written %0d cycles after the core reset, after the fold's read", core_cycle - anchor));
    end

    wait_refresh_quiet();
    wait_fold_idle();
    check_counter(REG_ECC_SINGLE_COUNT, 1, $sformatf("ECC_SINGLE_COUNT, fold read %0d cycles from the tie", shift));
    check_counter(REG_ECC_DOUBLE_COUNT, 1, $sformatf("ECC_DOUBLE_COUNT, fold read %0d cycles from the tie", shift));
    reg_check(REG_ECC_LAST, expected_last, $sformatf("ECC_LAST, fold read %0d cycles from the tie", shift));
  endtask

  task automatic test_ecc();
    logic [25:0] error_default;
    logic [25:0] data;
    logic [31:0] word;
    logic [31:0] mask;
    logic [31:0] single_before;
    logic [31:0] double_before;
    logic [31:0] single_after;
    logic [31:0] double_after;
    logic [31:0] last;
    longint      corrected;
    longint      uncorrectable;
    int          zone;
    int          ctx;
    int          first;
    int          second;
    int          index;

    start_run();
    error_default = {13'(random_range(0, 8191)), 13'(random_range(0, 8191))};
    reg_write(REG_DEFAULT_VAR, {6'b0, error_default});
    corrected = 0;
    uncorrectable = 0;

    // clean words
    for (int sample = 0; sample < 10; sample++) begin
      zone = random_range(1, 31);
      ctx = random_below(CONTEXTS);
      write_stats(zone, ctx, 26'(random_word()));
      check_stats(zone, ctx, model_stats[zone][ctx], "clean word");
    end
    check_counter(REG_ECC_SINGLE_COUNT, 0, "ECC_SINGLE_COUNT after clean reads");
    check_counter(REG_ECC_DOUBLE_COUNT, 0, "ECC_DOUBLE_COUNT after clean reads");
    check_counter(REG_ECC_LAST, 0, "ECC_LAST after clean reads");

    // single errors
    for (int position = 0; position < 32; position++) begin
      zone = 1 + position % 31;
      ctx = random_below(CONTEXTS);
      data = 26'(random_word());
      mask = 32'h1 << position;
      reg_write(REG_ECC_INJECT, mask);
      if (position < 2) reg_check(REG_ECC_INJECT, mask, "ECC_INJECT before use");
      reg_write(stats_address(zone, ctx), {6'b0, data});
      if (position < 2) reg_check(REG_ECC_INJECT, 0, "ECC_INJECT after use");
      read_stats(zone, ctx, word);
      corrected++;
      if (word[25:0] !== data) fail($sformatf("bit %0d flipped: data reads %07h, expected %07h", position, word[25:0], data));
      if (word[31:26] !== (mnt_reference::ecc_encode(data) ^ mask) >> 26) begin
        fail($sformatf("bit %0d flipped: stored check bits read %06b, expected %06b", position, word[31:26],
                       6'((mnt_reference::ecc_encode(data) ^ mask) >> 26)));
      end
      check_ecc_counts(corrected, uncorrectable, zone, ctx, 1'b0);
    end

    // repeated decode
    read_stats(zone, ctx, word);
    corrected++;
    check_ecc_counts(corrected, uncorrectable, zone, ctx, 1'b0);

    // double errors
    for (int sample = 0; sample < 10; sample++) begin
      case (sample)
        0:       begin first = 26; second = 27; end
        1:       begin first = 0; second = 31; end
        2:       begin first = 3; second = 25; end
        default: begin
          first = random_below(32);
          do second = random_below(32); while (second == first);
        end
      endcase
      zone = random_range(1, 31);
      ctx = random_below(CONTEXTS);
      data = 26'(random_word());
      mask = (32'h1 << first) | (32'h1 << second);
      inject_and_write(zone, ctx, data, mask);
      read_stats(zone, ctx, word);
      uncorrectable++;
      if (word[25:0] !== error_default) begin
        fail($sformatf("bits %0d and %0d flipped: data reads %07h, expected DEFAULT_VAR %07h",
                       first, second, word[25:0], error_default));
      end
      if (word[31:26] !== (mnt_reference::ecc_encode(data) ^ mask) >> 26) begin
        fail($sformatf("bits %0d and %0d flipped: stored check bits read %06b", first, second, word[31:26]));
      end
      check_ecc_counts(corrected, uncorrectable, zone, ctx, 1'b1);
    end

    // counter load
    reg_write(REG_ECC_SINGLE_COUNT, 32'd1000);
    reg_write(REG_ECC_DOUBLE_COUNT, 32'd77);
    check_counter(REG_ECC_SINGLE_COUNT, 1000, "ECC_SINGLE_COUNT after a write");
    check_counter(REG_ECC_DOUBLE_COUNT, 77, "ECC_DOUBLE_COUNT after a write");

    // refresh decoder
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    data = 26'(random_word());
    inject_and_write(0, 3, data, 32'h1 << 9);
    model_stats[0][3] = data;
    data = 26'(random_word());
    inject_and_write(0, 77, data, (32'h1 << 4) | (32'h1 << 17));
    model_stats[0][77] = error_default;
    expect_zone(0);
    reg_read(REG_ECC_SINGLE_COUNT, single_before);
    reg_read(REG_ECC_DOUBLE_COUNT, double_before);
    set_control(CONTROL_TRACK | CONTROL_REFRESH);
    wait_full_tables(2, "refresh over injected errors");
    wait_table_of_zone(0, 4 * table_cycles(), index);
    reg_read(REG_ECC_SINGLE_COUNT, single_after);
    reg_read(REG_ECC_DOUBLE_COUNT, double_after);
    reg_read(REG_ECC_LAST, last);
    if (single_after <= single_before) fail("ECC_SINGLE_COUNT does not count the refresh's corrected reads");
    if (double_after <= double_before) fail("ECC_DOUBLE_COUNT does not count the refresh's uncorrectable reads");
    if (last[11:0] != 12'd3 && last[11:0] != 12'd77) fail($sformatf("ECC_LAST %08h after refresh errors", last));
    if (last[11:0] == 12'd3 && last[16]) fail("ECC_LAST marks the corrected word as uncorrectable");
    if (last[11:0] == 12'd77 && !last[16]) fail("ECC_LAST marks the uncorrectable word as corrected");

    // fold and refresh decodes ending in one cycle
    for (int lane = 0; lane < LANES; lane++) begin
      write_derivative(lane, TIE_FOLD_CTX, random_derivative(40));
      write_derivative(lane, 90, random_derivative(40));
    end
    decode_tie(-2, {15'b0, 1'b1, 4'b0, 5'd0, 7'(TIE_REFRESH_CTX)});
    decode_tie(0, {15'b0, 1'b0, 4'b0, 5'd0, 7'(TIE_FOLD_CTX)});
  endtask

  // ==========================================================================
  // Test: regs
  // ==========================================================================

  localparam int CSR_COUNT     = 15;
  localparam int COUNTER_COUNT = 8;

  logic [15:0] csr_address [CSR_COUNT];
  logic [31:0] csr_reset [CSR_COUNT];
  logic [31:0] csr_mask [CSR_COUNT];
  logic [15:0] counter_address [COUNTER_COUNT];

  function automatic void csr_table();
    logic [15:0] addresses [CSR_COUNT];
    logic [31:0] resets [CSR_COUNT];
    logic [31:0] masks [CSR_COUNT];
    addresses = '{REG_CONTROL, REG_TARGET, REG_PROJECT, REG_FOLD, REG_DEFAULT_VAR,
                  REG_JIT_TEMPLATE, REG_JIT_TEMPLATE + 16'd1, REG_JIT_TEMPLATE + 16'd2, REG_JIT_TEMPLATE + 16'd3,
                  REG_WID_TEMPLATE, REG_WID_TEMPLATE + 16'd1, REG_WID_TEMPLATE + 16'd2, REG_WID_TEMPLATE + 16'd3,
                  REG_NOISE_FLOOR, REG_ECC_INJECT};
    resets = '{CONTROL_RESET, TARGET_RESET, PROJECT_RESET, FOLD_RESET, DEFAULT_VAR_RESET,
               32'h1000, 32'h0800, 32'h0200, 32'h0000, 32'h1000, 32'hFC00, 32'h0100, 32'h0000,
               FLOOR_RESET, 32'h0};
    masks = '{32'h3, 32'hFF_FFFF, 32'hF, 32'hFFF7, 32'h3FF_FFFF,
              32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
              32'hFFFF, 32'hFFFF_FFFF};
    for (int index = 0; index < CSR_COUNT; index++) begin
      csr_address[index] = addresses[index];
      csr_reset[index] = resets[index];
      csr_mask[index] = masks[index];
    end
    counter_address = '{REG_DROP_COUNT, REG_SAT_COUNT, REG_ECC_SINGLE_COUNT, REG_ECC_DOUBLE_COUNT,
                        REG_FIELD_COUNT, REG_FOLDED_TRANSITIONS, REG_MERGED_COUNT, REG_REFRESH_COUNT};
  endfunction

  task automatic check_reset_values(input string when);
    for (int index = 0; index < CSR_COUNT; index++) begin
      reg_check(csr_address[index], csr_reset[index], $sformatf("register %04h %s", csr_address[index], when));
    end
    for (int index = 0; index < COUNTER_COUNT - 1; index++) begin
      reg_check(counter_address[index], 0, $sformatf("counter %04h %s", counter_address[index], when));
    end
    reg_check(REG_ID, ID_VALUE, $sformatf("ID %s", when));
    reg_check(REG_ECC_LAST, 0, $sformatf("ECC_LAST %s", when));
  endtask

  // Template lags in ascending, descending and shuffled order, each write with
  // a value that no lag holds, and every lag read back after it
  task automatic check_template_orders();
    logic [15:0] lag_address [8];
    logic [15:0] lag_value [8];
    int          order [8];
    logic [31:0] data;
    logic [15:0] value;
    bit          taken;

    for (int lag = 0; lag < 4; lag++) begin
      lag_address[lag] = REG_JIT_TEMPLATE + 16'(lag);
      lag_address[4 + lag] = REG_WID_TEMPLATE + 16'(lag);
    end
    for (int index = 0; index < 8; index++) begin
      reg_read(lag_address[index], data);
      lag_value[index] = data[15:0];
    end

    for (int pass = 0; pass < 3; pass++) begin
      for (int index = 0; index < 8; index++) order[index] = pass == 1 ? 7 - index : index;
      if (pass == 2) begin
        for (int index = 7; index > 0; index--) begin
          int other;
          int swap;
          other = random_below(index + 1);
          swap = order[index];
          order[index] = order[other];
          order[other] = swap;
        end
      end
      for (int step = 0; step < 8; step++) begin
        do begin
          value = 16'(random_word());
          taken = 1'b0;
          for (int index = 0; index < 8; index++) taken |= lag_value[index] == value;
        end while (taken);
        reg_write(lag_address[order[step]], {16'b0, value});
        lag_value[order[step]] = value;
        for (int index = 0; index < 8; index++) begin
          reg_check(lag_address[index], {16'b0, lag_value[index]},
                    $sformatf("template %04h after a write to %04h", lag_address[index], lag_address[order[step]]));
        end
      end
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] low_half;
    logic [31:0] high_half;
    logic [31:0] staged;
    longint      sent;
    int          zone;
    int          ctx;
    int          contexts [3];
    logic [15:0] unmapped [12];

    csr_table();
    model_initial_sweep();
    power_up();

    // first reads
    reg_read(REG_STATUS, value);
    if (!value[STATUS_INIT_BUSY] || value[STATUS_BIST_HOLD]) begin
      fail($sformatf("STATUS %08h right after reset, expected init_busy 1 and bist_hold 0", value));
    end
    check_counter(REG_REFRESH_COUNT, 0, "REFRESH_COUNT at reset");
    check_counter(REG_REFRESH_CYCLES, 0, "REFRESH_CYCLES at reset");
    reg_read(REG_ENGINE_INFO, value);
    engines = int'(value[15:8]);
    if (value[7:0] > LATENCY_LIMIT || engines < 2 || engines > 8 || value[31:16] != 0) begin
      fail($sformatf("ENGINE_INFO %08h after reset", value));
    end
    check_counter(REG_ZONES, 0, "ZONES at reset");
    check_reset_values("at reset");
    wait_init();

    // read-only registers
    reg_write(REG_ID, random_word());
    reg_write(REG_ZONES, random_word());
    reg_write(REG_ECC_LAST, random_word());
    reg_write(REG_REFRESH_CYCLES, random_word());
    reg_write(REG_ENGINE_INFO, random_word());
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    check_counter(REG_ZONES, 0, "ZONES after a write");
    check_counter(REG_ECC_LAST, 0, "ECC_LAST after a write");
    reg_read(REG_ENGINE_INFO, value);
    if (int'(value[15:8]) != engines) fail("ENGINE_INFO changed by a write");

    // Read-back. Random templates and CONTROL values leave the taps unknown.
    forget_expected();
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    for (int index = 1; index < CSR_COUNT; index++) begin
      data = random_word();
      reg_write(csr_address[index], data);
      reg_check(csr_address[index], data & csr_mask[index], $sformatf("register %04h read-back", csr_address[index]));
    end
    reg_write(REG_ECC_INJECT, 0);
    data = random_word();
    reg_write(REG_CONTROL, data);
    reg_check(REG_CONTROL, data & 32'h3, "CONTROL read-back");
    check_template_orders();
    write_templates(JIT_TEMPLATE_RESET, WID_TEMPLATE_RESET, FLOOR_RESET[15:0]);
    set_target(TARGET_RESET[23:0]);
    set_shift(4);
    set_fold(3, 1);
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();

    // counter load
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      data = random_word();
      reg_write(counter_address[index], data);
      reg_check(counter_address[index], data, $sformatf("counter %04h after a write", counter_address[index]));
    end

    // counting from a loaded value
    reg_write(REG_DROP_COUNT, 32'hFFFF_FFF0);
    reg_write(REG_FIELD_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_FOLDED_TRANSITIONS, 32'hFFFF_FFF8);
    reg_write(REG_MERGED_COUNT, 32'h1234_5678);
    set_control(0);
    sent = sent_transitions;
    push_cycles(KIND_RANDOM, 1'b0, 0, 4);
    push_field(KIND_RANDOM, 6, 60, 300);
    wait_script_done();
    wait_fold_idle();
    check_counter(REG_DROP_COUNT, 32'hFFFF_FFF0 + (sent_transitions - sent), "DROP_COUNT with tracking off");
    check_counter(REG_FIELD_COUNT, 0, "FIELD_COUNT wrap");
    check_counter(REG_FOLDED_TRANSITIONS, 32'hFFFF_FFF8, "FOLDED_TRANSITIONS with tracking off");
    set_control(CONTROL_TRACK);
    sent = sent_transitions;
    push_field(KIND_RANDOM, 6, 60, 300);
    wait_script_done();
    wait_fold_idle();
    check_counter(REG_FOLDED_TRANSITIONS, (64'hFFFF_FFF8 + (sent_transitions - sent)) & 64'hFFFF_FFFF, "FOLDED_TRANSITIONS wrap");
    check_counter(REG_FIELD_COUNT, 1, "FIELD_COUNT after the wrap");
    check_counter(REG_MERGED_COUNT, 32'h1234_5678, "MERGED_COUNT");
    reg_read(REG_ZONES, value);
    if (value[4:0] !== 5'd6) fail($sformatf("ZONES latest zone %0d, expected 6", value[4:0]));
    reg_write(REG_REFRESH_COUNT, 32'hFFFF_FFFF);
    set_control(CONTROL_TRACK | CONTROL_REFRESH);
    wait_full_tables(1, "refresh count wrap");
    set_control(CONTROL_TRACK);
    wait_refresh_quiet();
    reg_read(REG_REFRESH_COUNT, value);
    if (value > 32'd3) fail($sformatf("REFRESH_COUNT %08h after wrapping from FFFFFFFF", value));

    // derivative tables
    for (int lane = 0; lane < LANES; lane++) begin
      contexts = '{0, 127, random_range(1, 126)};
      for (int pick = 0; pick < 3; pick++) begin
        ctx = contexts[pick];
        low_half = random_word();
        high_half = random_word();
        reg_write(deriv_address(lane, ctx, 0), low_half);
        reg_write(deriv_address(lane, ctx, 1), high_half);
        reg_check(deriv_address(lane, ctx, 0), low_half, $sformatf("DERIV lane %0d context %0d low half", lane, ctx));
        reg_check(deriv_address(lane, ctx, 1), high_half, $sformatf("DERIV lane %0d context %0d high half", lane, ctx));
        deriv_words[lane][ctx] = {high_half, low_half};
        deriv_known[lane][ctx] = 1'b1;
      end
      staged = random_word();
      reg_write(deriv_address(lane, ctx, 0), staged);
      reg_check(deriv_address(lane, ctx, 0), low_half, $sformatf("DERIV lane %0d low half before its high half", lane));
      high_half = random_word();
      reg_write(deriv_address(lane, ctx, 1), high_half);
      reg_check(deriv_address(lane, ctx, 0), staged, $sformatf("DERIV lane %0d staged low half", lane));
      reg_check(deriv_address(lane, ctx, 1), high_half, $sformatf("DERIV lane %0d high half", lane));
      deriv_words[lane][ctx] = {high_half, staged};
    end

    // statistics
    for (int sample = 0; sample < 8; sample++) begin
      zone = random_below(ZONES);
      ctx = random_below(CONTEXTS);
      write_stats(zone, ctx, 26'(random_word()));
      check_stats(zone, ctx, model_stats[zone][ctx], "STATS read-back");
    end

    // unmapped addresses
    unmapped = '{16'h0011, 16'h001F, 16'h002B, 16'h002F, 16'h0031, 16'h00FF,
                 16'h0FFF, 16'h1400, 16'h1FFF, 16'h3000, 16'h8000, 16'hFFFF};
    for (int index = 0; index < 12; index++) begin
      reg_write(unmapped[index], random_word());
      reg_check(unmapped[index], 0, $sformatf("unmapped address %04h", unmapped[index]));
    end

    // reset values after core_rst_n
    for (int index = 0; index < CSR_COUNT - 1; index++) reg_write(csr_address[index], random_word());
    for (int index = 0; index < COUNTER_COUNT; index++) reg_write(counter_address[index], random_word());
    reg_write(REG_ECC_INJECT, 0);
    #3.3;
    pulse_core_reset(CORE_RESET_NS);
    model_initial_sweep();
    check_reset_values("after core_rst_n");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  localparam int BOUNDARY_ZONE   = 7;
  localparam int BOUNDARY_LENGTH = 600;

  // smp_sector stays low through a core_rst_n pulse of the minimum length, and
  // the field rises at the given edge after core_rst_n rises. A rise at edge 1
  // is inside the reset, so the field is ignored. The field outlasts the
  // initial sweeps, and each lane sees the same derivatives and residuals, so
  // every transition of a context gives the same squares and the fold does not
  // depend on how many were dropped during the sweeps.
  task automatic boundary_field(input int edge_number);
    string       when;
    int          edges_before;
    realtime     offset;
    int          first;
    int          ends;
    int          field;
    longint      sent;
    logic [31:0] dropped;
    logic [31:0] folded;
    logic [31:0] value;

    when = $sformatf("a field rising at edge %0d after core_rst_n", edge_number);
    wait_script_done();
    clear_squares();

    // core_rst_n rises a quarter period after the rising edge before edge 1
    edges_before = int'($ceil(CORE_RESET_NS / core_period - 0.25));
    offset = (edges_before + 0.25) * core_period - CORE_RESET_NS;
    script_hold = 1'b1;
    push_cycles(KIND_MAPPED, 1'b0, 0, edges_before + edge_number - 1);
    push_cycles(KIND_MAPPED, 1'b1, BOUNDARY_ZONE, BOUNDARY_LENGTH);
    push_cycles(KIND_MAPPED, 1'b0, 0, 40);
    @(posedge core_clk);
    script_hold = 1'b0;
    #(offset);
    pulse_core_reset(CORE_RESET_NS);

    // Zone 7 tables are not compared, because the refresh may read contexts
    // 37 and 90 before or after the fold.
    model_initial_sweep();
    expected_known[BOUNDARY_ZONE] = 1'b0;
    reference_target = TARGET_RESET[23:0];
    first = tables_complete;
    ends = reference_ends;
    field = reference_field;
    sent = sent_transitions;

    wait_script_done();
    if (sector_rise_edge != edge_number) begin
      fail($sformatf("set-up: the field rose at edge %0d after core_rst_n, not at edge %0d", sector_rise_edge, edge_number));
    end
    if (square_varies[37] || square_varies[90]) fail("set-up: the field gives varying squares");
    wait_fold_idle();

    // counters
    check_counter(REG_FIELD_COUNT, reference_ends - ends, $sformatf("FIELD_COUNT after %s", when));
    reg_read(REG_DROP_COUNT, dropped);
    reg_read(REG_FOLDED_TRANSITIONS, folded);
    note($sformatf("%s: %0d transitions dropped, %0d folded", when, dropped, folded));
    if (longint'(dropped) + longint'(folded) != sent_transitions - sent) begin
      fail($sformatf("DROP_COUNT %0d and FOLDED_TRANSITIONS %0d after %s, expected %0d transitions in all",
                     dropped, folded, when, sent_transitions - sent));
    end

    // statistics
    if (reference_field != field) predict_fold(reference_field % MAX_FIELDS, BOUNDARY_ZONE, FOLD_ALPHA, FOLD_MIN_COUNT);
    check_stats(BOUNDARY_ZONE, 37, model_stats[BOUNDARY_ZONE][37], when);
    check_stats(BOUNDARY_ZONE, 90, model_stats[BOUNDARY_ZONE][90], when);

    // first table and ZONES
    wait_tables(first + 1 - tables_complete, 4 * table_cycles(), $sformatf("first table after %s", when));
    if (table_zone_ring[first % TABLE_RING] != reference_zone) begin
      fail($sformatf("first tap table after %s has tap_zone %0d, expected %0d", when,
                     table_zone_ring[first % TABLE_RING], reference_zone));
    end
    reg_read(REG_ZONES, value);
    if (value !== {11'b0, 5'(reference_zone), 3'b0, 5'(reference_zone), 3'b0, 5'(reference_zone)}) begin
      fail($sformatf("ZONES reads %08h after %s, expected zone %0d in all three fields", value, when, reference_zone));
    end
  endtask

  // Register and TAP accesses in the first cycle after a reset
  task automatic first_accesses(input logic [15:0] address, input logic [31:0] expected, input string when);
    fork
      reg_check(address, expected, $sformatf("register %04h in the first register cycle after %s", address, when));
      tap_check_idcode(1'b1, $sformatf("in the first test clock cycle after %s", when));
    join
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    logic [27:0] status;
    logic [27:0] later;
    bit          completed;
    bit          write;
    longint      release_cycle;
    longint      ack_cycle;
    int          waited;
    int          tap_offsets [12];
    int          first;
    int          ends;

    start_run();
    forget_expected();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    background_traffic = 1'b1;
    repeat (600) @(negedge core_clk);

    // core reset alone
    for (int offset = 0; offset < 10; offset++) begin
      write = offset % 2 == 0;
      previous = 32'(random_below(65536));
      value = 32'(random_below(65536));
      reg_write(REG_NOISE_FLOOR, previous);
      fork
        reg_transfer(write, REG_NOISE_FLOOR, value, data, completed);
        begin
          @(posedge reg_req);
          #(offset * REG_PERIOD + 3.7);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      if (!write && data !== previous && data !== FLOOR_RESET) begin
        fail($sformatf("NOISE_FLOOR read across core_rst_n gives %08h, expected %08h or the reset value", data, previous));
      end
      reg_read(REG_NOISE_FLOOR, data);
      if (write && data !== value && data !== FLOOR_RESET) begin
        fail($sformatf("NOISE_FLOOR written across core_rst_n reads %08h, expected %08h or the reset value", data, value));
      end
      repeat (random_range(300, 400)) @(negedge core_clk);
      #0.21;
      pulse_core_reset(CORE_RESET_NS);
      first_accesses(REG_FOLD, FOLD_RESET, "core_rst_n");
      wait_init();
    end

    // statistics and derivative reads during core reset
    value = random_word();
    reg_write(deriv_address(2, 9, 0), value);
    reg_write(deriv_address(2, 9, 1), ~value);
    for (int length = 0; length < 2; length++) begin
      core_rst_n = 1'b0;
      #7.9;
      fork
        begin
          reg_read(length == 0 ? stats_address(9, 40) : deriv_address(2, 9, 1), data);
          ack_cycle = core_cycle;
        end
        begin
          #((length == 0 ? CORE_RESET_NS : 300.0) - 7.9);
          core_rst_n = 1'b1;
          release_cycle = core_cycle;
        end
      join
      if (ack_cycle - release_cycle < (length == 0 ? 256 : 128)) begin
        fail($sformatf("%s read acknowledged %0d cycles after core_rst_n, before the initial sweeps can end",
                       length == 0 ? "STATS" : "DERIV", ack_cycle - release_cycle));
      end
      if (length == 0 && data[25:0] !== DEFAULT_VAR_RESET[25:0]) begin
        fail($sformatf("STATS read after core_rst_n gives %07h, expected DEFAULT_VAR", data[25:0]));
      end
      if (length == 1 && data !== ~value) begin
        fail($sformatf("DERIV read after core_rst_n gives %08h, expected %08h", data, ~value));
      end
    end

    // register reset alone
    for (int offset = 0; offset < 10; offset++) begin
      previous = 32'(random_below(65536));
      value = 32'(random_below(65536));
      reg_write(REG_NOISE_FLOOR, previous);
      reg_write(REG_TARGET, 32'h0000_1020);
      reference_target = 24'h00_1020;
      generator.target = 24'h00_1020;
      fork
        begin
          case (offset % 4)
            0:       reg_transfer(1'b1, REG_NOISE_FLOOR, value, data, completed);
            1:       reg_transfer(1'b0, REG_TARGET, '0, data, completed);
            2:       reg_transfer(1'b0, stats_address(2, offset), '0, data, completed);
            default: reg_transfer(1'b1, deriv_address(1, offset, 0), value, data, completed);
          endcase
        end
        begin
          @(posedge reg_req);
          #(offset * REG_PERIOD + 2.9);
          pulse_reg_reset(REG_RESET_NS);
        end
      join
      first_accesses(REG_ID, ID_VALUE, "reg_rst_n");
      reg_read(REG_NOISE_FLOOR, data);
      if (data !== previous && !(offset % 4 == 0 && data === value)) begin
        fail($sformatf("NOISE_FLOOR reads %08h after reg_rst_n, expected %08h%s", data, previous,
                       offset % 4 == 0 ? " or the interrupted write" : ""));
      end
    end

    // TAP reset alone
    tap_offsets = '{0, 1, 2, 3, 4, 5, 6, 8, 12, 20, 30, 38};
    for (int index = 0; index < 12; index++) begin
      fork
        tap_check_idcode(1'b1, "interrupted by jtag_trst_n");
        begin
          repeat (tap_offsets[index]) @(posedge jtag_tck);
          #3.1;
          pulse_tap_reset(TAP_RESET_NS);
        end
      join
      fork
        reg_check(REG_ID, ID_VALUE, "ID in the first register cycle after jtag_trst_n");
        tap_check_idcode(1'b0, "in the first test clock cycle after jtag_trst_n");
      join
    end

    // core and register resets together
    value = 32'(random_below(65536));
    fork
      reg_transfer(1'b1, REG_NOISE_FLOOR, value, data, completed);
      begin
        @(posedge reg_req);
        #13.3;
        fork
          pulse_core_reset(CORE_RESET_NS);
          pulse_reg_reset(REG_RESET_NS);
        join
      end
    join
    first_accesses(REG_FOLD, FOLD_RESET, "core_rst_n and reg_rst_n");
    wait_init();

    // all three resets
    fork
      reg_transfer(1'b0, REG_ID, '0, data, completed);
      tap_check_idcode(1'b1, "interrupted by all resets");
      begin
        #27.1;
        fork
          pulse_core_reset(CORE_RESET_NS);
          begin
            pulse_reg_reset(REG_RESET_NS);
            reg_check(REG_FOLD, FOLD_RESET, "FOLD in the first register cycle after all resets");
          end
          begin
            pulse_tap_reset(TAP_RESET_NS);
            tap_check_idcode(1'b0, "in the first test clock cycle after all resets");
          end
        join
      end
    join
    wait_init();

    // core reset after BIST
    background_traffic = 1'b0;
    wait_script_done();
    stream_abort_allowed = 1'b1;
    bist_set_run(1'b1);
    bist_wait_done(40, status);
    if (status[1:0] !== 2'b11) fail($sformatf("MBIST_STATUS %07h before the core reset", status));
    #1.7;
    pulse_core_reset(CORE_RESET_NS);
    bist_status(status);
    repeat (3200) @(negedge core_clk);
    bist_status(later);
    if (status[0] || later[0]) begin
      fail($sformatf("MBIST_STATUS done reads %b then %b after core_rst_n with the run level high, expected 0 until a new run",
                     status[0], later[0]));
    end
    reg_read(REG_STATUS, value);
    if (!value[STATUS_BIST_HOLD]) fail("STATUS.bist_hold low after core_rst_n with the run level high");
    bist_set_run(1'b0);
    repeat (20) @(negedge core_clk);
    stream_abort_allowed = 1'b0;
    wait_init();
    check_stats(3, 3, DEFAULT_VAR_RESET[25:0], "after BIST and core_rst_n");

    // TAP reset during BIST
    stream_abort_allowed = 1'b1;
    bist_set_run(1'b1);
    repeat (1000) @(negedge core_clk);
    #2.3;
    pulse_tap_reset(TAP_RESET_NS);
    fork
      tap_check_idcode(1'b0, "after jtag_trst_n during BIST");
      begin
        repeat (40) @(negedge core_clk);
        stream_abort_allowed = 1'b0;
      end
    join
    waited = 0;
    do begin
      reg_read(REG_STATUS, value);
      waited++;
      if (waited > 100) fatal("STATUS.bist_hold stays high after jtag_trst_n");
    end while (value[STATUS_BIST_HOLD]);
    wait_init();
    check_stats(7, 9, DEFAULT_VAR_RESET[25:0], "after jtag_trst_n during BIST");
    bist_status(status);
    if (status[0]) fail("MBIST_STATUS done high after the run level was reset");

    // clean traffic
    release_cycle = sent_transitions;
    push_cycles(KIND_RANDOM, 1'b0, 0, 8);
    push_field(KIND_RANDOM, 14, 400, 600);
    wait_script_done();
    wait_fold_idle();
    check_counter(REG_FOLDED_TRANSITIONS, sent_transitions - release_cycle, "FOLDED_TRANSITIONS after the resets");
    check_counter(REG_DROP_COUNT, 0, "DROP_COUNT after the resets");
    check_counter(REG_FIELD_COUNT, 1, "FIELD_COUNT after the resets");

    // field across core_rst_n
    open_held_field();
    repeat (200) @(negedge core_clk);
    #0.21;
    pulse_core_reset(CORE_RESET_NS);
    model_initial_sweep();
    first = tables_complete;
    ends = reference_ends;
    close_held_field(HELD_AFTER + 256);
    check_held_field(reference_ends - ends, 0, first, "core_rst_n");

    // field rising just after core_rst_n
    for (int pick = 0; pick < 2; pick++) begin
      logic [63:0] word;
      word = random_derivative(4);
      for (int lane = 0; lane < LANES; lane++) write_derivative(lane, pick == 0 ? 37 : 90, word);
    end
    for (int index = 0; index < 8; index++) generator.mapped_sample[index] = random_range(-60, 60);
    generator.select(2, 0);
    boundary_field(1);
    boundary_field(4);
  endtask

  // ==========================================================================
  // Test: engine
  // ==========================================================================

  logic [31:0] engine_cases [CASES * CASE_WORDS];

  task automatic read_engine_cases();
    int    file;
    int    lines;
    string line;
    file = $fopen(CASES_FILE, "r");
    if (file == 0) begin
      fatal($sformatf("%s is missing; the engine run compares against it", CASES_FILE));
      return;
    end
    lines = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) > 1) lines++;
    end
    $fclose(file);
    if (lines != CASES * CASE_WORDS) begin
      fatal($sformatf("%s holds %0d words, expected %0d", CASES_FILE, lines, CASES * CASE_WORDS));
      return;
    end
    $readmemh(CASES_FILE, engine_cases);
  endtask

  function automatic logic [63:0] case_template(input int base);
    logic [63:0] template;
    for (int lag = 0; lag < 4; lag++) template[16 * lag +: 16] = engine_cases[base + lag][15:0];
    return template;
  endfunction

  function automatic logic [63:0] case_tap(input int base, input int ctx);
    return {engine_cases[base + 137 + 2 * ctx + 1], engine_cases[base + 137 + 2 * ctx]};
  endfunction

  task automatic test_engine();
    int          zones [CASES];
    int          base;
    int          zone;
    int          index;
    int          differing;
    logic [31:0] drops_before;
    logic [31:0] value;
    longint      sent;

    read_engine_cases();
    if (errors != 0) return;

    // own arithmetic against the file
    for (int number = 0; number < CASES; number++) begin
      base = number * CASE_WORDS;
      differing = 0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (mnt_reference::engine_word(int'(engine_cases[base + 9 + ctx][12:0]), int'(engine_cases[base + 9 + ctx][25:13]),
                        case_template(base), case_template(base + 4), engine_cases[base + 8][15:0])
            !== case_tap(base, ctx)) differing++;
      end
      if (differing != 0) fail($sformatf("case %0d: the bench's engine arithmetic differs from the case file in %0d words",
                                         number, differing));
    end

    start_run();
    zones = '{7, 19, 26, 2, 13, 22};
    for (int number = 0; number < CASES; number++) begin
      base = number * CASE_WORDS;
      zone = zones[number];

      // templates and statistics
      forget_expected();
      set_control(0);
      wait_refresh_quiet();
      write_templates(case_template(base), case_template(base + 4), engine_cases[base + 8][15:0]);
      for (int ctx = 0; ctx < CONTEXTS; ctx++) write_stats(zone, ctx, engine_cases[base + 9 + ctx][25:0]);
      for (int ctx = 0; ctx < CONTEXTS; ctx++) expected_words[zone][ctx] = case_tap(base, ctx);
      expected_known[zone] = 1'b1;

      // A field points the refresh at the zone. With tracking off it only drops.
      reg_read(REG_DROP_COUNT, drops_before);
      sent = sent_transitions;
      push_cycles(KIND_RANDOM, 1'b0, 0, 4);
      push_field(KIND_RANDOM, zone, 30, 30);
      wait_script_done();
      reg_read(REG_ZONES, value);
      if (int'(value[4:0]) != zone) fail($sformatf("ZONES latest zone %0d, expected %0d", value[4:0], zone));
      check_counter(REG_DROP_COUNT, longint'(drops_before) + sent_transitions - sent, "DROP_COUNT with tracking off");

      // first table of the zone
      set_control(CONTROL_REFRESH);
      wait_table_of_zone(zone, 4 * table_cycles(), index);
      differing = 0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (table_ring[index % TABLE_RING][ctx] !== case_tap(base, ctx)) differing++;
      end
      if (differing != 0) fail($sformatf("case %0d: %0d of 128 streamed tap words differ from the case file", number, differing));
    end
  endtask

  // ==========================================================================
  // Test: sweep
  // ==========================================================================

  // Hits of the staged script
  function automatic void staged_hits(output bit hits [LANES][CONTEXTS]);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) hits[lane][ctx] = 1'b0;
    end
    for (int k = 1; k < sample_script.size() - 1; k++) begin
      if (sample_script[k].sector) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int         n;
          logic       bits [8];
          logic [6:0] ctx;
          n = 4 * k + lane;
          for (int offset = -4; offset < 4; offset++) begin
            bits[offset + 4] = sample_script[(n + offset) / 4].decisions[(n + offset) % 4];
          end
          if (bits[4] != bits[3]) begin
            ctx = {bits[0], bits[1], bits[2], bits[4], bits[5], bits[6], bits[7]};
            hits[lane][ctx] = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic logic [25:0] square_value(input int ctx);
    int jitter;
    int width;
    jitter = square_jitter[ctx] > VARIANCE_MAX ? VARIANCE_MAX : square_jitter[ctx];
    width = square_width[ctx] > VARIANCE_MAX ? VARIANCE_MAX : square_width[ctx];
    return {13'(width), 13'(jitter)};
  endfunction

  function automatic bit field_hit(input int slot, input int ctx);
    for (int lane = 0; lane < LANES; lane++) begin
      if (field_hits[slot][lane][ctx] != 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic test_sweep();
    bit          hits [LANES][CONTEXTS];
    logic [63:0] context_word [CONTEXTS];
    logic [31:0] word;
    logic [31:0] earlier;
    int          first_field;
    int          slots [4];
    int          zones [4];
    int          dropped;
    int          loaded;
    int          ctx;

    start_run();
    forget_expected();
    set_fold(0, 1);
    for (int index = 0; index < 8; index++) generator.mapped_sample[index] = random_range(-100, 100);
    clear_squares();

    // Staged script: mixed patterns, a fully busy field one cycle after the
    // first ends, then after pauses a mixed field and one past the count stop.
    script_hold = 1'b1;
    zones = '{5, 6, 7, 8};
    generator.select(2, 0);
    push_cycles(KIND_MAPPED, 1'b0, 0, 6);
    for (int segment = 0; segment < 5; segment++) begin
      generator.select(random_range(2, 8) / 2 * 2, random_below(8));
      if (segment == 2) generator.select(3, random_below(3));
      push_cycles(KIND_MAPPED, 1'b1, zones[0], 100);
    end
    push_cycles(KIND_MAPPED, 1'b0, 0, 1);
    generator.select(2, 0);
    push_cycles(KIND_MAPPED, 1'b1, zones[1], 400);
    push_cycles(KIND_MAPPED, 1'b0, 0, 8);
    sample_script[sample_script.size() - 1].pause = 1'b1;
    push_cycles(KIND_MAPPED, 1'b0, 0, 6);
    for (int segment = 0; segment < 3; segment++) begin
      generator.select(random_range(2, 8) / 2 * 2, random_below(8));
      push_cycles(KIND_MAPPED, 1'b1, zones[2], 100);
    end
    push_cycles(KIND_MAPPED, 1'b0, 0, 8);
    sample_script[sample_script.size() - 1].pause = 1'b1;
    generator.select(2, 1);
    push_cycles(KIND_MAPPED, 1'b0, 0, 8);
    push_cycles(KIND_MAPPED, 1'b1, zones[3], 4200);
    push_cycles(KIND_MAPPED, 1'b0, 0, 8);

    // derivative words
    staged_hits(hits);
    loaded = 0;
    for (ctx = 0; ctx < CONTEXTS; ctx++) context_word[ctx] = random_derivative(12);
    for (int lane = 0; lane < LANES; lane++) begin
      for (ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (hits[lane][ctx]) begin
          write_derivative(lane, ctx, context_word[ctx]);
          loaded++;
        end
      end
    end
    note($sformatf("%0d lane contexts loaded for the sweep script", loaded));

    // play, folding each part
    first_field = reference_field + 1;
    for (int part = 0; part < 3; part++) begin
      script_hold = 1'b0;
      while (!script_hold && sample_script.size() != 0) @(negedge core_clk);
      wait_fold_idle();
    end
    wait_script_done();
    for (int field = 0; field < 4; field++) slots[field] = (first_field + field) % MAX_FIELDS;
    if (reference_field != first_field + 3) fail($sformatf("the sweep script made %0d fields, not 4", reference_field - first_field + 1));
    for (ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (square_varies[ctx]) fail($sformatf("the sweep data give context %0d varying squares", ctx));
    end
    for (int field = 0; field < 4; field++) begin
      if (field_unknown[slots[field]] != 0) fail("the sweep script hit a context without a loaded derivative");
    end

    // conservation
    dropped = dropped_in_field(slots[3]);
    note($sformatf("%0d transitions sent, %0d past the count stop", sent_transitions, dropped));
    if (dropped == 0) fail("the long field does not reach the count stop");
    check_counter(REG_DROP_COUNT, dropped, "DROP_COUNT");
    check_counter(REG_FOLDED_TRANSITIONS, sent_transitions - dropped, "FOLDED_TRANSITIONS");
    check_counter(REG_FIELD_COUNT, 4, "FIELD_COUNT");
    check_counter(REG_MERGED_COUNT, 0, "MERGED_COUNT");

    // fields folded alone
    for (int field = 2; field < 4; field++) begin
      for (ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (field_hit(slots[field], ctx)) check_stats(zones[field], ctx, square_value(ctx), "field folded alone");
      end
    end

    // The busy field's transitions may fold into the first field's zone.
    for (ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (field_hit(slots[0], ctx)) check_stats(zones[0], ctx, square_value(ctx), "field ended before a busy field");
      if (field_hit(slots[1], ctx)) begin
        read_stats(zones[1], ctx, word);
        read_stats(zones[0], ctx, earlier);
        if (word[25:0] !== square_value(ctx) && word[25:0] !== default_var) begin
          fail($sformatf("zone %0d context %0d reads %07h, expected %07h or DEFAULT_VAR", zones[1], ctx, word[25:0],
                         square_value(ctx)));
        end
        if (earlier[25:0] !== square_value(ctx) && earlier[25:0] !== default_var) begin
          fail($sformatf("zone %0d context %0d reads %07h, expected %07h or DEFAULT_VAR", zones[0], ctx, earlier[25:0],
                         square_value(ctx)));
        end
        if (word[25:0] !== square_value(ctx) && earlier[25:0] !== square_value(ctx)) begin
          fail($sformatf("context %0d of the busy field reached neither zone %0d nor zone %0d", ctx, zones[1], zones[0]));
        end
      end
    end

    // contexts without transitions
    for (int zone = 0; zone < 4; zone++) begin
      for (int sample = 0; sample < 3; sample++) begin
        ctx = random_below(CONTEXTS);
        if (!field_hit(slots[zone], ctx) && !(zone == 0 && field_hit(slots[1], ctx))) begin
          check_stats(zones[zone], ctx, default_var, "context without transitions");
        end
      end
    end
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : main
    realtime watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    trace_enabled = $test$plusargs("trace");
    random_numbers = new(seed_value);
    generator = new(random_numbers);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) deriv_known[lane][ctx] = 1'b0;
    end
    for (int zone = 0; zone < ZONES; zone++) zone_started[zone] = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      history_decisions[slot] = '0;
      history_sector[slot] = 1'b0;
      history_zone[slot] = '0;
      history_hold[slot] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) history_residual[slot][lane] = 0;
    end
    clear_squares();
    $display("BENCH NOTE test %s, seed %0d, core period %0.4f ns", test_name, seed_value, core_period);

    // watchdog, about three times a normal run
    case (test_name)
      "workload": watchdog = 300_000.0;
      "resets":   watchdog = 200_000.0;
      "engine":   watchdog = 200_000.0;
      "ecc":      watchdog = 100_000.0;
      "regs":     watchdog = 100_000.0;
      default:    watchdog = 80_000.0;
    endcase
    fork
      begin
        #(watchdog);
        fatal($sformatf("watchdog: the run did not end within %0.0f ns", watchdog));
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "stream":     test_stream();
      "fields":     test_fields();
      "clip":       test_clip();
      "ecc":        test_ecc();
      "regs":       test_regs();
      "resets":     test_resets();
      "engine":     test_engine();
      "sweep":      test_sweep();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(negedge core_clk);
    finish_bench();
  end

endmodule
