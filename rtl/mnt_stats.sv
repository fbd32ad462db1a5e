// ============================================================================
// mnt_stats.sv    Zone statistics banks with slots and SEC-DED
// ============================================================================

module mnt_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [25:0]  cfg_default,
  output logic         init_busy,
  output logic         slot_even,
  input  logic         fold_rd,
  input  logic [11:0]  fold_rd_addr,
  output logic         fold_rd_valid,
  output logic [25:0]  fold_rd_data,
  input  logic         fold_wr,
  input  logic [11:0]  fold_wr_addr,
  input  logic [25:0]  fold_wr_data,
  input  logic         fold_rmw_open,
  input  logic         ref_rd,
  input  logic [11:0]  ref_rd_addr,
  output logic         ref_rd_valid,
  output logic [25:0]  ref_rd_data,
  input  logic         sreg_req,
  input  logic         sreg_we,
  input  logic [11:0]  sreg_addr,
  input  logic [31:0]  sreg_wdata,
  input  logic [31:0]  sreg_inject,
  output logic         sreg_ack,
  output logic [31:0]  sreg_rdata,
  output logic         sreg_inject_used,
  output logic [2:0]   ecc_single,
  output logic [2:0]   ecc_double,
  output logic         ecc_last_valid,
  output logic [11:0]  ecc_last_addr,
  output logic         ecc_last_double,
  input  logic [12:0]  bist_cmd,
  output logic [15:0]  bist_fail
);

  // A word {zone, context} lives in bank context[3:0] at address {zone, context[6:4]}.
  localparam int BANKS = 16;

  // ==========================================================================
  // Slot phase and initial sweep
  // ==========================================================================

  logic       slot_odd;
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_odd  <= 1'b0;
      init_busy <= 1'b1;
      init_addr <= '0;
    end else begin
      slot_odd <= ~slot_odd;
      if (init_busy) begin
        init_addr <= init_addr + 8'd1;
        if (init_addr == 8'd255) begin
          init_busy <= 1'b0;
        end
      end
    end
  end

  assign slot_even = ~slot_odd;

  // ==========================================================================
  // Encoders
  // ==========================================================================

  logic [31:0] default_code;
  logic [31:0] default_word;
  logic [31:0] fold_word;
  logic [31:0] register_code;
  logic [31:0] register_word;

  mnt_ecc_encode u_encode_default (
    .data (cfg_default),
    .word (default_code)
  );

  mnt_ecc_encode u_encode_fold (
    .data (fold_wr_data),
    .word (fold_word)
  );

  mnt_ecc_encode u_encode_register (
    .data (sreg_wdata[25:0]),
    .word (register_code)
  );

  // The register data is held for the whole request, so its check bits are formed in
  // its first cycle and the access waits for the second (register_armed). This keeps
  // the encoder off the long path from the register block to the banks.
  always_ff @(posedge clk) begin
    register_word <= register_code ^ sreg_inject;
  end

  // The default word is registered too. It loads during reset, so it is ready for the
  // first write of the initial sweep.
  always_ff @(posedge clk) begin
    default_word <= default_code;
  end

  // ==========================================================================
  // Register slot
  // ==========================================================================

  // The register port takes its bank in any cycle that neither the fold nor the refresh
  // uses it. A write also waits for an open fold read-modify-write, which would
  // otherwise write the older word back over it.
  logic [3:0] register_bank;
  logic       register_armed;
  logic       register_blocked;
  logic       register_issue;
  logic       register_pending;

  assign register_bank = sreg_addr[3:0];

  assign register_blocked = (fold_rd & (fold_rd_addr[3:0] == register_bank))
                          | (fold_wr & (fold_wr_addr[3:0] == register_bank))
                          | (ref_rd & (ref_rd_addr[3:0] == register_bank))
                          | (sreg_we & fold_rmw_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_armed <= 1'b0;
    end else begin
      register_armed <= sreg_req;
    end
  end

  assign register_issue = sreg_req & register_armed & ~init_busy & ~register_blocked & ~register_pending & ~sreg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      sreg_ack         <= 1'b0;
      sreg_inject_used <= 1'b0;
    end else begin
      register_pending <= register_issue;
      sreg_ack         <= register_pending;
      sreg_inject_used <= register_issue & sreg_we;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [31:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        fold_read;
    logic        fold_write;
    logic        refresh_read;
    logic        register_access;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;

    assign fold_read       = fold_rd & (fold_rd_addr[3:0] == 4'(b));
    assign fold_write      = fold_wr & (fold_wr_addr[3:0] == 4'(b));
    assign refresh_read    = ref_rd & (ref_rd_addr[3:0] == 4'(b));
    assign register_access = register_issue & (register_bank == 4'(b));

    assign ce = init_busy | fold_read | fold_write | refresh_read | register_access;
    assign we = init_busy | fold_write | (register_access & sreg_we);

    always_comb begin
      if (init_busy) begin
        addr = init_addr;
      end else if (fold_read) begin
        addr = fold_rd_addr[11:4];
      end else if (fold_write) begin
        addr = fold_wr_addr[11:4];
      end else if (refresh_read) begin
        addr = ref_rd_addr[11:4];
      end else begin
        addr = sreg_addr[11:4];
      end
    end

    always_comb begin
      if (init_busy) begin
        wdata = default_word;
      end else if (fold_write) begin
        wdata = fold_word;
      end else begin
        wdata = register_word;
      end
    end

    mnt_sram_256x32 u_bank (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .ce         (ce),
      .we         (we),
      .addr       (addr),
      .wdata      (wdata),
      .rdata      (bank_rdata[b]),
      .bist_cmd   (bist_cmd),
      .bist_fail  (bist_fail[b])
    );
  end

  // ==========================================================================
  // Read paths
  // ==========================================================================

  // Each user has its own path. The bank is selected and checked in the cycle after
  // the read, and the word is corrected in the cycle after that.
  localparam int FOLD     = 0;
  localparam int REFRESH  = 1;
  localparam int REGISTER = 2;

  logic [2:0]  request;
  logic [11:0] request_addr [3];
  logic [2:0]  select_valid;
  logic [11:0] select_addr [3];
  logic [2:0]  decode_valid;
  logic [11:0] decode_addr [3];
  logic [31:0] stored_word [3];
  logic [25:0] decoded [3];
  logic [2:0]  corrected;
  logic [2:0]  uncorrectable;

  assign request[FOLD]     = fold_rd;
  assign request[REFRESH]  = ref_rd;
  assign request[REGISTER] = register_issue & ~sreg_we;

  assign request_addr[FOLD]     = fold_rd_addr;
  assign request_addr[REFRESH]  = ref_rd_addr;
  assign request_addr[REGISTER] = sreg_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
      decode_valid <= '0;
    end else begin
      select_valid <= request;
      decode_valid <= select_valid;
    end
  end

  for (genvar p = 0; p < 3; p++) begin : gen_path
    always_ff @(posedge clk) begin
      select_addr[p] <= request_addr[p];
      decode_addr[p] <= select_addr[p];
    end

    mnt_ecc_decode u_decode (
      .clk           (clk),
      .word          (bank_rdata[select_addr[p][3:0]]),
      .fallback      (cfg_default),
      .stored        (stored_word[p]),
      .data          (decoded[p]),
      .corrected     (corrected[p]),
      .uncorrectable (uncorrectable[p])
    );
  end

  assign fold_rd_valid = decode_valid[FOLD];
  assign fold_rd_data  = decoded[FOLD];
  assign ref_rd_valid  = decode_valid[REFRESH];
  assign ref_rd_data   = decoded[REFRESH];
  assign sreg_rdata    = {stored_word[REGISTER][31:26], decoded[REGISTER]};

  // ==========================================================================
  // Error events
  // ==========================================================================

  // When two paths see an error in one cycle, the lower path number is recorded.
  logic [2:0] event_single;
  logic [2:0] event_double;
  logic [2:0] event_any;

  assign event_single = decode_valid & corrected;
  assign event_double = decode_valid & uncorrectable;
  assign event_any    = event_single | event_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_single     <= '0;
      ecc_double     <= '0;
      ecc_last_valid <= 1'b0;
    end else begin
      ecc_single     <= event_single;
      ecc_double     <= event_double;
      ecc_last_valid <= |event_any;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 2; p >= 0; p--) begin
      if (event_any[p]) begin
        ecc_last_addr   <= decode_addr[p];
        ecc_last_double <= event_double[p];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  refresh_odd_only : assert property (@(posedge clk) disable iff (!rst_n)
    ref_rd |-> !slot_even);

  fold_even_only : assert property (@(posedge clk) disable iff (!rst_n)
    (fold_rd || fold_wr) |-> slot_even);

  fold_banks_differ : assert property (@(posedge clk) disable iff (!rst_n)
    (fold_rd && fold_wr) |-> fold_rd_addr[3:0] != fold_wr_addr[3:0]);

  idle_during_init : assert property (@(posedge clk) disable iff (!rst_n)
    init_busy |-> !(fold_rd || fold_wr || ref_rd));

endmodule
