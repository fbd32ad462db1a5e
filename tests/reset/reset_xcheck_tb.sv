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

  // Resets at their minimum lengths, then a register access
  initial begin
    #80.0;
    checking = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    repeat (600) @(posedge core_clk);

    @(posedge reg_clk);
    reg_addr <= 16'h0000;
    reg_req  <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    if (reg_rdata !== 32'h4D4E_0100) begin
      errors++;
      $error("ID read %h after reset", reg_rdata);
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
