// ============================================================================
// mnt_reset_sync.sv    Reset synchronizer with scan bypass
// ============================================================================

module mnt_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  // Scan takes the reset straight from the port, so the tester controls it.
  assign rst_n = scan_mode ? rst_n_raw : stage2;

endmodule
