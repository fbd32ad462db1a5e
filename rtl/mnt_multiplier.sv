// ============================================================================
// mnt_multiplier.sv    Two-stage 18 x 18 signed multiply-add
// ============================================================================

module mnt_multiplier (
  input  logic        clk,
  input  logic [17:0] multiplicand,
  input  logic [17:0] multiplier,
  input  logic [35:0] addend,
  input  logic        negate,
  output logic [35:0] product
);

  // product = addend + (negate ? -1 : 1) * multiplicand * multiplier, modulo 2^36,
  // one cycle after the operands. clk may be a gated clock, provided that it passes
  // every edge after the operands change.

  // Every partial product is biased by 2^19 so that it needs no sign extension. The
  // sum of the biases, -2^19 * (4^9 - 1) / 3, sits above bit 18 and shares a row with
  // the negation bits, which sit at the even bits below it.
  localparam logic [35:0] BIAS = 36'h5_5558_0000;

  function automatic logic [71:0] carry_save(input logic [35:0] first,
                                             input logic [35:0] second,
                                             input logic [35:0] third);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = first ^ second ^ third;
    carry = {(first[34:0] & second[34:0]) | (first[34:0] & third[34:0]) | (second[34:0] & third[34:0]), 1'b0};
    return {carry, sum};
  endfunction

  // ==========================================================================
  // Stage one: radix-4 partial products and carry-save tree
  // ==========================================================================

  logic [18:0] recoded;
  logic [19:0] single;
  logic [19:0] double;
  logic [35:0] partial_row [9];
  logic [35:0] negation_row;
  logic [8:0]  negative;

  assign recoded = {multiplier, 1'b0};
  assign single  = {{2{multiplicand[17]}}, multiplicand};
  assign double  = {multiplicand[17], multiplicand, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 9; digit++) begin
      logic [2:0]  group;
      logic        one;
      logic        two;
      logic [19:0] magnitude;
      logic [19:0] partial;
      group              = recoded[2*digit +: 3];
      one                = group[1] ^ group[0];
      two                = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      negative[digit]    = group[2] ^ negate;
      magnitude          = ({20{one}} & single) | ({20{two}} & double);
      partial            = (magnitude ^ {20{negative[digit]}}) ^ 20'h8_0000;
      partial_row[digit] = 36'(partial) << (2 * digit);
    end
  end

  always_comb begin
    negation_row = BIAS;
    for (int digit = 0; digit < 9; digit++) begin
      negation_row[2*digit] = negative[digit];
    end
  end

  logic [35:0] level1 [8];
  logic [35:0] level2 [6];
  logic [35:0] level3 [4];
  logic [35:0] level4 [3];
  logic [35:0] tree_sum;
  logic [35:0] tree_carry;

  assign {level1[1], level1[0]} = carry_save(partial_row[0], partial_row[1], partial_row[2]);
  assign {level1[3], level1[2]} = carry_save(partial_row[3], partial_row[4], partial_row[5]);
  assign {level1[5], level1[4]} = carry_save(partial_row[6], partial_row[7], partial_row[8]);
  assign level1[6]              = negation_row;
  assign level1[7]              = addend;

  assign {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
  assign level2[4]              = level1[6];
  assign level2[5]              = level1[7];

  assign {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = carry_save(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
  assign level4[2]              = level3[3];

  assign {tree_carry, tree_sum} = carry_save(level4[0], level4[1], level4[2]);

  logic [35:0] sum_q;
  logic [35:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  // ==========================================================================
  // Stage two: final add
  // ==========================================================================

  assign product = sum_q + carry_q;

endmodule
