// ============================================================================
// fakeregfile_128x64.sv    Simulation model of the two-port register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Stuck-at-1 cell under +macro_fault
  localparam logic [6:0] FAULT_WORD = 7'd37;
  localparam int         FAULT_BIT  = 63;

  bit fault_enabled;

  initial fault_enabled = $test$plusargs("macro_fault");

  // Both ports use nonblocking assignments, so a read at the edge of a write
  // to the same word returns the old word.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_enabled && raddr_in == FAULT_WORD) begin
        rdata_out[FAULT_BIT] <= 1'b1;
      end
    end
  end

endmodule
