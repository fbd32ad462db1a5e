// ============================================================================
// scan_shift_tb.sv    Shift test of every scan chain in the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chains, polarities, pin settings and the shift period come from the
  // scan view of the stitched layout.
  `include "scan_chains.svh"

  localparam int  SEGMENT = MAX_LENGTH + 16;
  localparam int  CYCLES = 5 * SEGMENT;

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

  // cell_qn[FIRST[k] + p] is the QN pin of the flop at position p of chain k
  `include "scan_cells.svh"

  // Shift runs core_clk and reg_clk at the same period on the same edge.
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Each chain gets its own stream: a zero flush, a step to ones, the flush
  // pattern 0011 and random data over two segments.
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic setup_failed = 1'b0;
  int   cell_wrong [CHAINS];
  int   cell_first [CHAINS];
  int   cell_cycles = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < SEGMENT) begin
          sent[chain][cycle] = 1'b0;
        end else if (cycle < 2 * SEGMENT) begin
          sent[chain][cycle] = 1'b1;
        end else if (cycle < 3 * SEGMENT) begin
          sent[chain][cycle] = cycle[1];
        end else begin
          sent[chain][cycle] = 1'($urandom);
        end
      end
    end
  end

  // The TAP is off the chains, so it is reset first and then held.
  task automatic setup();
    repeat (SETUP_PULSES) begin
      #(SETUP_PERIOD / 2) jtag_tck = 1'b1;
      #(SETUP_PERIOD / 2) jtag_tck = 1'b0;
    end
    scan_mode = SHIFT_SCAN_MODE;
    jtag_trst_n = SHIFT_TRST_N;
    jtag_tck = SHIFT_TCK;
    if (jtag_tdo !== 1'b0) begin
      $display("FAIL setup: jtag_tdo is %b after the TAP reset, expected 0", jtag_tdo);
      setup_failed = 1'b1;
    end
  endtask

  // Inputs that the view leaves free change at random in every cycle, to
  // show that the chains do not depend on them.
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

  // Inputs change and outputs are read at the falling edge, half a period
  // from the rising edge that shifts. Over the last segment every flop's
  // state is compared with the view in every cycle.
  initial begin
    setup();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle >= 4 * SEGMENT) begin
        check_cells(cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      free_inputs();
    end
    @(negedge core_clk);
    check();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The flop at position p stores the bit sent p + 1 cycles before, inverted
  // where the view gives LOAD, and shows the complement on QN.
  task automatic check_cells(int cycle);
    cell_cycles++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int   flop = FIRST[chain] + position;
        logic stored = sent[chain][cycle - 1 - position] ^ LOAD[flop];
        if (cell_qn[flop] !== ~stored) begin
          if (cell_wrong[chain] == 0) begin
            cell_first[chain] = position;
          end
          cell_wrong[chain]++;
        end
      end
    end
  endtask

  // The value sent in cycle t is seen in cycle t + length, inverted when the
  // chain holds an odd number of QN outputs and inverters.
  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int compared = 0;
      int wrong = 0;
      logic steady = seen[chain][SEGMENT - 1];

      for (int cycle = SEGMENT; cycle < 2 * SEGMENT; cycle++) begin
        if (length < 0 && seen[chain][cycle] != steady) begin
          length = cycle - SEGMENT;
        end
      end

      if (length != LENGTH[chain] || steady != INVERTED[chain]) begin
        $display("FAIL chain %0d: length %0d, expected %0d; after the zero flush it reads %0d, expected %0d",
                 chain, length, LENGTH[chain], steady, INVERTED[chain]);
        failures++;
        continue;
      end

      for (int cycle = length; cycle < CYCLES; cycle++) begin
        compared++;
        if (seen[chain][cycle] != (sent[chain][cycle - length] ^ INVERTED[chain])) begin
          wrong++;
        end
      end

      if (wrong != 0) begin
        $display("FAIL chain %0d: length %0d, %0d of %0d bits wrong", chain, length, wrong, compared);
        failures++;
      end else if (cell_wrong[chain] != 0) begin
        $display("FAIL chain %0d: %0d of %0d flop states differ from the view, the first at position %0d",
                 chain, cell_wrong[chain], cell_cycles * length, cell_first[chain]);
        failures++;
      end else if (INVERTED[chain]) begin
        $display("PASS chain %0d: length %0d, inverted, %0d bits through, every flop as the view gives it in %0d cycles",
                 chain, length, compared, cell_cycles);
      end else begin
        $display("PASS chain %0d: length %0d, not inverted, %0d bits through, every flop as the view gives it in %0d cycles",
                 chain, length, compared, cell_cycles);
      end
    end

    if (setup_failed) begin
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "scan shift: %0d failures in the set-up and %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
  endtask

endmodule
