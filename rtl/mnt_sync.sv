// ============================================================================
// mnt_sync.sv    Two-flop synchronizer for level signals
// ============================================================================

module mnt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Both stages go without reset, so a reset of the receiving side can never
  // create an edge that the sending side did not make.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
