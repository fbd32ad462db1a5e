// ============================================================================
// mnt_lane.sv    Context, projection and accumulate for one lane
// ============================================================================

module mnt_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [11:0]  dec_win,
  input  logic [131:0] res_win,
  input  logic         cen_field,
  input  logic         accept,
  input  logic [3:0]   cfg_shift,
  output logic         clear_busy,
  output logic         drop,
  input  logic         sweep_req,
  input  logic [6:0]   sweep_ctx,
  input  logic         sweep_take,
  output logic         hold_valid,
  output logic [63:0]  hold_word,
  input  logic         dreg_req,
  input  logic         dreg_we,
  input  logic [6:0]   dreg_addr,
  input  logic [63:0]  dreg_wdata,
  output logic         dreg_ack,
  output logic [63:0]  dreg_rdata,
  input  logic [12:0]  bist_cmd,
  output logic [1:0]   bist_fail
);

  // ==========================================================================
  // Adders
  // ==========================================================================

  // The late sums of the lane are written as carry-save rows and a prefix carry
  // network. Written as operators, synthesis built them as ripple carries wherever its
  // estimate showed slack, and placement took that slack back.
  localparam int SUM_WIDTH = 20;

  typedef logic [SUM_WIDTH-1:0] sum_t;

  // Kogge-Stone sum of two words, modulo 2^SUM_WIDTH
  function automatic sum_t prefix_add(input sum_t first, input sum_t second);
    sum_t propagate;
    sum_t group_generate;
    sum_t group_propagate;
    propagate       = first ^ second;
    group_generate  = first & second;
    group_propagate = propagate;
    for (int distance = 1; distance < SUM_WIDTH; distance = 2 * distance) begin
      for (int position = SUM_WIDTH - 1; position >= distance; position--) begin
        group_generate[position]  = group_generate[position]
                                  | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    return propagate ^ {group_generate[SUM_WIDTH-2:0], 1'b0};
  endfunction

  // Three words to two: a row of full adders
  typedef struct packed {
    sum_t carry;
    sum_t sum;
  } redundant_t;

  function automatic redundant_t compress(input sum_t first, input sum_t second, input sum_t third);
    redundant_t result;
    result.sum   = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  function automatic sum_t sum_of_four(input sum_t first, input sum_t second,
                                       input sum_t third, input sum_t fourth);
    redundant_t level_one;
    redundant_t level_two;
    level_one = compress(first, second, third);
    level_two = compress(level_one.sum, level_one.carry, fourth);
    return prefix_add(level_two.sum, level_two.carry);
  endfunction

  // ==========================================================================
  // Transition and context
  // ==========================================================================

  // Sample n = 4k + LANE sits at dec_win[LANE + 4].
  localparam int CENTRE = LANE + 4;

  logic       transition;
  logic       accepting;
  logic [6:0] pattern;

  assign transition = cen_field & (dec_win[CENTRE] ^ dec_win[CENTRE - 1]);
  assign accepting  = accept & ~clear_busy;

  assign pattern = {dec_win[CENTRE - 4], dec_win[CENTRE - 3], dec_win[CENTRE - 2],
                    dec_win[CENTRE], dec_win[CENTRE + 1], dec_win[CENTRE + 2], dec_win[CENTRE + 3]};

  logic        look_update;
  logic        look_reject;
  logic [6:0]  look_ctx;
  logic [39:0] look_residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_update <= 1'b0;
      look_reject <= 1'b0;
    end else begin
      look_update <= transition & accepting;
      look_reject <= transition & ~accepting;
    end
  end

  always_ff @(posedge clk) begin
    look_ctx      <= pattern;
    for (int j = 0; j < 4; j++) begin
      look_residual[10*j +: 10] <= res_win[11*(LANE + 2 + j) +: 10];
    end
  end

  // ==========================================================================
  // Derivative table
  // ==========================================================================

  // Register accesses take the port in cycles without a derivative read.
  logic        register_issue;
  logic        register_pending;
  logic        deriv_ce;
  logic        deriv_we;
  logic [6:0]  deriv_addr;
  logic [63:0] deriv_rdata;

  assign register_issue = dreg_req & ~look_update & ~register_pending & ~dreg_ack;

  assign deriv_ce   = look_update | register_issue;
  assign deriv_we   = register_issue & dreg_we;
  assign deriv_addr = look_update ? look_ctx : dreg_addr;

  mnt_sram_128x64 u_deriv (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .ce         (deriv_ce),
    .we         (deriv_we),
    .addr       (deriv_addr),
    .wdata      (dreg_wdata),
    .rdata      (deriv_rdata),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[0])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      dreg_ack         <= 1'b0;
    end else begin
      register_pending <= register_issue;
      dreg_ack         <= register_pending;
    end
  end

  logic        read_update;
  logic        read_reject;
  logic [6:0]  read_ctx;
  logic [39:0] read_residual;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_reject <= 1'b0;
    end else begin
      read_update <= look_update;
      read_reject <= look_reject;
    end
  end

  always_ff @(posedge clk) begin
    read_ctx      <= look_ctx;
    read_residual <= look_residual;
  end

  // ==========================================================================
  // Residual products
  // ==========================================================================

  // The derivative word is registered before the products, because the macro's read
  // data arrives late in its cycle. The same register returns register reads.
  logic        taps_update;
  logic        taps_reject;
  logic [6:0]  taps_ctx;
  logic [39:0] taps_residual;
  logic [63:0] taps_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_update <= 1'b0;
      taps_reject <= 1'b0;
    end else begin
      taps_update <= read_update;
      taps_reject <= read_reject;
    end
  end

  always_ff @(posedge clk) begin
    taps_ctx      <= read_ctx;
    taps_residual <= read_residual;
    taps_word     <= deriv_rdata;
  end

  assign dreg_rdata = taps_word;

  // Each tap is split into a signed high and an unsigned low nibble, so a stage holds
  // two 4 x 10 products. A full 8 x 10 product leaves almost no margin at SS in RVT.
  // A residual is a sample less three taps, so it lies in -512..511 and its ten low
  // bits carry it whole.
  function automatic logic signed [13:0] nibble_product(input logic signed [4:0] nibble,
                                                       input logic signed [9:0] residual);
    return nibble * residual;
  endfunction

  logic signed [13:0] jitter_high [4];
  logic signed [13:0] jitter_low [4];
  logic signed [13:0] width_high [4];
  logic signed [13:0] width_low [4];

  for (genvar j = 0; j < 4; j++) begin : gen_product
    logic signed [9:0] residual;

    assign residual = signed'(taps_residual[10*j +: 10]);

    assign jitter_high[j] = nibble_product(signed'({taps_word[8*j + 7], taps_word[8*j + 4 +: 4]}), residual);
    assign jitter_low[j]  = nibble_product(signed'({1'b0, taps_word[8*j +: 4]}), residual);
    assign width_high[j]  = nibble_product(signed'({taps_word[32 + 8*j + 7], taps_word[32 + 8*j + 4 +: 4]}), residual);
    assign width_low[j]   = nibble_product(signed'({1'b0, taps_word[32 + 8*j +: 4]}), residual);
  end

  logic               prod_update;
  logic               prod_reject;
  logic [6:0]         prod_ctx;
  logic signed [13:0] prod_jitter_high [4];
  logic signed [13:0] prod_jitter_low [4];
  logic signed [13:0] prod_width_high [4];
  logic signed [13:0] prod_width_low [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_update <= 1'b0;
      prod_reject <= 1'b0;
    end else begin
      prod_update <= taps_update;
      prod_reject <= taps_reject;
    end
  end

  always_ff @(posedge clk) begin
    prod_ctx         <= taps_ctx;
    prod_jitter_high <= jitter_high;
    prod_jitter_low  <= jitter_low;
    prod_width_high  <= width_high;
    prod_width_low   <= width_low;
  end

  // ==========================================================================
  // Projections
  // ==========================================================================

  // The four products of a derivative are summed in two steps: taps 0 and 1, and taps
  // 2 and 3, then the two pair sums. Neither step holds more than a four-row sum.
  function automatic logic signed [18:0] pair_sum(input logic signed [13:0] first_high,
                                                  input logic signed [13:0] first_low,
                                                  input logic signed [13:0] second_high,
                                                  input logic signed [13:0] second_low);
    sum_t total;
    total = sum_of_four(sum_t'(SUM_WIDTH'(first_high)) << 4, sum_t'(SUM_WIDTH'(first_low)),
                        sum_t'(SUM_WIDTH'(second_high)) << 4, sum_t'(SUM_WIDTH'(second_low)));
    return total[18:0];
  endfunction

  logic               pair_update;
  logic               pair_reject;
  logic [6:0]         pair_ctx;
  logic signed [18:0] pair_jitter [2];
  logic signed [18:0] pair_width [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_update <= 1'b0;
      pair_reject <= 1'b0;
    end else begin
      pair_update <= prod_update;
      pair_reject <= prod_reject;
    end
  end

  always_ff @(posedge clk) begin
    pair_ctx <= prod_ctx;
    for (int half = 0; half < 2; half++) begin
      pair_jitter[half] <= pair_sum(prod_jitter_high[2*half], prod_jitter_low[2*half],
                                    prod_jitter_high[2*half + 1], prod_jitter_low[2*half + 1]);
      pair_width[half]  <= pair_sum(prod_width_high[2*half], prod_width_low[2*half],
                                    prod_width_high[2*half + 1], prod_width_low[2*half + 1]);
    end
  end

  logic               proj_update;
  logic               proj_reject;
  logic [6:0]         proj_ctx;
  logic signed [19:0] proj_jitter;
  logic signed [19:0] proj_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proj_update <= 1'b0;
      proj_reject <= 1'b0;
    end else begin
      proj_update <= pair_update;
      proj_reject <= pair_reject;
    end
  end

  always_ff @(posedge clk) begin
    proj_ctx    <= pair_ctx;
    proj_jitter <= prefix_add(SUM_WIDTH'(pair_jitter[0]), SUM_WIDTH'(pair_jitter[1]));
    proj_width  <= prefix_add(SUM_WIDTH'(pair_width[0]), SUM_WIDTH'(pair_width[1]));
  end

  // ==========================================================================
  // Scale and clip
  // ==========================================================================

  // For a negative projection p, floor(p / 2^s) is -(floor(~p / 2^s) + 1), so the
  // magnitude is a logical shift of the ones' complement plus one. The shift and the
  // range check are registered here, and the increment is left to the square stage.
  typedef struct packed {
    logic       overflow;
    logic       negative;
    logic [6:0] scaled;
  } clip_t;

  function automatic clip_t scale(input logic signed [19:0] projection_value,
                                  input logic [3:0] shift_value);
    clip_t       result;
    logic [18:0] folded;
    logic [18:0] shifted;
    result.negative = projection_value[19];
    folded          = projection_value[18:0] ^ {19{result.negative}};
    shifted         = folded >> shift_value;
    result.scaled   = shifted[6:0];
    result.overflow = (|shifted[18:7]) | (result.negative & (&shifted[6:0]));
    return result;
  endfunction

  // The shift is copied beside the clip, because the register block that holds it
  // is across the die.
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    shift <= cfg_shift;
  end

  logic       clip_update;
  logic       clip_reject;
  logic [6:0] clip_ctx;
  clip_t      clip_jitter;
  clip_t      clip_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_update <= 1'b0;
      clip_reject <= 1'b0;
    end else begin
      clip_update <= proj_update;
      clip_reject <= proj_reject;
    end
  end

  always_ff @(posedge clk) begin
    clip_ctx    <= proj_ctx;
    clip_jitter <= scale(proj_jitter, shift);
    clip_width  <= scale(proj_width, shift);
  end

  // ==========================================================================
  // Relay
  // ==========================================================================

  // The clipped values are registered once more before the squares. The front of
  // the lane sits near the sample registers, which all four lanes read, and its
  // accumulator can be far along the macro row, so this stage carries only wire.
  logic       relay_update;
  logic       relay_reject;
  logic [6:0] relay_ctx;
  clip_t      relay_jitter;
  clip_t      relay_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_update <= 1'b0;
      relay_reject <= 1'b0;
    end else begin
      relay_update <= clip_update;
      relay_reject <= clip_reject;
    end
  end

  always_ff @(posedge clk) begin
    relay_ctx    <= clip_ctx;
    relay_jitter <= clip_jitter;
    relay_width  <= clip_width;
  end

  // ==========================================================================
  // Squares
  // ==========================================================================

  function automatic logic [13:0] square(input clip_t value);
    logic [6:0] magnitude;
    if (value.overflow) begin
      magnitude = 7'd127;
    end else begin
      magnitude = value.scaled + {6'd0, value.negative};
    end
    return 14'(magnitude * magnitude);
  endfunction

  logic        square_update;
  logic        square_reject;
  logic [6:0]  square_ctx;
  logic [13:0] square_jitter;
  logic [13:0] square_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_update <= 1'b0;
      square_reject <= 1'b0;
    end else begin
      square_update <= relay_update;
      square_reject <= relay_reject;
    end
  end

  always_ff @(posedge clk) begin
    square_ctx    <= relay_ctx;
    square_jitter <= square(relay_jitter);
    square_width  <= square(relay_width);
  end

  // ==========================================================================
  // Accumulator read and sweep insertion
  // ==========================================================================

  // A sweep operation takes the read slot of any cycle without an update. Up to two
  // contexts may be outstanding (issued and not yet taken by the fold), so the lane can
  // work ahead of the slowest lane by one context.
  logic [1:0] sweep_outstanding;
  logic [1:0] sweep_pending;
  logic [7:0] sweep_next;
  logic       sweep_issue;
  logic       accum_rd_en;
  logic [6:0] accum_rd_addr;
  logic [63:0] accum_rd_data;

  assign sweep_pending = sweep_outstanding - {1'b0, sweep_take};
  assign sweep_next    = {1'b0, sweep_ctx} + {6'd0, sweep_pending};

  assign sweep_issue = sweep_req & ~clear_busy & ~square_update & ~sweep_pending[1] & ~sweep_next[7];

  assign accum_rd_en   = square_update | sweep_issue;
  assign accum_rd_addr = square_update ? square_ctx : sweep_next[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_outstanding <= '0;
    end else begin
      sweep_outstanding <= sweep_pending + {1'b0, sweep_issue};
    end
  end

  // ==========================================================================
  // Add and bypass
  // ==========================================================================

  // An operation reads the macro in one cycle and adds in the next. The two older
  // operations on the same context are not yet in the macro then: the one in the result
  // register is written at the end of the add cycle (distance 1), and the one in the
  // written register was written at the edge that sampled the read address, where the
  // macro returns the old word (distance 2). The source is chosen a cycle early and
  // registered one-hot, so that the macro's late read data passes one AND-OR level
  // before the adds.
  logic        add_update;
  logic        add_reject;
  logic        add_sweep;
  logic [6:0]  add_ctx;
  logic [13:0] add_jitter;
  logic [13:0] add_width;
  logic        add_from_memory;
  logic        add_from_result;
  logic        add_from_written;

  logic        result_valid;
  logic [6:0]  result_ctx;
  logic [63:0] result_word;
  logic [63:0] written_word;

  logic hit_result;
  logic hit_written;

  assign hit_result  = (add_update | add_sweep) & (add_ctx == accum_rd_addr);
  assign hit_written = result_valid & (result_ctx == accum_rd_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_update       <= 1'b0;
      add_reject       <= 1'b0;
      add_sweep        <= 1'b0;
      add_from_memory  <= 1'b1;
      add_from_result  <= 1'b0;
      add_from_written <= 1'b0;
    end else begin
      add_update       <= square_update;
      add_reject       <= square_reject;
      add_sweep        <= sweep_issue;
      add_from_memory  <= ~hit_result & ~hit_written;
      add_from_result  <= hit_result;
      add_from_written <= hit_written & ~hit_result;
    end
  end

  always_ff @(posedge clk) begin
    add_ctx    <= accum_rd_addr;
    add_jitter <= square_jitter;
    add_width  <= square_width;
  end

  logic [63:0] current;
  logic        saturated;
  logic [63:0] increment;
  logic [63:0] next_word;

  assign current = ({64{add_from_memory}} & accum_rd_data)
                 | ({64{add_from_result}} & result_word)
                 | ({64{add_from_written}} & written_word);

  // A square has 14 bits, so only the low 14 bits of a sum need an adder. The upper
  // 12 bits are either kept or incremented, as the carry out of the low part selects.
  function automatic logic [25:0] add_square(input logic [25:0] sum,
                                             input logic [13:0] square_value);
    sum_t low;
    sum_t high;
    low  = prefix_add(SUM_WIDTH'(sum[13:0]), SUM_WIDTH'(square_value));
    high = prefix_add(SUM_WIDTH'(sum[25:14]), SUM_WIDTH'(1));
    return {low[14] ? high[11:0] : sum[25:14], low[13:0]};
  endfunction

  function automatic logic [11:0] add_one(input logic [11:0] count);
    sum_t total;
    total = prefix_add(SUM_WIDTH'(count), SUM_WIDTH'(1));
    return total[11:0];
  endfunction

  // A context stops at a count of 4095, so neither sum can overflow 26 bits.
  assign saturated = &current[63:52];

  assign increment = {add_one(current[63:52]),
                      add_square(current[51:26], add_width),
                      add_square(current[25:0], add_jitter)};

  always_comb begin
    if (add_sweep) begin
      next_word = '0;
    end else if (saturated) begin
      next_word = current;
    end else begin
      next_word = increment;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      drop         <= 1'b0;
    end else begin
      result_valid <= add_update | add_sweep;
      drop         <= add_reject | (add_update & saturated);
    end
  end

  always_ff @(posedge clk) begin
    result_ctx   <= add_ctx;
    result_word  <= next_word;
    written_word <= result_word;
  end

  // ==========================================================================
  // Accumulator write and clear
  // ==========================================================================

  logic [6:0]  clear_ctx;
  logic        accum_wr_en;
  logic [6:0]  accum_wr_addr;
  logic [63:0] accum_wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_ctx  <= '0;
    end else if (clear_busy) begin
      clear_ctx <= clear_ctx + 7'd1;
      if (clear_ctx == 7'd127) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign accum_wr_en   = clear_busy | result_valid;
  assign accum_wr_addr = clear_busy ? clear_ctx : result_ctx;
  assign accum_wr_data = clear_busy ? '0 : result_word;

  mnt_regfile_128x64 u_accum (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (accum_rd_en),
    .rd_addr    (accum_rd_addr),
    .rd_data    (accum_rd_data),
    .wr_en      (accum_wr_en),
    .wr_addr    (accum_wr_addr),
    .wr_data    (accum_wr_data),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[1])
  );

  // ==========================================================================
  // Hold entries for the fold
  // ==========================================================================

  logic        spare_valid;
  logic [63:0] spare_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (sweep_take) begin
      hold_valid  <= spare_valid | add_sweep;
      spare_valid <= spare_valid & add_sweep;
    end else if (add_sweep) begin
      hold_valid  <= 1'b1;
      spare_valid <= hold_valid;
    end
  end

  // Hold word
  logic hold_enable;
  logic hold_clk;

  assign hold_enable = sweep_take | (add_sweep & ~hold_valid);

  mnt_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (sweep_take && spare_valid) begin
      hold_word <= spare_word;
    end else begin
      hold_word <= current;
    end
  end

  // Spare word
  logic spare_enable;
  logic spare_clk;

  assign spare_enable = add_sweep;

  mnt_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_enable),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= current;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  residual_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    transition |-> res_win[11*(LANE + 2) + 10] == res_win[11*(LANE + 2) + 9]
                && res_win[11*(LANE + 3) + 10] == res_win[11*(LANE + 3) + 9]
                && res_win[11*(LANE + 4) + 10] == res_win[11*(LANE + 4) + 9]
                && res_win[11*(LANE + 5) + 10] == res_win[11*(LANE + 5) + 9]);

  one_source : assert property (@(posedge clk) disable iff (!rst_n)
    (add_update || add_sweep) |-> $onehot({add_from_memory, add_from_result, add_from_written}));

  count_never_wraps : assert property (@(posedge clk) disable iff (!rst_n)
    add_update |-> next_word[63:52] >= current[63:52]);

  sums_never_wrap : assert property (@(posedge clk) disable iff (!rst_n)
    add_update |-> next_word[51:26] >= current[51:26] && next_word[25:0] >= current[25:0]);

  clear_alone_on_write_port : assert property (@(posedge clk) disable iff (!rst_n)
    clear_busy |-> !result_valid);

  hold_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    add_sweep |-> !(hold_valid && spare_valid) || sweep_take);

  take_only_held : assert property (@(posedge clk) disable iff (!rst_n)
    sweep_take |-> hold_valid);

endmodule
