// ============================================================================
// mnt_divider.sv    Pipelined saturating divider for the fold means
// ============================================================================

module mnt_divider (
  input  logic        clk,
  input  logic [27:0] dividend,
  input  logic [13:0] divisor,
  input  logic        load_result,
  output logic [12:0] quotient,
  output logic        saturated
);

  // Restoring division, two quotient bits a stage. A quotient above 8191 is known at
  // once from dividend >= divisor * 8192. Otherwise the partial remainder stays below
  // the divisor, so it fits 14 bits, and bit 14 of a trial difference is its borrow.
  localparam int STAGES = 6;

  function automatic logic [14:0] divide_step(input logic [13:0] partial,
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

  logic [13:0] stage_partial [STAGES];
  logic [10:0] stage_low [STAGES];
  logic [12:0] stage_quotient [STAGES];
  logic [13:0] stage_divisor [STAGES];
  logic        stage_saturated [STAGES];

  // First stage: saturation and quotient bits 12 and 11
  logic [14:0] first_step;
  logic [14:0] second_step;

  assign first_step  = divide_step(dividend[26:13], dividend[12], divisor);
  assign second_step = divide_step(first_step[13:0], dividend[11], divisor);

  always_ff @(posedge clk) begin
    stage_saturated[0] <= dividend[27:13] >= {1'b0, divisor};
    stage_partial[0]   <= second_step[13:0];
    stage_low[0]       <= dividend[10:0];
    stage_quotient[0]  <= {first_step[14], second_step[14], 11'd0};
    stage_divisor[0]   <= divisor;
  end

  // Middle stages: two bits each, from the top of the remaining dividend
  for (genvar s = 1; s < STAGES; s++) begin : gen_stage
    logic [14:0] upper_step;
    logic [14:0] lower_step;

    assign upper_step = divide_step(stage_partial[s-1], stage_low[s-1][10], stage_divisor[s-1]);
    assign lower_step = divide_step(upper_step[13:0], stage_low[s-1][9], stage_divisor[s-1]);

    always_ff @(posedge clk) begin
      stage_saturated[s] <= stage_saturated[s-1];
      stage_partial[s]   <= lower_step[13:0];
      stage_low[s]       <= {stage_low[s-1][8:0], 2'b00};
      stage_quotient[s]  <= stage_quotient[s-1] | (13'({upper_step[14], lower_step[14]}) << (11 - 2*s));
      stage_divisor[s]   <= stage_divisor[s-1];
    end
  end

  // Last stage: bit 0 and the clip, held until the next load
  logic last_bit;

  assign last_bit = {stage_partial[STAGES-1], stage_low[STAGES-1][10]} >= {1'b0, stage_divisor[STAGES-1]};

  always_ff @(posedge clk) begin
    if (load_result) begin
      saturated <= stage_saturated[STAGES-1];
      if (stage_saturated[STAGES-1]) begin
        quotient <= 13'h1FFF;
      end else begin
        quotient <= stage_quotient[STAGES-1] | {12'd0, last_bit};
      end
    end
  end

endmodule
