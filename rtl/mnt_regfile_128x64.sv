// ============================================================================
// mnt_regfile_128x64.sv    Two-port register file macro with BIST access
// ============================================================================

module mnt_regfile_128x64
  import mnt_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  rd_en,
  input  logic [6:0]            rd_addr,
  output logic [63:0]           rd_data,
  input  logic                  wr_en,
  input  logic [6:0]            wr_addr,
  input  logic [63:0]           wr_data,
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

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_rclk;
  logic        macro_wclk;

  assign macro_ren   = bist_active ? (bist_read & bist_in_range) : rd_en;
  assign macro_raddr = bist_active ? bist_addr[6:0] : rd_addr;
  assign macro_wen   = bist_active ? (bist_write & bist_in_range) : wr_en;
  assign macro_waddr = bist_active ? bist_addr[6:0] : wr_addr;
  assign macro_wdata = bist_active ? {64{bist_value}} : wr_data;

  mnt_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .gated_clk   (macro_rclk)
  );

  mnt_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .gated_clk   (macro_wclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data)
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
      bist_mismatch <= bist_check & (rd_data != {64{bist_expect}});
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
