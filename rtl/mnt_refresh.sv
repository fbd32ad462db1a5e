// ============================================================================
// mnt_refresh.sv    Context issue to the synthesis engines
// ============================================================================

module mnt_refresh #(
  parameter int ENGINES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [4:0]         latest_zone,
  input  logic               field_start,
  input  logic               slot_even,
  input  logic               shadow_free,
  output logic               ref_rd,
  output logic [11:0]        ref_rd_addr,
  output logic [ENGINES-1:0] eng_start,
  output logic [6:0]         eng_ctx,
  input  logic [ENGINES-1:0] eng_busy,
  input  logic               tap_wr,
  input  logic [6:0]         tap_wr_ctx,
  output logic               table_done,
  output logic [4:0]         table_zone,
  output logic               busy,
  output logic [4:0]         refresh_zone,
  output logic [15:0]        refresh_cycles
);

  // An engine takes a context every ROUND cycles and writes its taps LATENCY cycles
  // after the statistics read. Engine e issues at offset 2e of each round.
  localparam int ROUND    = 30;
  localparam int LATENCY  = 29;
  localparam int CONTEXTS = 128;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN,
    RESTART
  } mode_t;

  mode_t      mode;
  logic [4:0] position;
  logic [7:0] next_ctx;
  logic [15:0] elapsed;

  // ==========================================================================
  // Issue schedule
  // ==========================================================================

  logic [4:0] position_next;
  logic       zone_change;
  logic       table_complete;
  logic       issue_next;
  logic       drained;
  logic       start;
  logic       finish;
  logic       issue_read;

  assign position_next  = (position == 5'(ROUND - 1)) ? 5'd0 : position + 5'd1;
  assign zone_change    = field_start && (latest_zone != refresh_zone);
  assign table_complete = tap_wr && (tap_wr_ctx == 7'(CONTEXTS - 1));
  assign drained        = (eng_busy == '0) && (eng_start == '0);

  assign issue_next = !position_next[0]
                   && (position_next < 5'(2 * ENGINES))
                   && (next_ctx < 8'(CONTEXTS));

  // A restart after a zone change completes its table even when enable has been
  // cleared in the meantime.
  assign start      = (mode == IDLE || mode == RESTART) && (enable || mode == RESTART)
                   && shadow_free && slot_even && !table_done;
  assign finish     = (mode == ISSUE) && table_complete;
  assign issue_read = (mode == ISSUE) && !table_complete && !zone_change && issue_next;

  assign busy = (mode != IDLE);

  // Strobes
  // Outputs are registered, so every decision is taken for the following cycle. A start
  // is taken in an even cycle, which makes the first read, and every read after it, odd.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_rd     <= 1'b0;
      eng_start  <= '0;
      table_done <= 1'b0;
    end else begin
      ref_rd     <= start || issue_read;
      eng_start  <= start ? ENGINES'(1) : issue_read ? ENGINES'(1) << position_next[4:1] : '0;
      table_done <= finish;
    end
  end

  // ==========================================================================
  // Issue bank
  // ==========================================================================

  // The enable takes the refresh enable in place of the whole start condition, which
  // keeps it two gate levels from flops, and in the extra cycles the flops hold by
  // their own conditions. ref_rd is in it because elapsed restarts on a read.
  logic issue_enable;
  logic issue_clk;

  assign issue_enable = ~rst_n | enable | busy | ref_rd;

  mnt_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      mode         <= IDLE;
      position     <= '0;
      next_ctx     <= '0;
      refresh_zone <= '0;
      ref_rd_addr  <= '0;
      eng_ctx      <= '0;
    end else begin
      case (mode)
        IDLE, RESTART: begin
          if (start) begin
            mode         <= ISSUE;
            position     <= '0;
            next_ctx     <= 8'd1;
            refresh_zone <= latest_zone;
            ref_rd_addr  <= {latest_zone, 7'd0};
            eng_ctx      <= '0;
          end
        end

        ISSUE: begin
          position <= position_next;
          if (table_complete) begin
            mode <= IDLE;
          end else if (zone_change) begin
            mode <= DRAIN;
          end else if (issue_next) begin
            next_ctx    <= next_ctx + 8'd1;
            ref_rd_addr <= {refresh_zone, next_ctx[6:0]};
            eng_ctx     <= next_ctx[6:0];
          end
        end

        // The engines still write the old zone's taps into the shadow table, which the
        // restart at context 0 then overwrites.
        DRAIN: begin
          if (drained) begin
            mode <= RESTART;
          end
        end
      endcase
    end
  end

  // elapsed counts from the read of context 0, so it holds the cycle count of the
  // refresh in the cycle of the last tap write
  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (ref_rd && eng_ctx == '0) begin
      elapsed <= 16'd1;
    end else if (mode != IDLE && elapsed != '1) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  // ==========================================================================
  // Result bank
  // ==========================================================================

  // The gate opens on every tap write, not only the last, because the write bus is an
  // OR of the engines' flops and the context compare would add two more levels.
  logic result_enable;
  logic result_clk;

  assign result_enable = ~rst_n | tap_wr;

  mnt_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      table_zone     <= '0;
      refresh_cycles <= '0;
    end else if (finish) begin
      table_zone     <= refresh_zone;
      refresh_cycles <= elapsed;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks stay off while the reset is low or unknown, so that a four-state run
  // from an unknown start does not trip them before the reset has acted.

  // Reads are at least two cycles apart and every engine writes exactly LATENCY cycles
  // after its read, so no two engines write the tap table in one cycle. The top level
  // checks the same on the engines' own valid bits.
  one_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(eng_start) && (eng_start != '0) == ref_rd);

  engine_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (eng_start & eng_busy) == '0);

  odd_reads : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ref_rd |-> !slot_even);

  reads_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ref_rd |=> !ref_rd);

  /* verilator lint_off TICKCOUNT */
  write_follows_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    tap_wr |-> $past(ref_rd, LATENCY) && tap_wr_ctx == $past(eng_ctx, LATENCY));
  /* verilator lint_on TICKCOUNT */

endmodule
