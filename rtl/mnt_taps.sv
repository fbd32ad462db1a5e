// ============================================================================
// mnt_taps.sv    Double-buffered tap tables and tap stream
// ============================================================================

module mnt_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [6:0]  wr_ctx,
  input  logic [63:0] wr_data,
  input  logic        table_done,
  input  logic [4:0]  table_zone,
  output logic        shadow_free,
  input  logic        tap_ready,
  output logic        tap_valid,
  output logic [4:0]  tap_zone,
  output logic [6:0]  tap_ctx,
  output logic [63:0] tap_data,
  output logic        stream_busy,
  output logic [4:0]  stream_zone,
  input  logic [12:0] bist_cmd,
  output logic [1:0]  bist_fail
);

  localparam logic [7:0] STREAM_IDLE = 8'd128;

  // ==========================================================================
  // Table state
  // ==========================================================================

  // active selects the streamed table; the other one is the shadow that the engines fill
  logic       active;
  logic       shadow_full;
  logic [4:0] shadow_zone;
  logic       swap;

  // shadow_free is a flop of its own with the value of ~shadow_full, because the
  // refresh unit that reads it sits across the block from the tables. It falls in the
  // cycle after table_done, so the refresh does not restart in the cycle of its own
  // table_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      shadow_full <= 1'b0;
      shadow_free <= 1'b1;
      shadow_zone <= '0;
      stream_zone <= '0;
    end else if (swap) begin
      active      <= ~active;
      shadow_full <= 1'b0;
      shadow_free <= 1'b1;
      stream_zone <= shadow_zone;
    end else if (table_done) begin
      shadow_full <= 1'b1;
      shadow_free <= 1'b0;
      shadow_zone <= table_zone;
    end
  end

  // ==========================================================================
  // Table writes
  // ==========================================================================

  // The engines' writes cross the block, so they are registered before the macro.
  logic        write_valid_q;
  logic [6:0]  write_ctx_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_ctx_q  <= wr_ctx;
    write_data_q <= wr_data;
  end

  // ==========================================================================
  // Table reads
  // ==========================================================================

  // read_ctx is the next word to read, STREAM_IDLE once all 128 are read. The skid
  // buffer holds the words between the output stage and read_ctx, at most two, counted
  // from the output stage's own context: head is the word that it loads next.
  logic        stage_valid;
  logic [6:0]  stage_ctx;
  logic [7:0]  read_ctx;
  logic [6:0]  head;
  logic [6:0]  queued;
  logic        read_issue;
  logic        read_pending_q;
  logic [6:0]  read_word_q;
  logic [63:0] read_data;

  assign head       = stage_ctx + 7'd1;
  assign queued     = read_ctx[6:0] - head;
  assign read_issue = (read_ctx != STREAM_IDLE) && (queued < 7'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ctx       <= STREAM_IDLE;
      read_pending_q <= 1'b0;
      read_word_q    <= '0;
    end else begin
      if (swap) begin
        read_ctx <= '0;
      end else if (read_issue) begin
        read_ctx <= read_ctx + 8'd1;
      end
      read_pending_q <= read_issue;
      read_word_q    <= read_ctx[6:0];
    end
  end

  assign stream_busy = (read_ctx != STREAM_IDLE) || (queued != '0) || stage_valid;
  assign swap        = shadow_full && !stream_busy;

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [63:0] table_rd_data [2];

  mnt_regfile_128x64 u_table0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (read_issue & ~active),
    .rd_addr    (read_ctx[6:0]),
    .rd_data    (table_rd_data[0]),
    .wr_en      (write_valid_q & active),
    .wr_addr    (write_ctx_q),
    .wr_data    (write_data_q),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[0])
  );

  mnt_regfile_128x64 u_table1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (read_issue & active),
    .rd_addr    (read_ctx[6:0]),
    .rd_data    (table_rd_data[1]),
    .wr_en      (write_valid_q & ~active),
    .wr_addr    (write_ctx_q),
    .wr_data    (write_data_q),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[1])
  );

  assign read_data = active ? table_rd_data[1] : table_rd_data[0];

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Entry i holds the last word read with context bit 0 equal to i. Its tag tells
  // whether that word is the head; the tags start as the last two words of a stream.
  logic [6:0]  entry_ctx  [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ctx[0] <= 7'd126;
      entry_ctx[1] <= 7'd127;
    end else if (read_pending_q) begin
      entry_ctx[read_word_q[0]] <= read_word_q;
    end
  end

  // Entry bank
  // Both entries share one gate, since an array on two clocks does not map to
  // flops in the equivalence tools. Each entry keeps its own write select.
  logic [63:0] entry_data [2];
  logic        entry_enable;
  logic        entry_clk;

  assign entry_enable = read_pending_q;

  mnt_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data[read_word_q[0]] <= read_data;
  end

  // The head comes from its entry, or straight from the table in the cycle it is read.
  logic        from_table;
  logic        from_entry;
  logic        head_valid;
  logic [63:0] head_data;

  assign from_table = read_pending_q && (read_word_q == head);
  assign from_entry = (entry_ctx[head[0]] == head);
  assign head_valid = from_table || from_entry;
  assign head_data  = from_table ? read_data : entry_data[head[0]];

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // tap_ready drives nothing but this load enable, which leaves it most of the cycle
  // for its buffer tree. An empty load keeps the context, so head stays the next word.
  // The stage's valid and context flops are kept twice. One copy drives only the pins
  // and the other the skid buffer's bookkeeping, because with the internal loads on
  // them the path to the pins missed its budget in synthesis, which then slowed every
  // path of the core clock.
  logic load;

  assign load = ~stage_valid | tap_ready;

  // An empty stage loads in every cycle, so the valid flops stay on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid   <= 1'b0;
      stage_valid <= 1'b0;
    end else if (load) begin
      tap_valid   <= head_valid;
      stage_valid <= head_valid;
    end
  end

  // Word bank
  // The gate opens on head_valid alone and the flops keep load as their multiplexer,
  // so tap_ready reaches no clock gate and keeps the budget above.
  logic word_enable;
  logic word_clk;

  assign word_enable = ~rst_n | head_valid;

  mnt_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      tap_zone  <= '0;
      tap_ctx   <= 7'd127;
      stage_ctx <= 7'd127;
      tap_data  <= '0;
    end else if (load) begin
      tap_zone  <= stream_zone;
      tap_ctx   <= head;
      stage_ctx <= head;
      tap_data  <= head_data;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks stay off while the reset is low or unknown, so that a four-state run
  // from an unknown start does not trip them before the reset has acted.

  shadow_written_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_valid_q |-> !shadow_full);

  table_done_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    table_done |-> !shadow_full);

  skid_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    queued <= 7'd2);

  stage_copies : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stage_valid == tap_valid && stage_ctx == tap_ctx);

  free_copy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    shadow_free == !shadow_full);

endmodule
