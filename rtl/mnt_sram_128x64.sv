// ============================================================================
// mnt_sram_128x64.sv    Derivative table macro with BIST access
// ============================================================================

module mnt_sram_128x64
  import mnt_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  ce,
  input  logic                  we,
  input  logic [6:0]            addr,
  input  logic [63:0]           wdata,
  output logic [63:0]           rdata,
  input  logic [BIST_CMD_W-1:0] bist_cmd,
  output logic                  bist_fail
);

  // ==========================================================================
  // BIST command register
  // ==========================================================================

  logic                   bist_active;
  logic                   bist_write;
  logic                   bist_read;
  logic                   bist_value;
  logic                   bist_clear;
  logic [BIST_ADDR_W-1:0] bist_addr;
  logic                   bist_in_range;

  logic                   bist_check;
  logic                   bist_expect;
  logic                   bist_mismatch;
  logic                   command_change;
  logic                   check_next;
  logic                   bist_enable;
  logic                   bist_clk;

  // The broadcast must now meet the gate's setup through this compare, so its
  // wires no longer get a whole cycle.
  assign command_change = (bist_cmd[BIST_ACTIVE] != bist_active)
                        | (bist_cmd[BIST_WRITE] != bist_write)
                        | (bist_cmd[BIST_READ] != bist_read)
                        | (bist_cmd[BIST_VALUE] != bist_value)
                        | (bist_cmd[BIST_CLEAR] != bist_clear)
                        | (bist_cmd[BIST_ADDR_LSB +: BIST_ADDR_W] != bist_addr);

  // The upper half of the BIST sweep has no word here.
  assign bist_in_range = ~bist_addr[7];

  assign check_next = bist_active & bist_read & bist_in_range;

  // Open on reset or whenever a register below would change. The mismatch
  // register is covered by check and mismatch, which keeps the macro's read
  // data off the gate.
  assign bist_enable = ~core_rst_n
                     | command_change
                     | (check_next != bist_check)
                     | (bist_value != bist_expect)
                     | bist_check
                     | bist_mismatch
                     | bist_clear;

  mnt_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (!core_rst_n) begin
      bist_active <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_value  <= 1'b0;
      bist_clear  <= 1'b0;
      bist_addr   <= '0;
    end else begin
      bist_active <= bist_cmd[BIST_ACTIVE];
      bist_write  <= bist_cmd[BIST_WRITE];
      bist_read   <= bist_cmd[BIST_READ];
      bist_value  <= bist_cmd[BIST_VALUE];
      bist_clear  <= bist_cmd[BIST_CLEAR];
      bist_addr   <= bist_cmd[BIST_ADDR_LSB +: BIST_ADDR_W];
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        macro_clk;

  assign macro_ce    = bist_active ? ((bist_write | bist_read) & bist_in_range) : ce;
  assign macro_we    = bist_active ? bist_write : we;
  assign macro_addr  = bist_active ? bist_addr[6:0] : addr;
  assign macro_wdata = bist_active ? {64{bist_value}} : wdata;

  mnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // ==========================================================================
  // Comparator
  // ==========================================================================

  always_ff @(posedge bist_clk) begin
    if (!core_rst_n) begin
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_check  <= check_next;
      bist_expect <= bist_value;
    end
  end

  // The compare is registered beside the macro, and the sticky bit is set a cycle
  // later, so that the wire towards the controller does not follow the compare.
  always_ff @(posedge bist_clk) begin
    if (!core_rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_check & (rdata != {64{bist_expect}});
    end
  end

  always_ff @(posedge bist_clk) begin
    if (!core_rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
