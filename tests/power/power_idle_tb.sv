// ============================================================================
// power_idle_tb.sv    Full-rate tracking with the refresh idle
// ============================================================================

`timescale 1ns/1ps

module power_idle_tb;

  import mnt_tb_pkg::*;

  localparam realtime REG_PERIOD     = 10.0;
  localparam realtime JTAG_PERIOD    = 20.0;
  localparam realtime WATCHDOG_NS    = 400_000.0;
  localparam int      REG_TIMEOUT    = 2000;
  localparam int      LEAD_FIELDS    = 5;
  localparam int      WINDOW_FIELDS  = 8;
  localparam int      FIELD_SHORTEST = 600;
  localparam int      FIELD_LONGEST  = 1000;
  localparam int      FIELD_GAP      = 40;
  localparam int      DERIV_AMPLITUDE = 40;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic [31:0] smp_data    = '0;
  logic [3:0]  smp_dec     = '0;
  logic [4:0]  smp_zone    = '0;
  logic        smp_sector  = 1'b0;
  logic        tap_ready   = 1'b1;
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
  // Settings and verdict
  // ==========================================================================

  longint      seed_value   = 1;
  realtime     core_period  = 0.7407;
  logic [31:0] control      = CONTROL_TRACK;
  int          errors       = 0;
  longint      core_cycle   = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL idle: %s (core cycle %0d)", message, core_cycle);
  endfunction

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL idle: %0d errors", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are rounded to whole picoseconds from the start, so that the
  // average period stays exact.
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
  // Register port
  // ==========================================================================

  int          requests       = 0;
  int          served         = 0;
  bit          request_write  = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data   = '0;
  logic [31:0] response_data  = '0;

  // One driver process serves every access, which keeps the build small.
  initial begin : register_driver
    int cycles;
    forever begin
      wait (served != requests);

      // previous handshake closed
      @(negedge reg_clk);
      while (reg_ack) @(negedge reg_clk);

      // request until acknowledge
      reg_we = request_write;
      reg_addr = request_address;
      reg_wdata = request_data;
      reg_req = 1'b1;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %04h within %0d register cycles", request_address, REG_TIMEOUT));
          finish_bench();
        end
      end while (!reg_ack);
      response_data = reg_rdata;
      reg_req = 1'b0;
      served = requests;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    request_write = write;
    request_address = address;
    request_data = data;
    requests++;
    wait (served == requests);
    read_data = response_data;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int limit_cycles, input string what);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    reg_read(REG_STATUS, status);
    while ((status & mask) != 0) begin
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%s still busy after %0d cycles", what, limit_cycles));
        finish_bench();
      end
      reg_read(REG_STATUS, status);
    end
  endtask

  // ==========================================================================
  // Samples
  // ==========================================================================

  mnt_random     random_numbers;
  mnt_traffic    generator;
  sample_cycle_t sample_script [$];
  longint        driven_cycles   = 0;
  longint        in_field_cycles = 0;
  longint        transitions     = 0;
  logic          last_decision   = 1'b0;

  // Driven on the falling edge. A transition is a decision that differs from
  // the sample before it, which for lane 0 is lane 3 of the cycle before.
  always @(negedge core_clk) begin : sample_driver
    sample_cycle_t cycle;
    if (sample_script.size() != 0) begin
      cycle = sample_script.pop_front();
    end else begin
      cycle = '0;
      cycle.zone = smp_zone;
      cycle.decisions = {4{last_decision}};
    end
    if (cycle.sector) begin
      in_field_cycles++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (cycle.decisions[lane] != (lane == 0 ? last_decision : cycle.decisions[lane - 1])) transitions++;
      end
    end
    last_decision = cycle.decisions[LANES - 1];
    smp_sector = cycle.sector;
    smp_zone = cycle.zone;
    smp_dec = cycle.decisions;
    smp_data = cycle.data;
    driven_cycles++;
  end

  function automatic void push_field(input int zone, input int length);
    for (int index = 0; index < length + FIELD_GAP; index++) begin
      sample_script.push_back(generator.make_cycle(KIND_RANDOM, index < length, zone));
    end
  endfunction

  task automatic wait_script_done();
    while (sample_script.size() != 0) @(negedge core_clk);
    repeat (4) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Refresh watch
  // ==========================================================================

  bit     window_open    = 1'b0;
  longint window_valid   = 0;

  always @(negedge core_clk) begin : stream_watch
    if (window_open && tap_valid !== 1'b0) window_valid++;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic power_up();
    #200.3;
    core_rst_n = 1'b1;
    #1.4;
    reg_rst_n = 1'b1;
    #1.9;
    jtag_trst_n = 1'b1;
  endtask

  task automatic run();
    logic [31:0] value;
    logic [31:0] refreshes_before;
    logic [31:0] refreshes_after;
    logic [31:0] folded;
    logic [31:0] dropped;
    int          zone;
    int          last_zone;
    longint      window_start;
    real         samples_per_cycle;

    // reset and initial sweeps
    power_up();
    wait_status_clear(32'(1 << STATUS_INIT_BUSY), 4000, "initial sweeps");

    // tracking on, refresh off, and the workload's derivatives
    reg_write(REG_CONTROL, control);
    reg_read(REG_CONTROL, value);
    if (value !== control) fail($sformatf("CONTROL reads %08h, expected %08h", value, control));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        for (int half = 0; half < 2; half++) begin
          logic [31:0] word;
          for (int tap = 0; tap < 4; tap++) word[8 * tap +: 8] = 8'(random_numbers.range(-DERIV_AMPLITUDE, DERIV_AMPLITUDE));
          reg_write(deriv_address(lane, ctx, half), word);
        end
      end
    end
    reg_read(REG_REFRESH_COUNT, refreshes_before);

    // lead fields, each in a new zone
    last_zone = 0;
    for (int field = 0; field < LEAD_FIELDS; field++) begin
      do zone = random_numbers.below(ZONES); while (zone == last_zone);
      push_field(zone, random_numbers.range(FIELD_SHORTEST, FIELD_LONGEST));
      last_zone = zone;
    end

    // The window covers the fields of the last zone, as in the workload.
    window_start = driven_cycles + longint'(sample_script.size());
    for (int field = 0; field < WINDOW_FIELDS; field++) begin
      push_field(last_zone, random_numbers.range(FIELD_SHORTEST, FIELD_LONGEST));
    end
    while (driven_cycles < window_start) @(negedge core_clk);
    window_open = 1'b1;
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    wait_script_done();
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    window_open = 1'b0;

    // fold drained
    repeat (24) @(negedge core_clk);
    wait_status_clear(32'(1 << STATUS_FOLD_BUSY), 8000, "fold");

    // counters
    reg_read(REG_FOLDED_TRANSITIONS, folded);
    reg_read(REG_DROP_COUNT, dropped);
    reg_read(REG_REFRESH_COUNT, refreshes_after);
    reg_read(REG_STATUS, value);
    samples_per_cycle = real'(4 * in_field_cycles - (transitions - longint'(folded))) / real'(in_field_cycles);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE drop_count %0d", dropped);
    $display("BENCH NOTE %0d in-field cycles, %0d transitions sent, %0d folded", in_field_cycles, transitions, folded);

    // checks
    if (longint'(folded) != transitions) fail($sformatf("FOLDED_TRANSITIONS %0d, but %0d transitions were sent", folded, transitions));
    if (dropped != 0) fail($sformatf("DROP_COUNT %0d in full-rate tracking", dropped));
    if (refreshes_after != refreshes_before) fail($sformatf("REFRESH_COUNT went from %0d to %0d", refreshes_before, refreshes_after));
    if (window_valid != 0) fail($sformatf("tap_valid high in %0d cycles of the window", window_valid));
    if (value[STATUS_REFRESH_BUSY] !== 1'b0) fail("STATUS.refresh_busy is set after the window");
  endtask

  initial begin : main
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("control=%h", control));
    random_numbers = new(seed_value);
    generator = new(random_numbers);
    $display("BENCH NOTE test idle, seed %0d, core period %0.4f ns, CONTROL %08h", seed_value, core_period, control);
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS));
        finish_bench();
      end
    join_none
    run();
    repeat (50) @(negedge core_clk);
    finish_bench();
  end

endmodule
