// ============================================================================
// mnt_fold.sv    Fold of the lane sums into zone variances
// ============================================================================

module mnt_fold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         field_end,
  input  logic [4:0]   field_zone,
  output logic         sweep_req,
  output logic [6:0]   sweep_ctx,
  output logic         sweep_take,
  input  logic [3:0]   hold_valid,
  input  logic [255:0] hold_word,
  input  logic [2:0]   cfg_alpha,
  input  logic [11:0]  cfg_min_count,
  input  logic         slot_even,
  output logic         st_rd,
  output logic [11:0]  st_rd_addr,
  input  logic         st_rd_valid,
  input  logic [25:0]  st_rd_data,
  output logic         st_wr,
  output logic [11:0]  st_wr_addr,
  output logic [25:0]  st_wr_data,
  output logic         rmw_open,
  output logic         busy,
  output logic [1:0]   sat_inc,
  output logic         folded_valid,
  output logic [13:0]  folded_count,
  output logic         field_done,
  output logic         merged
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Copies of the fold settings, because the register block that holds them is
  // across the die.
  logic [2:0]  alpha;
  logic [11:0] min_count;

  always_ff @(posedge clk) begin
    alpha     <= cfg_alpha;
    min_count <= cfg_min_count;
  end

  // ==========================================================================
  // Pending request and sweep pointer
  // ==========================================================================

  // The last transitions of a field read their accumulators eight cycles after
  // field_end. The sweep reads no earlier, so that all of them fold into that field.
  localparam logic [2:0] START_DELAY = 3'd6;

  logic       pending_valid;
  logic [4:0] pending_zone;
  logic [2:0] pending_delay;
  logic       start;
  logic [4:0] sweep_zone;
  logic       take_next;

  assign start     = pending_valid & (pending_delay == 3'd0) & ~sweep_req & ~sweep_take;
  assign take_next = sweep_req & (&hold_valid) & ~sweep_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_zone  <= '0;
      pending_delay <= '0;
      merged        <= 1'b0;
    end else begin
      merged <= field_end & pending_valid & ~start;
      if (field_end) begin
        pending_valid <= 1'b1;
        pending_zone  <= field_zone;
        pending_delay <= START_DELAY;
      end else begin
        if (start) begin
          pending_valid <= 1'b0;
        end
        if (pending_delay != 3'd0) begin
          pending_delay <= pending_delay - 3'd1;
        end
      end
    end
  end

  logic [11:0] take_addr;
  logic        take_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_req  <= 1'b0;
      sweep_ctx  <= '0;
      sweep_zone <= '0;
      sweep_take <= 1'b0;
    end else begin
      sweep_take <= take_next;
      if (start) begin
        sweep_req  <= 1'b1;
        sweep_ctx  <= '0;
        sweep_zone <= pending_zone;
      end else if (take_next) begin
        sweep_ctx <= sweep_ctx + 7'd1;
        if (sweep_ctx == 7'd127) begin
          sweep_req <= 1'b0;
        end
      end
    end
  end

  // Take bank
  logic take_enable;
  logic take_clk;

  assign take_enable = take_next;

  mnt_clock_gate u_gate_take (
    .clk         (clk),
    .enable      (take_enable),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_addr <= {sweep_zone, sweep_ctx};
    take_last <= sweep_ctx == 7'd127;
  end

  // ==========================================================================
  // Lane sums
  // ==========================================================================

  // The lanes hold their words from the cycle of take_next until the cycle after
  // sweep_take. Lanes 0 and 1, and lanes 2 and 3, are added in the first of these
  // cycles and the two pairs in the second, so that the long wires from the lanes end
  // in registers after a two-row sum.
  typedef struct packed {
    logic [12:0] count;
    logic [26:0] width;
    logic [26:0] jitter;
  } pair_t;

  function automatic pair_t pair_total(input logic [63:0] first, input logic [63:0] second);
    pair_t total;
    total.count  = 13'(first[63:52]) + 13'(second[63:52]);
    total.width  = 27'(first[51:26]) + 27'(second[51:26]);
    total.jitter = 27'(first[25:0]) + 27'(second[25:0]);
    return total;
  endfunction

  pair_t pair [2];

  always_ff @(posedge take_clk) begin
    pair[0] <= pair_total(hold_word[63:0], hold_word[127:64]);
    pair[1] <= pair_total(hold_word[191:128], hold_word[255:192]);
  end

  logic        sum_valid;
  logic [11:0] sum_addr;
  logic        sum_last;
  logic [13:0] sum_count;
  logic [27:0] sum_jitter;
  logic [27:0] sum_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sweep_take;
    end
  end

  // Sum bank
  // From here to the blend every stage is clocked only in the cycle after one of
  // its sources loaded, which a registered copy of the sources' enables marks.
  // Each copy is set by reset, so that a source loaded in the cycle in which
  // reset clears the valid chain still reaches the stages behind it.
  logic sum_enable;
  logic sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_enable <= 1'b1;
    end else begin
      sum_enable <= take_enable;
    end
  end

  mnt_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_addr   <= take_addr;
    sum_last   <= take_last;
    sum_count  <= 14'(pair[0].count) + 14'(pair[1].count);
    sum_jitter <= 28'(pair[0].jitter) + 28'(pair[1].jitter);
    sum_width  <= 28'(pair[0].width) + 28'(pair[1].width);
  end

  assign folded_valid = sum_valid;
  assign folded_count = sum_count;

  // ==========================================================================
  // Means
  // ==========================================================================

  // The divider registers its inputs and then takes one cycle a stage.
  localparam int DIVIDE_STAGES = 8;

  logic        enough;
  logic [DIVIDE_STAGES-1:0] divide_valid;
  logic [DIVIDE_STAGES-1:0] divide_enough;
  logic [DIVIDE_STAGES-1:0] divide_last;
  // Each element of divide_addr is on its stage's gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [11:0] divide_addr [DIVIDE_STAGES];
  /* verilator lint_on MULTIDRIVEN */

  assign enough = (sum_count != 14'd0) & (sum_count >= {2'b00, min_count});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid <= '0;
    end else begin
      divide_valid <= {divide_valid[DIVIDE_STAGES-2:0], sum_valid};
    end
  end

  // divide_enough stays on the free clock, because it follows min_count, which
  // a register write can change in any cycle.
  always_ff @(posedge clk) begin
    divide_enough <= {divide_enough[DIVIDE_STAGES-2:0], enough};
  end

  // Entry and stage banks
  logic                     entry_enable;
  logic                     entry_clk;
  logic [DIVIDE_STAGES-2:0] stage_enable;
  logic [DIVIDE_STAGES-2:0] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_enable <= 1'b1;
      stage_enable <= '1;
    end else begin
      entry_enable <= sum_enable;
      stage_enable <= {stage_enable[DIVIDE_STAGES-3:0], entry_enable};
    end
  end

  mnt_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    divide_last[0] <= sum_last;
    divide_addr[0] <= sum_addr;
  end

  for (genvar s = 0; s < DIVIDE_STAGES - 1; s++) begin : gen_stage
    mnt_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      divide_last[s+1] <= divide_last[s];
      divide_addr[s+1] <= divide_addr[s];
    end
  end

  logic        arrive;
  logic [12:0] jitter_mean;
  logic [12:0] width_mean;
  logic        jitter_saturated;
  logic        width_saturated;

  assign arrive = divide_valid[DIVIDE_STAGES-1];

  // Mean bank
  // The gate also clocks the divider's result registers.
  logic mean_enable;
  logic mean_clk;

  assign mean_enable = arrive;

  mnt_clock_gate u_gate_mean (
    .clk         (clk),
    .enable      (mean_enable),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  mnt_divider u_divider (
    .entry_clk  (entry_clk),
    .stage_clk  (stage_clk),
    .result_clk (mean_clk),
    .dividend   ({sum_width, sum_jitter}),
    .divisor    (sum_count),
    .quotient   ({width_mean, jitter_mean}),
    .saturated  ({width_saturated, jitter_saturated})
  );

  // ==========================================================================
  // Statistics read in an even slot
  // ==========================================================================

  // Takes are at least two cycles apart, so a context that arrives in an odd cycle
  // waits one cycle and is gone before the next one arrives.
  logic        mean_valid;
  logic        mean_enough;
  logic        mean_last;
  logic [11:0] mean_addr;
  logic        issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= arrive | (mean_valid & ~slot_even);
    end
  end

  always_ff @(posedge mean_clk) begin
    mean_enough <= divide_enough[DIVIDE_STAGES-1];
    mean_last   <= divide_last[DIVIDE_STAGES-1];
    mean_addr   <= divide_addr[DIVIDE_STAGES-1];
  end

  assign issue      = mean_valid & slot_even;
  assign st_rd      = issue & mean_enough;
  assign st_rd_addr = mean_addr;

  // Dither bank
  logic        dither_enable;
  logic        dither_clk;
  logic [15:0] lfsr;
  logic [6:0]  dither_mask;
  logic [13:0] jitter_target;
  logic [13:0] width_target;

  assign dither_enable = ~rst_n | st_rd;

  mnt_clock_gate u_gate_dither (
    .clk         (clk),
    .enable      (dither_enable),
    .test_enable (scan_en),
    .gated_clk   (dither_clk)
  );

  always_ff @(posedge dither_clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  assign dither_mask   = 7'((8'd1 << alpha) - 8'd1);
  assign jitter_target = {1'b0, jitter_mean} + {7'd0, lfsr[6:0] & dither_mask};
  assign width_target  = {1'b0, width_mean} + {7'd0, lfsr[14:8] & dither_mask};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_inc <= '0;
    end else begin
      sat_inc <= {width_saturated & st_rd, jitter_saturated & st_rd};
    end
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  // Read in cycle t, decoded word in t + 3, step in t + 4, sum in t + 5, and the
  // write in the even slot t + 6.
  logic        lookup_valid;
  logic        lookup_access;
  logic        lookup_last;
  logic [11:0] lookup_addr;
  logic [13:0] lookup_jitter;
  logic [13:0] lookup_width;

  logic        check_valid;
  logic        check_access;
  logic        check_last;
  logic [11:0] check_addr;
  logic [13:0] check_jitter;
  logic [13:0] check_width;

  logic        return_valid;
  logic        return_access;
  logic        return_last;
  logic [11:0] return_addr;
  logic [13:0] return_jitter;
  logic [13:0] return_width;

  logic        old_valid;
  logic        old_access;
  logic        old_last;
  logic [11:0] old_addr;
  logic [13:0] old_jitter_target;
  logic [13:0] old_width_target;
  logic [12:0] old_jitter;
  logic [12:0] old_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      check_valid  <= 1'b0;
      return_valid <= 1'b0;
      old_valid    <= 1'b0;
    end else begin
      lookup_valid <= issue;
      check_valid  <= lookup_valid;
      return_valid <= check_valid;
      old_valid    <= return_valid;
    end
  end

  // Lookup, check, return and old banks
  // The targets follow the means, the LFSR and alpha. lookup_access follows
  // st_rd, which can be high only while mean_valid is.
  logic target_loaded;
  logic lookup_enable;
  logic lookup_clk;
  logic check_enable;
  logic check_clk;
  logic return_enable;
  logic return_clk;
  logic old_enable;
  logic old_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_loaded <= 1'b1;
      check_enable  <= 1'b1;
      return_enable <= 1'b1;
      old_enable    <= 1'b1;
    end else begin
      target_loaded <= mean_enable | dither_enable | (cfg_alpha != alpha);
      check_enable  <= lookup_enable;
      return_enable <= check_enable;
      old_enable    <= return_enable;
    end
  end

  assign lookup_enable = target_loaded | mean_valid;

  mnt_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  mnt_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  mnt_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  mnt_clock_gate u_gate_old (
    .clk         (clk),
    .enable      (old_enable),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_access <= st_rd;
    lookup_last   <= mean_last;
    lookup_addr   <= mean_addr;
    lookup_jitter <= jitter_target;
    lookup_width  <= width_target;
  end

  always_ff @(posedge check_clk) begin
    check_access <= lookup_access;
    check_last   <= lookup_last;
    check_addr   <= lookup_addr;
    check_jitter <= lookup_jitter;
    check_width  <= lookup_width;
  end

  always_ff @(posedge return_clk) begin
    return_access <= check_access;
    return_last   <= check_last;
    return_addr   <= check_addr;
    return_jitter <= check_jitter;
    return_width  <= check_width;
  end

  always_ff @(posedge old_clk) begin
    old_access        <= return_access;
    old_last          <= return_last;
    old_addr          <= return_addr;
    old_jitter_target <= return_jitter;
    old_width_target  <= return_width;
  end

  // The old variances follow the statistics read data, which also changes on
  // refresh and register reads, so they and the sums after them stay on the
  // free clock.
  always_ff @(posedge clk) begin
    old_jitter <= st_rd_data[12:0];
    old_width  <= st_rd_data[25:13];
  end

  function automatic logic signed [14:0] blend_step(input logic [13:0] target,
                                                    input logic [12:0] variance,
                                                    input logic [2:0] shift);
    logic signed [14:0] difference;
    difference = signed'({1'b0, target}) - signed'({2'b00, variance});
    return difference >>> shift;
  endfunction

  logic               step_valid;
  logic               step_access;
  logic               step_last;
  logic [11:0]        step_addr;
  logic signed [14:0] step_jitter;
  logic signed [14:0] step_width;
  logic [12:0]        step_old_jitter;
  logic [12:0]        step_old_width;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= old_valid;
    end
  end

  logic        new_valid;
  logic        new_access;
  logic        new_last;
  logic [11:0] new_addr;
  logic [12:0] new_jitter;
  logic [12:0] new_width;

  // Writeback bank
  // One gate serves the step and new stages, open in both of their cycles. The
  // step registers keep their own condition, so that they never reload in the
  // new stage's cycle, which the proof would have to trace two stages back.
  logic step_loaded;
  logic new_loaded;
  logic writeback_enable;
  logic writeback_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_loaded <= 1'b1;
      new_loaded  <= 1'b1;
    end else begin
      step_loaded <= old_enable;
      new_loaded  <= step_loaded;
    end
  end

  assign writeback_enable = step_loaded | new_loaded;

  mnt_clock_gate u_gate_writeback (
    .clk         (clk),
    .enable      (writeback_enable),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (step_loaded) begin
      step_access <= old_access;
      step_last   <= old_last;
      step_addr   <= old_addr;
    end
    new_access  <= step_access;
    new_last    <= step_last;
    new_addr    <= step_addr;
  end

  always_ff @(posedge clk) begin
    step_jitter     <= blend_step(old_jitter_target, old_jitter, alpha);
    step_width      <= blend_step(old_width_target, old_width, alpha);
    step_old_jitter <= old_jitter;
    step_old_width  <= old_width;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    new_jitter <= 13'(signed'({2'b00, step_old_jitter}) + step_jitter);
    new_width  <= 13'(signed'({2'b00, step_old_width}) + step_width);
  end

  assign st_wr      = new_valid & new_access;
  assign st_wr_addr = new_addr;
  assign st_wr_data = {new_width, new_jitter};
  assign field_done = new_valid & new_last;

  // ==========================================================================
  // Status
  // ==========================================================================

  assign rmw_open = (mean_valid & mean_enough) | (lookup_valid & lookup_access)
                  | (check_valid & check_access) | (return_valid & return_access)
                  | (old_valid & old_access) | (step_valid & step_access) | (new_valid & new_access);

  assign busy = pending_valid | sweep_req | sweep_take | sum_valid | (|divide_valid) | mean_valid
              | lookup_valid | check_valid | return_valid | old_valid | step_valid | new_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  statistics_even_only : assert property (@(posedge clk) disable iff (!rst_n)
    (st_rd || st_wr) |-> slot_even);

  one_context_waiting : assert property (@(posedge clk) disable iff (!rst_n)
    arrive |-> !mean_valid || slot_even);

  read_data_returns : assert property (@(posedge clk) disable iff (!rst_n)
    (return_valid && return_access) |-> st_rd_valid);

endmodule
