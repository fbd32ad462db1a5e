// ============================================================================
// mnt_reciprocal.sv    Normalize, seed and one Newton-Raphson step
// ============================================================================

module mnt_reciprocal (
  input  logic        clk,
  input  logic [17:0] divisor,
  output logic        invalid,
  output logic [4:0]  shift,
  output logic [16:0] mantissa,
  output logic [16:0] inverse
);

  // The divisor is the next value of the register that holds it, so invalid, shift and
  // mantissa line up with that register, and inverse follows three cycles later:
  // 1 / divisor = inverse * 2^(shift - 32) for 1 <= divisor <= 131071.

  // ==========================================================================
  // Normalize
  // ==========================================================================

  logic [4:0]  shift_next;
  logic [16:0] mantissa_next;

  always_comb begin
    shift_next = 5'd16;
    for (int position = 0; position < 17; position++) begin
      if (divisor[position]) begin
        shift_next = 5'(16 - position);
      end
    end
  end

  assign mantissa_next = divisor[16:0] << shift_next;

  always_ff @(posedge clk) begin
    invalid  <= divisor[17] | (divisor == '0);
    shift    <= shift_next;
    mantissa <= mantissa_next;
  end

  // ==========================================================================
  // Seed
  // ==========================================================================

  logic [15:0] seed;
  logic [15:0] shortfall;
  logic [15:0] seed_q;
  logic [15:0] shortfall_q;
  logic [6:0]  fraction_q;

  mnt_recip_seed u_seed (
    .index     (mantissa[15:8]),
    .seed      (seed),
    .shortfall (shortfall)
  );

  always_ff @(posedge clk) begin
    seed_q      <= seed;
    shortfall_q <= shortfall;
    fraction_q  <= mantissa[7:1];
  end

  // ==========================================================================
  // Newton-Raphson error
  // ==========================================================================

  // The error stays within -128..125 for every mantissa, so the clamp to -512..511
  // never acts and eight bits hold it.
  logic signed [24:0] residue;
  logic signed [7:0]  error_q;
  logic [15:0]        seed_r;

  assign residue = $signed({2'b0, 23'(fraction_q * seed_q)}) - $signed({2'b0, shortfall_q, 7'b0});

  always_ff @(posedge clk) begin
    error_q <= 8'(residue >>> 15);
    seed_r  <= seed_q;
  end

  // ==========================================================================
  // Newton-Raphson update
  // ==========================================================================

  logic signed [24:0] correction;

  assign correction = $signed({1'b0, seed_r}) * error_q;

  always_ff @(posedge clk) begin
    inverse <= 17'($signed({1'b0, seed_r}) - (correction >>> 16));
  end

endmodule
