// ============================================================================
// mnt_divider.sv    Pipelined saturating divider for the fold means
// ============================================================================

module mnt_divider #(
  parameter int STAGES = 7
) (
  input  logic              entry_clk,
  input  logic [STAGES-1:0] stage_clk,
  input  logic              result_clk,
  input  logic [1:0][27:0] dividend,
  input  logic [13:0]      divisor,
  output logic [1:0][12:0] quotient,
  output logic [1:0]       saturated
);

  // Both means share the divisor. A quotient above 8191 is known at once from
  // dividend >= divisor * 8192. Otherwise the partial remainder stays below the
  // divisor, so it fits 14 bits. The first stage finds quotient bit 12 by one
  // restoring step, and each later stage two bits by comparing against one, two
  // and three times the divisor at once, so no stage chains two subtractions.
  // ==========================================================================
  // Steps
  // ==========================================================================

  // Returns {quotient bit, remainder}
  function automatic logic [14:0] radix2_step(input logic [13:0] partial,
                                              input logic next_bit,
                                              input logic [13:0] divisor_value);
    logic [14:0] shifted;
    logic [14:0] difference;
    shifted    = {partial, next_bit};
    difference = shifted - {1'b0, divisor_value};
    if (difference[14]) begin
      return {1'b0, shifted[13:0]};
    end
    return {1'b1, difference[13:0]};
  endfunction

  // Returns {quotient digit, remainder}
  function automatic logic [15:0] radix4_step(input logic [13:0] partial,
                                              input logic [1:0] next_bits,
                                              input logic [13:0] divisor_value,
                                              input logic [15:0] triple_value);
    logic [16:0] shifted;
    logic [16:0] minus_one;
    logic [16:0] minus_two;
    logic [16:0] minus_three;
    shifted     = {1'b0, partial, next_bits};
    minus_one   = shifted - {3'b000, divisor_value};
    minus_two   = shifted - {2'b00, divisor_value, 1'b0};
    minus_three = shifted - {1'b0, triple_value};
    if (!minus_three[16]) begin
      return {2'd3, minus_three[13:0]};
    end
    if (!minus_two[16]) begin
      return {2'd2, minus_two[13:0]};
    end
    if (!minus_one[16]) begin
      return {2'd1, minus_one[13:0]};
    end
    return {2'd0, shifted[13:0]};
  endfunction

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // The tail holds the dividend bits not yet used, high first, and takes in the
  // quotient bits from the bottom, two a stage. Every stage of these arrays is
  // on its own gated clock, which the linter reports although each element has
  // one driver.
  /* verilator lint_off MULTIDRIVEN */
  logic [13:0] stage_divisor [STAGES];
  logic [15:0] stage_triple [STAGES];
  logic [13:0] stage_partial [2][STAGES];
  logic [11:0] stage_tail [2][STAGES];
  // Packed, so that the single-bit stages are read as registers and not as a
  // memory with fourteen write ports.
  logic [1:0][STAGES-1:0] stage_top_bit;
  logic [1:0][STAGES-1:0] stage_saturated;
  /* verilator lint_on MULTIDRIVEN */

  // The inputs are registered on entry, so that the wires from the fold's sums end
  // in flops and not in the first step. The caller gates entry_clk and every
  // stage_clk, passing an edge only in the cycle after the stage's sources loaded.
  logic [1:0][27:0] entry_dividend;
  logic [13:0]      entry_divisor;

  always_ff @(posedge entry_clk) begin
    entry_dividend <= dividend;
    entry_divisor  <= divisor;
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_divisor[0] <= entry_divisor;
    stage_triple[0]  <= {2'b00, entry_divisor} + {1'b0, entry_divisor, 1'b0};
  end

  for (genvar s = 1; s < STAGES; s++) begin : gen_divisor
    always_ff @(posedge stage_clk[s]) begin
      stage_divisor[s] <= stage_divisor[s-1];
      stage_triple[s]  <= stage_triple[s-1];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_mean

    // First stage: saturation and quotient bit 12
    logic [14:0] first_step;

    assign first_step = radix2_step(entry_dividend[i][26:13], entry_dividend[i][12], entry_divisor);

    always_ff @(posedge stage_clk[0]) begin
      stage_saturated[i][0] <= entry_dividend[i][27:13] >= {1'b0, entry_divisor};
      stage_top_bit[i][0]   <= first_step[14];
      stage_partial[i][0]   <= first_step[13:0];
      stage_tail[i][0]      <= entry_dividend[i][11:0];
    end

    // Later stages: two quotient bits each
    for (genvar s = 1; s < STAGES; s++) begin : gen_stage
      logic [15:0] step;

      assign step = radix4_step(stage_partial[i][s-1], stage_tail[i][s-1][11:10],
                                stage_divisor[s-1], stage_triple[s-1]);

      always_ff @(posedge stage_clk[s]) begin
        stage_saturated[i][s] <= stage_saturated[i][s-1];
        stage_top_bit[i][s]   <= stage_top_bit[i][s-1];
        stage_partial[i][s]   <= step[13:0];
        stage_tail[i][s]      <= {stage_tail[i][s-1][9:0], step[15:14]};
      end
    end
  end

  // Result, held until the next load
  // result_clk is the caller's gated clock, which passes only the loading edges.
  always_ff @(posedge result_clk) begin
    for (int i = 0; i < 2; i++) begin
      saturated[i] <= stage_saturated[i][STAGES-1];
      quotient[i]  <= stage_saturated[i][STAGES-1] ? 13'h1FFF
                                                   : {stage_top_bit[i][STAGES-1], stage_tail[i][STAGES-1]};
    end
  end

endmodule
