// ============================================================================
// mnt_engine.sv    Covariance and three-tap Levinson-Durbin solve
// ============================================================================

module mnt_engine #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  start_ctx,
  input  logic        rd_valid,
  input  logic [25:0] rd_data,
  input  logic [63:0] cfg_jit_template,
  input  logic [63:0] cfg_wid_template,
  input  logic [15:0] cfg_floor,
  output logic        busy,
  output logic        wr_valid,
  output logic [6:0]  wr_ctx,
  output logic [63:0] wr_data,
  output logic [7:0]  latency
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Cycles after the start, which is the statistics read. A product issued in cycle N
  // is in its register at the end of cycle N + 1, and a lag, the sum of two products,
  // one cycle later. Energy is registered before the reciprocal normalizes it, and the
  // inverse is ready three cycles after that register is loaded. The last update ends
  // in cycle 26, and the word then waits for cycle 29, the latency that the refresh
  // schedule counts on.
  localparam logic [4:0] TAKE       = 5'd2;
  localparam logic [4:0] LAG0       = 5'd3;
  localparam logic [4:0] LAG3       = 5'd6;
  localparam logic [4:0] REFLECT1   = 5'd9;
  localparam logic [4:0] UPDATE1    = 5'd11;
  localparam logic [4:0] REFLECT2   = 5'd16;
  localparam logic [4:0] UPDATE2    = 5'd18;
  localparam logic [4:0] NUMERATOR3 = 5'd20;
  localparam logic [4:0] REFLECT3   = 5'd23;
  localparam logic [4:0] UPDATE3    = 5'd25;
  localparam logic [4:0] OUTPUT     = 5'd28;
  localparam logic [4:0] WRITE      = 5'd29;

  // operations, one flag each
  localparam int LAG_0      = 0;
  localparam int LAG_1      = 1;
  localparam int LAG_2      = 2;
  localparam int LAG_3      = 3;
  localparam int REFLECT_1  = 4;
  localparam int REFLECT_2  = 5;
  localparam int REFLECT_3  = 6;
  localparam int UPDATE_1   = 7;
  localparam int UPDATE_2   = 8;
  localparam int UPDATE_3   = 9;
  localparam int NUMERATOR  = 10;
  localparam int OPERATIONS = 11;

  logic [4:0] step;
  logic [4:0] step_next;
  logic [6:0] context_q;

  always_comb begin
    if (step == '0) begin
      step_next = start ? 5'd1 : 5'd0;
    end else begin
      step_next = (step == WRITE) ? 5'd0 : step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start && step == '0) begin
      context_q <= start_ctx;
    end
  end

  assign busy = (step != '0);

  // Result selects are decoded a cycle ahead, so that the result multiplexers see flops.
  logic [OPERATIONS-1:0] finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= '0;
    end else begin
      finish[LAG_0]     <= (step_next == LAG0 + 5'd2);
      finish[LAG_1]     <= (step_next == LAG0 + 5'd3);
      finish[LAG_2]     <= (step_next == LAG0 + 5'd4);
      finish[LAG_3]     <= (step_next == LAG3 + 5'd2);
      finish[REFLECT_1] <= (step_next == REFLECT1 + 5'd1);
      finish[REFLECT_2] <= (step_next == REFLECT2 + 5'd1);
      finish[REFLECT_3] <= (step_next == REFLECT3 + 5'd1);
      finish[UPDATE_1]  <= (step_next == UPDATE1 + 5'd1);
      finish[UPDATE_2]  <= (step_next == UPDATE2 + 5'd1);
      finish[UPDATE_3]  <= (step_next == UPDATE3 + 5'd1);
      finish[NUMERATOR] <= (step_next == NUMERATOR3 + 5'd1);
    end
  end

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic [17:0] saturate18(input logic signed [23:0] value);
    if (value > 24'sd131071) begin
      return 18'h1_FFFF;
    end
    if (value < -24'sd131072) begin
      return 18'h2_0000;
    end
    return value[17:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // value * 2^14 + 2^14 - 1 as an addend: subtracting a product from it and dropping
  // 14 bits gives value - floor(product / 2^14).
  function automatic logic [35:0] update_addend(input logic signed [18:0] value);
    return {{3{value[18]}}, value, 14'h3FFF};
  endfunction

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  logic signed [17:0] energy_q;
  logic signed [17:0] lag1_q;
  logic signed [17:0] lag2_q;
  logic signed [17:0] lag3_q;
  logic signed [18:0] numerator_q;
  logic signed [17:0] reflection_q;
  logic signed [17:0] coefficient1_q;
  logic signed [17:0] coefficient2_q;

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  logic signed [17:0] energy_next;
  logic               energy_invalid;
  logic [4:0]         energy_shift;
  logic [16:0]        energy_mantissa;
  logic [16:0]        inverse;
  logic               divisor_enable;
  logic               normalized_enable;
  logic               inverse_enable;
  logic               divisor_clk;
  logic               normalized_clk;
  logic               inverse_clk;

  mnt_clock_gate u_gate_divisor (
    .clk         (clk),
    .enable      (divisor_enable),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  mnt_clock_gate u_gate_normalized (
    .clk         (clk),
    .enable      (normalized_enable),
    .test_enable (scan_en),
    .gated_clk   (normalized_clk)
  );

  mnt_clock_gate u_gate_inverse (
    .clk         (clk),
    .enable      (inverse_enable),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  mnt_reciprocal u_reciprocal (
    .divisor_clk    (divisor_clk),
    .normalized_clk (normalized_clk),
    .inverse_clk    (inverse_clk),
    .divisor        (energy_q),
    .invalid        (energy_invalid),
    .shift          (energy_shift),
    .mantissa       (energy_mantissa),
    .inverse        (inverse)
  );

  // ==========================================================================
  // Templates
  // ==========================================================================

  logic [15:0] jitter_template_q;
  logic [15:0] width_template_q;
  logic        templates_enable;
  logic        templates_clk;

  // The gate also stays open while either register is nonzero, so that the clear after
  // lag 3, or after a reset in the middle of the lags, is never skipped. Taking that
  // term from the registers rather than the step keeps the enable exact from any state.
  assign templates_enable = ((step >= TAKE) && (step < LAG3))
                         || (jitter_template_q != '0)
                         || (width_template_q != '0);

  mnt_clock_gate u_gate_templates (
    .clk         (clk),
    .enable      (templates_enable),
    .test_enable (scan_en),
    .gated_clk   (templates_clk)
  );

  // The templates come from registers across the block, so each lag's pair is
  // captured a cycle before its products. Outside the lags both registers hold zero,
  // which takes them off the multiplicand buses without a select.
  always_ff @(posedge templates_clk) begin
    jitter_template_q <= '0;
    width_template_q  <= '0;
    for (int index = 0; index < 4; index++) begin
      if (step_next == LAG0 + 5'(index)) begin
        jitter_template_q <= cfg_jit_template[16*index +: 16];
        width_template_q  <= cfg_wid_template[16*index +: 16];
      end
    end
  end

  // ==========================================================================
  // Operand selects
  // ==========================================================================

  // Every operand bus has select flops of its own, decoded a cycle ahead, so that no
  // select fans out across the three multipliers in front of their partial products.
  // Equal flops below are kept apart on purpose.
  logic issue_reflect;
  logic issue_update;

  assign issue_reflect = (step_next == REFLECT1) || (step_next == REFLECT2) || (step_next == REFLECT3);
  assign issue_update  = (step_next == UPDATE1) || (step_next == UPDATE2) || (step_next == UPDATE3);

  logic       pick_inverse;
  logic       pick_reflection;
  logic       add_floor;
  logic       add_energy;
  logic [2:1] pick_lag1;
  logic [2:1] pick_coefficient1;
  logic       pick_coefficient2;
  logic       add_lag2;
  logic       add_lag3;
  logic       add_coefficient1;
  logic       add_coefficient2;
  logic       add_numerator;
  logic [1:0] negate_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_inverse      <= 1'b0;
      pick_reflection   <= 1'b0;
      add_floor         <= 1'b0;
      add_energy        <= 1'b0;
      pick_lag1         <= '0;
      pick_coefficient1 <= '0;
      pick_coefficient2 <= 1'b0;
      add_lag2          <= 1'b0;
      add_lag3          <= 1'b0;
      add_coefficient1  <= 1'b0;
      add_coefficient2  <= 1'b0;
      add_numerator     <= 1'b0;
      negate_update     <= '0;
    end else begin
      // unit 0
      pick_inverse    <= issue_reflect;
      pick_reflection <= issue_update;
      add_floor       <= (step_next == LAG0);
      add_energy      <= issue_update;

      // unit 1
      pick_lag1[1]         <= (step_next == UPDATE1);
      pick_coefficient1[1] <= (step_next == UPDATE2);
      pick_coefficient2    <= (step_next == UPDATE3);
      add_lag2             <= (step_next == UPDATE1);
      add_coefficient1     <= (step_next == UPDATE2) || (step_next == UPDATE3);

      // unit 2
      pick_lag1[2]         <= (step_next == UPDATE2);
      pick_coefficient1[2] <= (step_next == UPDATE3) || (step_next == NUMERATOR3);
      add_lag3             <= (step_next == UPDATE2);
      add_coefficient2     <= (step_next == UPDATE3);
      add_numerator        <= (step_next == NUMERATOR3);

      negate_update <= {2{issue_update}};
    end
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  logic [17:0] multiplicand [3];
  logic [17:0] multiplier   [3];
  logic [35:0] addend       [3];
  logic [2:0]  negate;
  logic [35:0] product      [3];
  logic [2:0]  operands_loaded;

  // lags: TJ[k] * jitter + floor * 2^12 (lag 0) and TW[k] * width
  // reflections: inverse * numerator
  // updates: value - reflection * operand
  // The Booth operands come straight from numerator_q and reflection_q. Those two
  // registers also carry the variances during the lags, r1 for the first order and r2
  // for the third numerator, while they are otherwise idle.
  always_comb begin
    multiplicand[0] = 18'($signed(jitter_template_q))
                    | ({18{pick_inverse}} & {1'b0, inverse})
                    | ({18{pick_reflection}} & reflection_q);

    multiplier[0] = numerator_q[17:0];

    addend[0] = ({36{add_floor}} & {8'b0, cfg_floor, 12'b0})
              | ({36{add_energy}} & update_addend(19'(energy_q)));

    negate[0] = negate_update[0];
  end

  always_comb begin
    multiplicand[1] = 18'($signed(width_template_q))
                    | ({18{pick_lag1[1]}} & lag1_q)
                    | ({18{pick_coefficient1[1]}} & coefficient1_q)
                    | ({18{pick_coefficient2}} & coefficient2_q);

    multiplier[1] = reflection_q;

    addend[1] = ({36{add_lag2}} & update_addend(19'(lag2_q)))
              | ({36{add_coefficient1}} & update_addend(19'(coefficient1_q)));

    negate[1] = negate_update[1];
  end

  always_comb begin
    multiplicand[2] = ({18{pick_lag1[2]}} & lag1_q)
                    | ({18{pick_coefficient1[2]}} & coefficient1_q);

    multiplier[2] = reflection_q;

    addend[2] = ({36{add_lag3}} & update_addend(19'(lag3_q)))
              | ({36{add_coefficient2}} & update_addend(19'(coefficient2_q)))
              | ({36{add_numerator}} & update_addend(numerator_q));

    negate[2] = 1'b1;
  end

  for (genvar unit = 0; unit < 3; unit++) begin : gen_multiplier
    logic carry_save_enable;
    logic carry_save_clk;

    assign carry_save_enable = operands_loaded[unit];

    mnt_clock_gate u_gate_carry_save (
      .clk         (clk),
      .enable      (carry_save_enable),
      .test_enable (scan_en),
      .gated_clk   (carry_save_clk)
    );

    mnt_multiplier u_multiplier (
      .clk          (carry_save_clk),
      .multiplicand (multiplicand[unit]),
      .multiplier   (multiplier[unit]),
      .addend       (addend[unit]),
      .negate       (negate[unit]),
      .product      (product[unit])
    );
  end

  // ==========================================================================
  // Product results
  // ==========================================================================

  logic [17:0]        lag_value;
  logic [17:0]        updated [3];
  logic signed [14:0] reflection;

  // The two products of a lag are summed into a register of their own, because their
  // four-row add, the saturation and the result multiplexer did not fit in one cycle.
  // Only lag 0 is on the schedule's critical chain, and it pays the cycle.
  logic        sum_lags;
  logic [23:0] lag_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_lags <= 1'b0;
    end else begin
      sum_lags <= (step_next > LAG0) && (step_next <= LAG3 + 5'd1);
    end
  end

  logic lag_sum_enable;
  logic lag_sum_clk;

  assign lag_sum_enable = sum_lags;

  mnt_clock_gate u_gate_lag_sum (
    .clk         (clk),
    .enable      (lag_sum_enable),
    .test_enable (scan_en),
    .gated_clk   (lag_sum_clk)
  );

  always_ff @(posedge lag_sum_clk) begin
    lag_sum_q <= 24'((product[0] + product[1]) >> 12);
  end

  assign lag_value = saturate18(lag_sum_q);

  for (genvar unit = 0; unit < 3; unit++) begin : gen_updated
    assign updated[unit] = saturate18(24'($signed(product[unit][35:14])));
  end

  // 1 / E = inverse * 2^(shift - 32) and the reflection is in Q14, so the product
  // drops 18 - shift bits. The clamp tests the product against masks of the bits that
  // reach 2^14 and of the bits that the shift keeps, beside the shifter rather than
  // after it. Both masks and the shift are registered while the reciprocal runs,
  // which leaves only the product adder in front of the clamp.
  logic [4:0]  reflect_shift;
  logic [18:3] reach;
  logic [35:0] upper_mask;
  logic [35:0] lower_mask;
  logic [35:0] middle_mask;
  logic [35:0] quotient;
  logic        above_range;
  logic        below_range;

  // reach[n] is set when the reflection drops n or more product bits
  always_ff @(posedge normalized_clk) begin
    reflect_shift <= 5'd18 - energy_shift;
    for (int bits = 3; bits <= 18; bits++) begin
      reach[bits] <= (5'd18 - energy_shift) >= 5'(bits);
    end
  end

  always_comb begin
    for (int position = 0; position < 36; position++) begin
      if (position < 16) begin
        upper_mask[position] = 1'b0;
      end else if (position > 31) begin
        upper_mask[position] = 1'b1;
      end else begin
        upper_mask[position] = !reach[position - 13];
      end

      if (position < 2) begin
        lower_mask[position] = 1'b0;
      end else if (position > 17) begin
        lower_mask[position] = 1'b1;
      end else begin
        lower_mask[position] = !reach[position + 1];
      end
    end
  end

  assign middle_mask = lower_mask & ~upper_mask;
  assign quotient    = product[0] >> reflect_shift;

  // quotient at or above 2^14
  assign above_range = !product[0][35] && ((product[0] & upper_mask) != '0);

  // quotient at or below -2^14
  assign below_range = product[0][35] && (((~product[0] & upper_mask) != '0) || ((product[0] & middle_mask) == '0));

  always_comb begin
    if (energy_invalid) begin
      reflection = '0;
    end else if (above_range) begin
      reflection = 15'sd16383;
    end else if (below_range) begin
      reflection = -15'sd16383;
    end else begin
      reflection = quotient[14:0];
    end
  end

  // ==========================================================================
  // Register updates
  // ==========================================================================

  logic finish_update;
  logic finish_reflect;

  assign finish_update  = finish[UPDATE_1] | finish[UPDATE_2] | finish[UPDATE_3];
  assign finish_reflect = finish[REFLECT_1] | finish[REFLECT_2] | finish[REFLECT_3];

  // clock gates
  logic energy_enable;
  logic lags_enable;
  logic reflection_enable;
  logic coefficients_enable;
  logic numerator_enable;
  logic energy_clk;
  logic lags_clk;
  logic reflection_clk;
  logic coefficients_clk;
  logic numerator_clk;

  assign energy_enable       = finish[LAG_0] | finish_update;
  assign lags_enable         = finish[LAG_1] | finish[LAG_2] | finish[LAG_3];
  assign reflection_enable   = (step == TAKE) | finish_reflect | finish[UPDATE_2];
  assign coefficients_enable = finish[REFLECT_1] | finish[REFLECT_2] | finish[UPDATE_2] | finish[UPDATE_3];
  assign numerator_enable    = (step == TAKE) | (step == REFLECT1 - 5'd1) | finish[UPDATE_1] | finish[UPDATE_2] | finish[NUMERATOR];

  mnt_clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (energy_enable),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  mnt_clock_gate u_gate_lags (
    .clk         (clk),
    .enable      (lags_enable),
    .test_enable (scan_en),
    .gated_clk   (lags_clk)
  );

  mnt_clock_gate u_gate_reflection (
    .clk         (clk),
    .enable      (reflection_enable),
    .test_enable (scan_en),
    .gated_clk   (reflection_clk)
  );

  mnt_clock_gate u_gate_coefficients (
    .clk         (clk),
    .enable      (coefficients_enable),
    .test_enable (scan_en),
    .gated_clk   (coefficients_clk)
  );

  mnt_clock_gate u_gate_numerator (
    .clk         (clk),
    .enable      (numerator_enable),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  // E0, then E1 to E3
  assign energy_next = finish[LAG_0] ? lag_value : updated[0];

  always_ff @(posedge energy_clk) begin
    energy_q <= energy_next;
  end

  // lags 1 to 3
  always_ff @(posedge lags_clk) begin
    if (finish[LAG_1]) begin
      lag1_q <= lag_value;
    end
    if (finish[LAG_2]) begin
      lag2_q <= lag_value;
    end
    if (finish[LAG_3]) begin
      lag3_q <= lag_value;
    end
  end

  // width variance, then k1, k2, r2 and k3
  always_ff @(posedge reflection_clk) begin
    if (step == TAKE) begin
      reflection_q <= {5'b0, rd_data[25:13]};
    end else if (finish_reflect) begin
      reflection_q <= 18'(reflection);
    end else begin
      reflection_q <= lag2_q;
    end
  end

  always_ff @(posedge coefficients_clk) begin
    // a1
    if (finish[REFLECT_1]) begin
      coefficient1_q <= 18'(reflection);
    end else if (finish[UPDATE_2] || finish[UPDATE_3]) begin
      coefficient1_q <= updated[1];
    end

    // a2
    if (finish[REFLECT_2]) begin
      coefficient2_q <= 18'(reflection);
    end else if (finish[UPDATE_3]) begin
      coefficient2_q <= updated[2];
    end
  end

  // jitter variance, then r1, n2, r3 - k2 * r1 and n3
  always_ff @(posedge numerator_clk) begin
    if (step == TAKE) begin
      numerator_q <= {6'b0, rd_data[12:0]};
    end else if (step == REFLECT1 - 5'd1) begin
      numerator_q <= 19'(lag1_q);
    end else if (finish[UPDATE_1]) begin
      numerator_q <= 19'($signed(updated[1]));
    end else if (finish[UPDATE_2]) begin
      numerator_q <= product[2][32:14];
    end else begin
      numerator_q <= 19'($signed(updated[2]));
    end
  end

  // ==========================================================================
  // Reciprocal enables
  // ==========================================================================

  // The normalized divisor and the registers fed from it have no load condition of
  // their own in the reference design. They can change only on the edge after their
  // source has loaded, so each gate is opened by a registered copy of the load before
  // it. Both copies are set during the reset, so that the stages take their first
  // defined values from their sources as a free-running pipeline would.
  logic energy_loaded;
  logic divisor_loaded;
  logic normalized_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_loaded     <= 1'b1;
      divisor_loaded    <= 1'b1;
      normalized_loaded <= 1'b1;
    end else begin
      energy_loaded     <= energy_enable;
      divisor_loaded    <= divisor_enable;
      normalized_loaded <= normalized_enable;
    end
  end

  assign divisor_enable    = energy_loaded;
  assign normalized_enable = divisor_loaded;
  assign inverse_enable    = normalized_loaded;

  // ==========================================================================
  // Multiplier enables
  // ==========================================================================

  // The carry-save registers load on every edge in the reference design, so each
  // multiplier's gate is opened by a registered flag of its operands changing: a gated
  // source loading, or a select flop taking a new value. A source behind a select
  // counts only when the select will pass it on the next cycle. The floor needs no
  // term, because add_floor is high for single cycles, each of which it enters by
  // changing. The flags are set during the reset, like the reciprocal's.
  logic       decode_lag0;
  logic       decode_update1;
  logic       decode_update2;
  logic       decode_update3;
  logic       decode_numerator3;
  logic [2:0] operands_changing;

  assign decode_lag0       = (step_next == LAG0);
  assign decode_update1    = (step_next == UPDATE1);
  assign decode_update2    = (step_next == UPDATE2);
  assign decode_update3    = (step_next == UPDATE3);
  assign decode_numerator3 = (step_next == NUMERATOR3);

  // unit 0
  assign operands_changing[0] = templates_enable
                             || numerator_enable
                             || (inverse_enable && issue_reflect)
                             || ((reflection_enable || energy_enable) && issue_update)
                             || (pick_inverse != issue_reflect)
                             || (pick_reflection != issue_update)
                             || (add_energy != issue_update)
                             || (negate_update[0] != issue_update)
                             || (add_floor != decode_lag0);

  // unit 1
  assign operands_changing[1] = templates_enable
                             || reflection_enable
                             || (lags_enable && decode_update1)
                             || (coefficients_enable && (decode_update2 || decode_update3))
                             || (pick_lag1[1] != decode_update1)
                             || (add_lag2 != decode_update1)
                             || (pick_coefficient1[1] != decode_update2)
                             || (pick_coefficient2 != decode_update3)
                             || (add_coefficient1 != (decode_update2 || decode_update3))
                             || (negate_update[1] != issue_update);

  // unit 2
  assign operands_changing[2] = reflection_enable
                             || (lags_enable && decode_update2)
                             || (coefficients_enable && (decode_update3 || decode_numerator3))
                             || (numerator_enable && decode_numerator3)
                             || (pick_lag1[2] != decode_update2)
                             || (add_lag3 != decode_update2)
                             || (pick_coefficient1[2] != (decode_update3 || decode_numerator3))
                             || (add_coefficient2 != decode_update3)
                             || (add_numerator != decode_numerator3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operands_loaded <= '1;
    end else begin
      operands_loaded <= operands_changing;
    end
  end

  // ==========================================================================
  // Tap word
  // ==========================================================================

  logic [15:0] gain;
  logic [63:0] tap_word;

  assign gain     = energy_invalid ? 16'd0 : {5'd17 - energy_shift, 11'(energy_mantissa >> 5)};
  assign tap_word = {gain, reflection_q[15:0], saturate16(coefficient2_q), saturate16(coefficient1_q)};

  logic result_enable;
  logic result_clk;

  // The bus's own nonzero value holds the gate open for its return to zero, as for the
  // templates. The reset is in the enable too, so that a four-state start is cleared.
  assign result_enable = !rst_n
                      || (step == OUTPUT)
                      || wr_valid
                      || (wr_ctx != '0)
                      || (wr_data != '0);

  mnt_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The engines' write buses are ORed at the top, so every field is zero outside the write.
  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_ctx   <= '0;
      wr_data  <= '0;
    end else begin
      wr_valid <= (step == OUTPUT);
      wr_ctx   <= (step == OUTPUT) ? context_q : 7'd0;
      wr_data  <= (step == OUTPUT) ? tap_word : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= '0;
    end else if (step == WRITE) begin
      latency <= 8'(step);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks stay off while the reset is low or unknown, so that a four-state run
  // from an unknown start does not trip them before the reset has acted.

  start_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> !busy)
    else $error("engine %0d started while busy", INDEX);

  statistics_on_time : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (step == TAKE) |-> rd_valid)
    else $error("engine %0d found no statistics word in cycle %0d", INDEX, TAKE);

  // step counts the cycles since the statistics read
  latency_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    wr_valid |-> step != 5'd0 && step <= 5'd30)
    else $error("engine %0d took over 30 cycles from statistics read to tap write", INDEX);

endmodule
