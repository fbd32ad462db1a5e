// ============================================================================
// mnt_tb_pkg.sv    Testbench register map and reference arithmetic
// ============================================================================

package mnt_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID                 = 16'h0000;
  localparam logic [15:0] REG_CONTROL            = 16'h0001;
  localparam logic [15:0] REG_STATUS             = 16'h0002;
  localparam logic [15:0] REG_ZONES              = 16'h0003;
  localparam logic [15:0] REG_TARGET             = 16'h0004;
  localparam logic [15:0] REG_PROJECT            = 16'h0005;
  localparam logic [15:0] REG_FOLD               = 16'h0006;
  localparam logic [15:0] REG_DEFAULT_VAR        = 16'h0007;
  localparam logic [15:0] REG_JIT_TEMPLATE       = 16'h0008;
  localparam logic [15:0] REG_WID_TEMPLATE       = 16'h000C;
  localparam logic [15:0] REG_NOISE_FLOOR        = 16'h0010;
  localparam logic [15:0] REG_DROP_COUNT         = 16'h0020;
  localparam logic [15:0] REG_SAT_COUNT          = 16'h0021;
  localparam logic [15:0] REG_ECC_SINGLE_COUNT   = 16'h0022;
  localparam logic [15:0] REG_ECC_DOUBLE_COUNT   = 16'h0023;
  localparam logic [15:0] REG_ECC_LAST           = 16'h0024;
  localparam logic [15:0] REG_FIELD_COUNT        = 16'h0025;
  localparam logic [15:0] REG_FOLDED_TRANSITIONS = 16'h0026;
  localparam logic [15:0] REG_MERGED_COUNT       = 16'h0027;
  localparam logic [15:0] REG_REFRESH_COUNT      = 16'h0028;
  localparam logic [15:0] REG_REFRESH_CYCLES     = 16'h0029;
  localparam logic [15:0] REG_ENGINE_INFO        = 16'h002A;
  localparam logic [15:0] REG_ECC_INJECT         = 16'h0030;
  localparam logic [15:0] REG_DERIV              = 16'h1000;
  localparam logic [15:0] REG_STATS              = 16'h2000;

  // Reset values
  localparam logic [31:0] ID_VALUE          = 32'h4D4E_0100;
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_0003;
  localparam logic [31:0] TARGET_RESET      = 32'h00F0_2040;
  localparam logic [31:0] PROJECT_RESET     = 32'h0000_0004;
  localparam logic [31:0] FOLD_RESET        = 32'h0000_0013;
  localparam logic [31:0] DEFAULT_VAR_RESET = 32'h0080_0400;
  localparam logic [31:0] FLOOR_RESET       = 32'h0000_0040;
  localparam logic [63:0] JIT_TEMPLATE_RESET = 64'h0000_0200_0800_1000;
  localparam logic [63:0] WID_TEMPLATE_RESET = 64'h0000_0100_FC00_1000;

  // STATUS bits
  localparam int STATUS_INIT_BUSY    = 0;
  localparam int STATUS_FOLD_BUSY    = 1;
  localparam int STATUS_REFRESH_BUSY = 2;
  localparam int STATUS_STREAM_BUSY  = 3;
  localparam int STATUS_BIST_HOLD    = 4;

  // CONTROL bits
  localparam logic [31:0] CONTROL_TRACK   = 32'h1;
  localparam logic [31:0] CONTROL_REFRESH = 32'h2;

  // ==========================================================================
  // Test access port
  // ==========================================================================

  localparam logic [31:0] IDCODE_VALUE      = 32'h1A7E_1003;
  localparam logic [3:0]  IR_CAPTURE        = 4'b0001;
  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL     = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'b1001;
  localparam logic [3:0]  IR_BYPASS         = 4'b1111;
  localparam int          MBIST_STATUS_BITS = 28;
  localparam int          BIST_CYCLE_LIMIT  = 30000;

  // Controller start to done: fail clear, 10 x 256 operations, comparator drain
  localparam int          BIST_SWEEP_CYCLES = 2565;

  // Fail map
  localparam int          BIST_MACROS       = 26;

  function automatic string bist_macro_name(input int index);
    if (index < 4) return $sformatf("u_lane%0d.u_deriv.u_macro", index);
    if (index < 8) return $sformatf("u_lane%0d.u_accum.u_macro", index - 4);
    if (index < 24) return $sformatf("u_stats.gen_bank[%0d].u_bank.u_macro", index - 8);
    return $sformatf("u_taps.u_table%0d.u_macro", index - 24);
  endfunction

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int LANES        = 4;
  localparam int CONTEXTS     = 128;
  localparam int ZONES        = 32;
  localparam int COUNT_LIMIT  = 4095;
  localparam int VARIANCE_MAX = 8191;
  localparam int ISSUE_INTERVAL = 30;
  localparam int LATENCY_LIMIT  = 32;
  localparam int REFRESH_BUDGET = 4096;

  // ==========================================================================
  // Addresses
  // ==========================================================================

  function automatic logic [15:0] deriv_address(input int lane, input int ctx, input int half);
    return REG_DERIV + 16'(lane * 256 + ctx * 2 + half);
  endfunction

  function automatic logic [15:0] stats_address(input int zone, input int ctx);
    return REG_STATS + 16'(zone * CONTEXTS + ctx);
  endfunction

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic int symbol(input logic decision);
    return decision ? 1 : -1;
  endfunction

  // Static methods are compiled once, where a plain function would be inlined
  // with its loops at every call.
  class mnt_reference;

    // ========================================================================
    // SEC-DED code of a statistics word
    // ========================================================================

    static function automatic bit is_power_of_two(input int value);
      return (value & (value - 1)) == 0;
    endfunction

    // Hamming position of data bit index
    static function automatic int data_position(input int index);
      int position;
      int count;
      count = 0;
      for (position = 1; position < 32; position++) begin
        if (!is_power_of_two(position)) begin
          if (count == index) return position;
          count++;
        end
      end
      return 0;
    endfunction

    static function automatic logic [4:0] hamming_checks(input logic [25:0] data);
      logic [4:0] checks;
      checks = '0;
      for (int index = 0; index < 26; index++) begin
        if (data[index]) checks ^= 5'(data_position(index));
      end
      return checks;
    endfunction

    static function automatic logic [31:0] ecc_encode(input logic [25:0] data);
      logic [4:0] checks;
      checks = hamming_checks(data);
      return {^{checks, data}, checks, data};
    endfunction

    static function automatic void ecc_decode(input logic [31:0] word, input logic [25:0] default_var,
                                       output logic [25:0] data, output bit corrected,
                                       output bit uncorrectable);
      logic [4:0] syndrome;
      bit odd;
      data = word[25:0];
      syndrome = hamming_checks(word[25:0]) ^ word[30:26];
      odd = ^word;
      corrected = 1'b0;
      uncorrectable = 1'b0;

      // clean
      if (syndrome == 0 && !odd) return;

      // uncorrectable
      if (!odd) begin
        uncorrectable = 1'b1;
        data = default_var;
        return;
      end

      // single error, repaired where it hit a data bit
      corrected = 1'b1;
      for (int index = 0; index < 26; index++) begin
        if (data_position(index) == int'(syndrome)) data[index] = ~data[index];
      end
    endfunction

    // ========================================================================
    // Engine arithmetic
    // ========================================================================

    static function automatic longint saturate(input longint value, input int bits);
      longint high;
      high = (longint'(1) <<< (bits - 1)) - 1;
      if (value > high) return high;
      if (value < -high - 1) return -high - 1;
      return value;
    endfunction

    static function automatic longint clamp(input longint value, input longint low, input longint high);
      if (value > high) return high;
      if (value < low) return low;
      return value;
    endfunction

    static function automatic int floor_log2(input longint value);
      int exponent;
      exponent = 0;
      while ((value >>> (exponent + 1)) != 0) exponent++;
      return exponent;
    endfunction

    static function automatic longint q14(input longint left, input longint right);
      return (left * right) >>> 14;
    endfunction

    // Seed and one Newton-Raphson step: 1/error ~ inverse * 2^(shift - 32)
    static function automatic void reciprocal(input longint error, output longint inverse, output int shift);
      longint mantissa;
      longint seed;
      longint product;
      longint deviation;
      shift = 16 - floor_log2(error);
      mantissa = error <<< shift;
      seed = (longint'(1) <<< 25) / (2 * (256 + ((mantissa >>> 8) & 255)) + 1);
      product = ((mantissa >>> 1) * seed) >>> 15;
      deviation = clamp(product - 65536, -512, 511);
      inverse = seed - ((seed * deviation) >>> 16);
    endfunction

    static function automatic longint reflect(input longint numerator, input longint error);
      longint inverse;
      int shift;
      if (error <= 0) return 0;
      reciprocal(error, inverse, shift);
      return clamp((numerator * inverse) >>> (18 - shift), -16383, 16383);
    endfunction

    static function automatic logic [15:0] gain_code(input longint error);
      int exponent;
      longint mantissa;
      if (error <= 0) return 16'h0000;
      exponent = floor_log2(error);
      mantissa = ((error <<< 11) >>> exponent) & 'h7FF;
      return {5'(exponent + 1), 11'(mantissa)};
    endfunction

    // Tap word {gain, p3, p2, p1} of one context
    static function automatic logic [63:0] engine_word(input int jitter, input int width,
                                                input logic [63:0] jitter_template,
                                                input logic [63:0] width_template,
                                                input logic [15:0] noise_floor);
      longint lag [4];
      longint k1, k2, k3;
      longint a1, a2, a3;
      longint next_a1, next_a2;
      longint n2, n3;
      longint e1, e2, e3;
      longint p1, p2;

      // covariance
      for (int k = 0; k < 4; k++) begin
        longint value;
        value = (longint'(jitter) * longint'($signed(jitter_template[16 * k +: 16]))
               + longint'(width) * longint'($signed(width_template[16 * k +: 16]))) >>> 12;
        if (k == 0) value += longint'(noise_floor);
        lag[k] = saturate(value, 18);
      end

      // order 1
      k1 = reflect(lag[1], lag[0]);
      a1 = k1;
      e1 = saturate(lag[0] - q14(k1, lag[1]), 18);

      // order 2
      n2 = saturate(lag[2] - q14(a1, lag[1]), 18);
      k2 = reflect(n2, e1);
      next_a1 = saturate(a1 - q14(k2, a1), 18);
      a2 = k2;
      a1 = next_a1;
      e2 = saturate(e1 - q14(k2, n2), 18);

      // order 3
      n3 = saturate(lag[3] - q14(a1, lag[2]) - q14(a2, lag[1]), 18);
      k3 = reflect(n3, e2);
      next_a1 = saturate(a1 - q14(k3, a2), 18);
      next_a2 = saturate(a2 - q14(k3, a1), 18);
      a3 = k3;
      e3 = saturate(e2 - q14(k3, n3), 18);

      p1 = saturate(next_a1, 16);
      p2 = saturate(next_a2, 16);
      return {gain_code(e3), 16'(a3), 16'(p2), 16'(p1)};
    endfunction

    static function automatic int refresh_cycles(input int engines, input int latency);
      return 2 * (127 % engines) + ((CONTEXTS + engines - 1) / engines - 1) * ISSUE_INTERVAL + latency;
    endfunction

    // ========================================================================
    // Lane arithmetic
    // ========================================================================

    // r[n] from x[n] and d[n], d[n-1], d[n-2]
    static function automatic int residual(input logic [7:0] sample, input logic decision0,
                                    input logic decision1, input logic decision2,
                                    input logic [23:0] target);
      return int'($signed(sample))
           - (int'($signed(target[7:0])) * symbol(decision0)
            + int'($signed(target[15:8])) * symbol(decision1)
            + int'($signed(target[23:16])) * symbol(decision2));
    endfunction

    // Square of a clipped projection of r[n-2] .. r[n+1]
    static function automatic int projection_square(input logic [31:0] taps, input int residuals [4],
                                             input int shift);
      longint projection;
      longint scaled;
      projection = 0;
      for (int j = 0; j < 4; j++) begin
        projection += longint'($signed(taps[8 * j +: 8])) * longint'(residuals[j]);
      end
      scaled = clamp(projection >>> shift, -127, 127);
      return int'(scaled * scaled);
    endfunction

  endclass

  // ==========================================================================
  // Fold arithmetic
  // ==========================================================================

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic int fold_mean(input longint total, input longint count);
    longint value;
    value = total / count;
    return value > VARIANCE_MAX ? VARIANCE_MAX : int'(value);
  endfunction

  function automatic int blend(input int variance, input int mean, input int dither, input int alpha);
    return variance + ((mean - variance + dither) >>> alpha);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  class mnt_random;

    logic [63:0] state;

    function new(input longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'h1;
    endfunction

    function logic [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(input int limit);
      return int'(word() % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

  endclass

  // ==========================================================================
  // Sample traffic
  // ==========================================================================

  // The driver holds after a cycle marked pause until the test releases it.
  typedef struct packed {
    logic        pause;
    logic        sector;
    logic [4:0]  zone;
    logic [3:0]  decisions;
    logic [31:0] data;
  } sample_cycle_t;

  typedef enum int {
    KIND_QUIET, KIND_RANDOM, KIND_ALTERNATE, KIND_MAPPED, KIND_CLIP, KIND_PULSE
  } traffic_kind_t;

  // Detector traffic, one cycle of four lanes at a time. Mapped traffic uses
  // periodic decisions and a sample set by d[n], d[n-1] and d[n-2] alone, so
  // every transition of one context sees the same residuals. Pulse traffic sets
  // one decision in every period, at the last position, so with a period of
  // eight or more its transitions reach contexts 0 and 8 only.
  class mnt_traffic;

    mnt_random   random;
    longint      samples;
    logic [1:0]  history;
    int          period;
    int          phase;
    int          mapped_sample [8];
    int          noise;
    logic [23:0] target;

    function new(input mnt_random source);
      random = source;
      samples = 0;
      history = '0;
      period = 2;
      phase = 0;
      noise = 24;
      target = TARGET_RESET[23:0];
      for (int index = 0; index < 8; index++) mapped_sample[index] = 0;
    endfunction

    function void select(input int new_period, input int new_phase);
      period = new_period;
      phase = new_phase;
    endfunction

    function logic mapped_decision(input longint n);
      int position;
      position = int'((n + phase) % period);
      if (period == 3) return position == 2;
      return position >= period / 2;
    endfunction

    function int clip_sample(input int value);
      if (value > 127) return 127;
      if (value < -128) return -128;
      return value;
    endfunction

    function sample_cycle_t make_cycle(input traffic_kind_t kind, input bit sector, input int zone);
      sample_cycle_t cycle;
      cycle.pause = 1'b0;
      cycle.sector = sector;
      cycle.zone = 5'(zone);
      for (int lane = 0; lane < LANES; lane++) begin
        logic decision;
        int   value;
        case (kind)
          KIND_QUIET:  decision = history[0];
          KIND_RANDOM: decision = random.word() % 2 == 1;
          KIND_MAPPED: decision = mapped_decision(samples);
          KIND_PULSE:  decision = (samples + phase) % period == period - 1;
          default:     decision = samples % 2 == 0;
        endcase
        case (kind)
          KIND_MAPPED: value = mapped_sample[{decision, history}];
          KIND_CLIP:   value = 127;
          default: begin
            value = int'($signed(target[7:0])) * symbol(decision)
                  + int'($signed(target[15:8])) * symbol(history[0])
                  + int'($signed(target[23:16])) * symbol(history[1])
                  + random.range(-noise, noise);
          end
        endcase
        cycle.decisions[lane] = decision;
        cycle.data[8 * lane +: 8] = 8'(clip_sample(value));
        history = {history[0], decision};
        samples++;
      end
      return cycle;
    endfunction

  endclass

endpackage
