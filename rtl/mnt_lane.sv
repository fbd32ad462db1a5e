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
  logic [43:0] look_residual;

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
    look_residual <= res_win[11*(LANE + 2) +: 44];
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
  logic [43:0] read_residual;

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
  logic [43:0] taps_residual;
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
  // two 4 x 11 products. A full 8 x 11 product leaves almost no margin at SS in RVT.
  function automatic logic signed [14:0] nibble_product(input logic signed [4:0] nibble,
                                                       input logic signed [10:0] residual);
    return nibble * residual;
  endfunction

  logic signed [14:0] jitter_high [4];
  logic signed [14:0] jitter_low [4];
  logic signed [14:0] width_high [4];
  logic signed [14:0] width_low [4];

  for (genvar j = 0; j < 4; j++) begin : gen_product
    logic signed [10:0] residual;

    assign residual = signed'(taps_residual[11*j +: 11]);

    assign jitter_high[j] = nibble_product(signed'({taps_word[8*j + 7], taps_word[8*j + 4 +: 4]}), residual);
    assign jitter_low[j]  = nibble_product(signed'({1'b0, taps_word[8*j +: 4]}), residual);
    assign width_high[j]  = nibble_product(signed'({taps_word[32 + 8*j + 7], taps_word[32 + 8*j + 4 +: 4]}), residual);
    assign width_low[j]   = nibble_product(signed'({1'b0, taps_word[32 + 8*j +: 4]}), residual);
  end

  logic               prod_update;
  logic               prod_reject;
  logic [6:0]         prod_ctx;
  logic signed [14:0] prod_jitter_high [4];
  logic signed [14:0] prod_jitter_low [4];
  logic signed [14:0] prod_width_high [4];
  logic signed [14:0] prod_width_low [4];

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

  function automatic logic signed [19:0] projection(input logic signed [14:0] high [4],
                                                   input logic signed [14:0] low [4]);
    logic signed [19:0] total;
    total = '0;
    for (int j = 0; j < 4; j++) begin
      total = total + (20'(high[j]) <<< 4) + 20'(low[j]);
    end
    return total;
  endfunction

  logic signed [19:0] jitter_projection;
  logic signed [19:0] width_projection;

  assign jitter_projection = projection(prod_jitter_high, prod_jitter_low);
  assign width_projection  = projection(prod_width_high, prod_width_low);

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
      proj_update <= prod_update;
      proj_reject <= prod_reject;
    end
  end

  always_ff @(posedge clk) begin
    proj_ctx    <= prod_ctx;
    proj_jitter <= jitter_projection;
    proj_width  <= width_projection;
  end

  // Scale, clip to -127..127 and keep the magnitude
  // For a negative projection p, floor(p / 2^s) is -(floor(~p / 2^s) + 1), so the
  // magnitude comes from a logical shift of the ones' complement and an increment.
  function automatic logic [6:0] clipped_magnitude(input logic signed [19:0] projection_value,
                                                   input logic [3:0] shift);
    logic        negative;
    logic [18:0] folded;
    logic [18:0] scaled;
    negative = projection_value[19];
    folded   = projection_value[18:0] ^ {19{negative}};
    scaled   = folded >> shift;
    if ((|scaled[18:7]) || (negative && (&scaled[6:0]))) begin
      return 7'd127;
    end
    return scaled[6:0] + {6'd0, negative};
  endfunction

  logic       clip_update;
  logic       clip_reject;
  logic [6:0] clip_ctx;
  logic [6:0] clip_jitter;
  logic [6:0] clip_width;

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
    clip_jitter <= clipped_magnitude(proj_jitter, cfg_shift);
    clip_width  <= clipped_magnitude(proj_width, cfg_shift);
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

  assign sweep_issue = sweep_req & ~clear_busy & ~clip_update & ~sweep_pending[1] & ~sweep_next[7];

  assign accum_rd_en   = clip_update | sweep_issue;
  assign accum_rd_addr = clip_update ? clip_ctx : sweep_next[6:0];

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
  // macro returns the old word (distance 2). Both matches are found a cycle early so that
  // the loop is only the select, the adds and the result register.
  logic        add_update;
  logic        add_reject;
  logic        add_sweep;
  logic [6:0]  add_ctx;
  logic [13:0] add_jitter;
  logic [13:0] add_width;
  logic        add_from_result;
  logic        add_from_written;

  logic        result_valid;
  logic [6:0]  result_ctx;
  logic [63:0] result_word;
  logic [63:0] written_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_update       <= 1'b0;
      add_reject       <= 1'b0;
      add_sweep        <= 1'b0;
      add_from_result  <= 1'b0;
      add_from_written <= 1'b0;
    end else begin
      add_update       <= clip_update;
      add_reject       <= clip_reject;
      add_sweep        <= sweep_issue;
      add_from_result  <= (add_update | add_sweep) & (add_ctx == accum_rd_addr);
      add_from_written <= result_valid & (result_ctx == accum_rd_addr);
    end
  end

  always_ff @(posedge clk) begin
    add_ctx    <= accum_rd_addr;
    add_jitter <= 14'(clip_jitter * clip_jitter);
    add_width  <= 14'(clip_width * clip_width);
  end

  logic [63:0] current;
  logic        saturated;
  logic [63:0] increment;
  logic [63:0] next_word;

  always_comb begin
    if (add_from_result) begin
      current = result_word;
    end else if (add_from_written) begin
      current = written_word;
    end else begin
      current = accum_rd_data;
    end
  end

  // A context stops at a count of 4095, so neither sum can overflow 26 bits.
  assign saturated = &current[63:52];

  assign increment = {current[63:52] + 12'd1,
                      current[51:26] + 26'(add_width),
                      current[25:0] + 26'(add_jitter)};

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

  always_ff @(posedge clk) begin
    if (sweep_take) begin
      if (spare_valid) begin
        hold_word <= spare_word;
      end else begin
        hold_word <= current;
      end
    end else if (add_sweep && !hold_valid) begin
      hold_word <= current;
    end
    if (add_sweep) begin
      spare_word <= current;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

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
