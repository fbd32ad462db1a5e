// ============================================================================
// fakeram7_128x64.sv    Simulation model of the 128x64 single-port macro
// ============================================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Stuck-at-1 cell under +macro_fault
  localparam logic [6:0] FAULT_WORD = 7'd37;
  localparam int         FAULT_BIT  = 63;

  bit fault_enabled;

  initial fault_enabled = $test$plusargs("macro_fault");

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (fault_enabled && addr_in == FAULT_WORD) begin
          rd_out[FAULT_BIT] <= 1'b1;
        end
      end
    end
  end

endmodule
