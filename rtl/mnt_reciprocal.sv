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

  // The divisor must come straight from a register. invalid, shift and mantissa follow
  // it by one cycle and inverse by three, with 1 / divisor = inverse * 2^(shift - 32)
  // for 1 <= divisor <= 131071.

  // ==========================================================================
  // Normalize and seed
  // ==========================================================================

  // The divisor is registered before it is normalized, because the product adder that
  // forms it leaves no room for the leading-one search in the same cycle. The seed
  // index is taken from the eight divisor bits below the leading one, so the table
  // lookup does not wait for the shifter.
  logic [4:0]  shift_next;
  logic [16:0] mantissa_next;
  logic [16:0] leading;
  logic [7:0]  index;
  logic [15:0] seed;
  logic [15:0] shortfall;

  always_comb begin
    shift_next = 5'd16;
    for (int position = 0; position < 17; position++) begin
      if (divisor[position]) begin
        shift_next = 5'(16 - position);
      end
    end
  end

  assign mantissa_next = divisor[16:0] << shift_next;

  // one-hot leading one
  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int position = 16; position >= 0; position--) begin
      leading[position] = divisor[position] & ~higher;
      higher            = higher | divisor[position];
    end
  end

  // index bit 7 - j is the divisor bit j + 1 places below the leading one
  always_comb begin
    index = '0;
    for (int position = 1; position < 17; position++) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (position > offset) begin
          index[7 - offset] = index[7 - offset] | (leading[position] & divisor[position - 1 - offset]);
        end
      end
    end
  end

  mnt_recip_seed u_seed (
    .index     (index),
    .seed      (seed),
    .shortfall (shortfall)
  );

  logic [15:0] seed_q;
  logic [15:0] shortfall_q;

  always_ff @(posedge clk) begin
    invalid     <= divisor[17] | (divisor == '0);
    shift       <= shift_next;
    mantissa    <= mantissa_next;
    seed_q      <= seed;
    shortfall_q <= shortfall;
  end

  // ==========================================================================
  // Newton-Raphson error
  // ==========================================================================

  // The error stays within -128..125 for every mantissa, so the clamp to -512..511
  // never acts and eight bits hold it.
  logic signed [24:0] residue;
  logic signed [7:0]  error_q;
  logic [15:0]        seed_r;

  assign residue = $signed({2'b0, 23'(mantissa[7:1] * seed_q)}) - $signed({2'b0, shortfall_q, 7'b0});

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
