// ============================================================================
// reset_xcheck_tb.sv    Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real REG_PERIOD  = 10.0;
  localparam real JTAG_PERIOD = 20.0;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic [31:0] smp_data = '0;
  logic [3:0]  smp_dec = '0;
  logic [4:0]  smp_zone = '0;
  logic        smp_sector = 1'b0;
  logic        tap_ready = 1'b1;
  logic        tap_valid;
  logic [4:0]  tap_zone;
  logic [6:0]  tap_ctx;
  logic [63:0] tap_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD / 2.0 + 0.013) reg_clk = ~reg_clk;
  always #(JTAG_PERIOD / 2.0 + 0.029) jtag_tck = ~jtag_tck;

  urtite_mnt dut (.*);

  // Gates, and the reset flops behind them, found in the RTL
  `include "gated_flops.svh"

  localparam int    RESETS = 3;
  localparam string RESET_NAME [RESETS] = '{"core_rst_n", "reg_rst_n", "jtag_trst_n"};
  localparam real   RESET_LENGTH [RESETS] = '{40.0, 40.0, 80.0};

  // Control outputs
  logic checking = 1'b0;
  int   errors = 0;

  always @(posedge core_clk) begin
    if (checking && ($isunknown(tap_valid) || $isunknown(reg_ack) || $isunknown(scan_out))) begin
      errors++;
      $error("unknown control output at %0t: tap_valid=%b reg_ack=%b scan_out=%h", $time, tap_valid, reg_ack, scan_out);
    end
  end

  always @(negedge jtag_tck) begin
    #1;
    if (checking && $isunknown(jtag_tdo)) begin
      errors++;
      $error("unknown jtag_tdo at %0t", $time);
    end
  end

  // ==========================================================================
  // Gated clocks
  // ==========================================================================

  // A gate whose enable is unknown passes an unknown edge, which the
  // simulator takes as a rising edge, so its flops would load their reset
  // value on a clock that the silicon might not give. Each such edge makes
  // the watched flops behind that gate unknown again, one picosecond after
  // the edge, so only an edge that the gate surely passes can reset them.
  bit watched [GATES];
  bit pending [GATES];
  int unknown_edges [GATES];
  int watched_reset = -1;
  realtime case_start;
  realtime last_unknown;

  always @(gate_clock) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (watched[gate] && $isunknown(gate_clock[gate]) && !pending[gate]) begin
        pending[gate] = 1'b1;
        unknown_edges[gate]++;
        last_unknown = $realtime;
      end
    end
  end

  always begin
    @(gate_clock);
    #0.001;
    for (int gate = 0; gate < GATES; gate++) begin
      if (pending[gate]) begin
        pending[gate] = 1'b0;
        for (int group = 0; group < GROUPS; group++) begin
          if (GROUP_GATE[group] == gate && in_case(group, watched_reset)) begin
            unknown_group(group);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Gated flops
  // ==========================================================================

  // reset < 0 stands for all resets together
  function automatic bit in_case(int group, int reset);
    return reset < 0 || GROUP_RESET[group] == reset;
  endfunction

  task automatic make_unknown(int reset);
    int wrong;
    string first;
    for (int gate = 0; gate < GATES; gate++) begin
      unknown_edges[gate] = 0;
    end
    watched_reset = reset;
    case_start = $realtime;
    last_unknown = $realtime;
    for (int group = 0; group < GROUPS; group++) begin
      if (in_case(group, reset)) begin
        unknown_group(group);
        watched[GROUP_GATE[group]] = 1'b1;
        wrong = wrong_group(group, first);
        if (wrong != GROUP_FLOPS[group]) begin
          errors++;
          $error("%s: only %0d of %0d reset flops behind %s could be made unknown",
                 reset < 0 ? "all resets" : RESET_NAME[reset], wrong, GROUP_FLOPS[group], GATE_NAME[GROUP_GATE[group]]);
        end
      end
    end
  endtask

  // Every watched flop must be known and at its reset value.
  task automatic check_flops(int reset, string name, real length);
    int    gates = 0;
    int    flops = 0;
    int    wrong = 0;
    int    edges = 0;
    int    failed;
    string first;
    for (int group = 0; group < GROUPS; group++) begin
      if (in_case(group, reset)) begin
        flops += GROUP_FLOPS[group];
        failed = wrong_group(group, first);
        if (failed != 0) begin
          errors++;
          $error("%s: %0d of %0d reset flops behind %s unknown or not at their reset value after %.1f ns, the first in %s",
                 name, failed, GROUP_FLOPS[group], GATE_NAME[GROUP_GATE[group]], length, first);
        end
        wrong += failed;
      end
    end
    for (int gate = 0; gate < GATES; gate++) begin
      gates += int'(watched[gate]);
      edges += unknown_edges[gate];
      watched[gate] = 1'b0;
    end
    $display("RESET CASE %s %s: %0d gated flops behind %0d gates started unknown, %0d wrong after %.1f ns, %0d unknown gated edges, the last %.2f ns after the start",
             name, wrong == 0 ? "pass" : "FAIL", flops, gates, wrong, length, edges, (last_unknown - case_start));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic read_id(string after);
    @(posedge reg_clk);
    reg_addr <= 16'h0000;
    reg_req  <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    if (reg_rdata !== 32'h4D4E_0100) begin
      errors++;
      $error("ID read %h after %s", reg_rdata, after);
    end
  endtask

  // ==========================================================================
  // Each reset alone
  // ==========================================================================

  // The reset falls just after a rising edge of its own clock, so its
  // synchronizer gets the fewest edges in the minimum length, and stays low
  // for exactly that length with every clock running.
  task automatic reset_alone(int reset);
    case (reset)
      0:       @(posedge core_clk);
      1:       @(posedge reg_clk);
      default: @(posedge jtag_tck);
    endcase
    #0.1;

    // An unknown start is no state that the design can reach, so its own
    // assertions rest until the reset has acted.
    $assertoff(0, dut);
    checking = 1'b0;
    make_unknown(reset);
    case (reset)
      0:       core_rst_n = 1'b0;
      1:       reg_rst_n = 1'b0;
      default: jtag_trst_n = 1'b0;
    endcase

    #(RESET_LENGTH[reset]);
    check_flops(reset, {RESET_NAME[reset], " alone"}, RESET_LENGTH[reset]);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    // Control outputs are judged once the reset has left every domain.
    #(RESET_LENGTH[reset]);
    $asserton(0, dut);
    checking = 1'b1;
    repeat (100) @(posedge core_clk);
    read_id({RESET_NAME[reset], " alone"});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // All resets start low from an unknown state for the longest minimum
  // length, then each reset is applied alone.
  initial begin
    make_unknown(-1);
    #80.0;
    check_flops(-1, "all resets", 80.0);
    checking = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    repeat (600) @(posedge core_clk);
    read_id("all resets");

    for (int reset = 0; reset < RESETS; reset++) begin
      reset_alone(reset);
    end

    repeat (50) @(posedge core_clk);
    if (errors == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
