// ============================================================================
// fakeram7_256x32.sv    Simulation model of the 256x32 single-port macro
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // Stuck-at-1 cell under +macro_fault
  localparam logic [7:0] FAULT_WORD = 8'd37;
  localparam int         FAULT_BIT  = 31;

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
