// ============================================================================
// mnt_reciprocal.sv    Normalize, seed and one Newton-Raphson step
// ============================================================================

module mnt_reciprocal (
  input  logic        divisor_clk,
  input  logic        normalized_clk,
  input  logic        inverse_clk,
  input  logic [17:0] divisor,
  output logic        invalid,
  output logic [4:0]  shift,
  output logic [16:0] mantissa,
  output logic [16:0] inverse
);

  // The divisor must come straight from a register. invalid, shift and mantissa follow
  // it by one cycle and inverse by three, with 1 / divisor = inverse * 2^(shift - 32)
  // for 1 <= divisor <= 131071. divisor_clk must pass every edge after the divisor
  // changes, normalized_clk every edge after divisor_clk passes, and inverse_clk every
  // edge after normalized_clk passes.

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

  always_ff @(posedge divisor_clk) begin
    invalid     <= divisor[17] | (divisor == '0);
    shift       <= shift_next;
    mantissa    <= mantissa_next;
    seed_q      <= seed;
    shortfall_q <= shortfall;
  end

  // ==========================================================================
  // Radix-4 rows
  // ==========================================================================

  // Both products are written out as radix-4 carry-save trees, like mnt_multiplier,
  // because the register-level equivalence proof cannot match an inferred product
  // against the tree that synthesis builds from it. Every row is biased by 2^17 so
  // that it needs no sign extension, and each constant row removes the four biases
  // (85 * 2^17) and carries the negation bits at the even bits below 7.
  function automatic logic [18:0] radix4_row(input logic [2:0]  group,
                                             input logic [15:0] value,
                                             input logic        negate);
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] magnitude;
    one       = group[1] ^ group[0];
    two       = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    negative  = group[2] ^ negate;
    magnitude = ({18{one}} & {2'b0, value}) | ({18{two}} & {1'b0, value, 1'b0});
    return {negative, (magnitude ^ {18{negative}}) ^ 18'h2_0000};
  endfunction

  function automatic logic [45:0] error_carry_save(input logic [22:0] first,
                                                   input logic [22:0] second,
                                                   input logic [22:0] third);
    logic [22:0] sum;
    logic [22:0] carry;
    sum   = first ^ second ^ third;
    carry = {(first[21:0] & second[21:0]) | (first[21:0] & third[21:0]) | (second[21:0] & third[21:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [65:0] update_carry_save(input logic [32:0] first,
                                                    input logic [32:0] second,
                                                    input logic [32:0] third);
    logic [32:0] sum;
    logic [32:0] carry;
    sum   = first ^ second ^ third;
    carry = {(first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]), 1'b0};
    return {carry, sum};
  endfunction

  // ==========================================================================
  // Newton-Raphson error
  // ==========================================================================

  // The error stays within -128..125 for every mantissa, so the clamp to -512..511
  // never acts and eight bits hold it.

  // residue = mantissa[7:1] * seed_q - shortfall_q * 2^7, modulo 2^23. The shortfall
  // row is complemented, and its +2^7 sits in the constant row.
  localparam logic [22:0] ERROR_BIAS = 23'h56_0080;

  logic [8:0]  error_recoded;
  logic [22:0] error_row [4];
  logic [22:0] shortfall_row;
  logic [22:0] error_constant;
  logic [3:0]  error_negative;

  assign error_recoded = {1'b0, mantissa[7:1], 1'b0};
  assign shortfall_row = {~shortfall_q, 7'b0};

  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      logic [18:0] row;
      row                   = radix4_row(error_recoded[2*digit +: 3], seed_q, 1'b0);
      error_negative[digit] = row[18];
      error_row[digit]      = 23'(row[17:0]) << (2 * digit);
    end
  end

  always_comb begin
    error_constant = ERROR_BIAS;
    for (int digit = 0; digit < 4; digit++) begin
      error_constant[2*digit] = error_negative[digit];
    end
  end

  logic [22:0] error_level1 [4];
  logic [22:0] error_level2 [3];
  logic [22:0] error_sum;
  logic [22:0] error_carry;
  logic [22:0] residue;

  assign {error_level1[1], error_level1[0]} = error_carry_save(error_row[0], error_row[1], error_row[2]);
  assign {error_level1[3], error_level1[2]} = error_carry_save(error_row[3], shortfall_row, error_constant);

  assign {error_level2[1], error_level2[0]} = error_carry_save(error_level1[0], error_level1[1], error_level1[2]);
  assign error_level2[2]                    = error_level1[3];

  assign {error_carry, error_sum} = error_carry_save(error_level2[0], error_level2[1], error_level2[2]);

  assign residue = error_sum + error_carry;

  logic signed [7:0] error_q;
  logic [15:0]       seed_r;

  always_ff @(posedge normalized_clk) begin
    error_q <= residue[22:15];
    seed_r  <= seed_q;
  end

  // ==========================================================================
  // Newton-Raphson update
  // ==========================================================================

  // inverse = seed_r - floor(seed_r * error_q / 2^16), modulo 2^17, formed as
  // seed_r * 2^16 + 2^16 - 1 - seed_r * error_q and shifted down by 16. The digits
  // are negated, and 2^16 - 1 fills the low bits of the seed row.
  localparam logic [32:0] UPDATE_BIAS = 33'h1_ff56_0000;

  logic [8:0]  update_recoded;
  logic [32:0] update_row [4];
  logic [32:0] seed_row;
  logic [32:0] update_constant;
  logic [3:0]  update_negative;

  assign update_recoded = {error_q, 1'b0};
  assign seed_row       = {1'b0, seed_r, 16'hffff};

  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      logic [18:0] row;
      row                    = radix4_row(update_recoded[2*digit +: 3], seed_r, 1'b1);
      update_negative[digit] = row[18];
      update_row[digit]      = 33'(row[17:0]) << (2 * digit);
    end
  end

  always_comb begin
    update_constant = UPDATE_BIAS;
    for (int digit = 0; digit < 4; digit++) begin
      update_constant[2*digit] = update_negative[digit];
    end
  end

  logic [32:0] update_level1 [4];
  logic [32:0] update_level2 [3];
  logic [32:0] update_sum;
  logic [32:0] update_carry;
  logic [32:0] update;

  assign {update_level1[1], update_level1[0]} = update_carry_save(update_row[0], update_row[1], update_row[2]);
  assign {update_level1[3], update_level1[2]} = update_carry_save(update_row[3], seed_row, update_constant);

  assign {update_level2[1], update_level2[0]} = update_carry_save(update_level1[0], update_level1[1], update_level1[2]);
  assign update_level2[2]                     = update_level1[3];

  assign {update_carry, update_sum} = update_carry_save(update_level2[0], update_level2[1], update_level2[2]);

  assign update = update_sum + update_carry;

  always_ff @(posedge inverse_clk) begin
    inverse <= update[32:16];
  end

endmodule
