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
  // Default variance
  // ==========================================================================

  // A copy of DEFAULT_VAR, because the register block that holds it is across the
  // die, and the corrected word falls back to it on the engines' path.
  logic [25:0] default_var;

  always_ff @(posedge clk) begin
    default_var <= cfg_default;
  end

  // ==========================================================================
  // Encoders
  // ==========================================================================

  logic [31:0] default_code;
  logic [31:0] default_word;
  logic [31:0] fold_word;
  logic [31:0] register_code;
  logic [31:0] register_word;

  mnt_ecc_encode u_encode_default (
    .data (default_var),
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
  // otherwise write the older word back over it. A read waits for a cycle in which
  // neither reads at all, because all reads share the bank multiplexers.
  logic [3:0] register_bank;
  logic       register_armed;
  logic       register_blocked;
  logic       register_issue;
  logic       register_pending;
  logic       register_reading;

  assign register_bank = sreg_addr[3:0];

  assign register_blocked = (fold_rd & (fold_rd_addr[3:0] == register_bank))
                          | (fold_wr & (fold_wr_addr[3:0] == register_bank))
                          | (ref_rd & (ref_rd_addr[3:0] == register_bank))
                          | (sreg_we & fold_rmw_open)
                          | (~sreg_we & (fold_rd | ref_rd));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_armed <= 1'b0;
    end else begin
      register_armed <= sreg_req;
    end
  end

  assign register_issue = sreg_req & register_armed & ~init_busy & ~register_blocked
                        & ~register_pending & ~register_reading & ~sreg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_pending <= 1'b0;
      register_reading <= 1'b0;
      sreg_ack         <= 1'b0;
      sreg_inject_used <= 1'b0;
    end else begin
      register_pending <= register_issue;
      register_reading <= register_pending;
      sreg_ack         <= register_reading;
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

  // All reads share the bank multiplexers and decoders, so each bank's read data goes
  // to a single reader. The word is checked in the cycle after the read and corrected
  // in the next, as the engines' fixed schedule needs. Each half of the row (banks 0
  // to 7 and 8 to 15) has its own multiplexer and check, so that no read data crosses
  // more than half the row in the first cycle, and the corrected words of the two
  // halves are chosen in the second. The fold and register paths take the decoded word one cycle later
  // from registers beside the decoders, which keeps them off the engines' broadcast.
  localparam int FOLD     = 0;
  localparam int REFRESH  = 1;
  localparam int REGISTER = 2;

  logic [2:0]  request;
  logic [11:0] request_addr;
  logic [2:0]  select_owner;
  logic [11:0] select_addr;
  logic [2:0]  direct_owner;
  logic [11:0] direct_addr;
  logic        held_fold;
  logic        held_register;
  logic [11:0] held_addr;

  assign request[FOLD]     = fold_rd;
  assign request[REFRESH]  = ref_rd;
  assign request[REGISTER] = register_issue & ~sreg_we;

  always_comb begin
    if (fold_rd) begin
      request_addr = fold_rd_addr;
    end else if (ref_rd) begin
      request_addr = ref_rd_addr;
    end else begin
      request_addr = sreg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_owner  <= '0;
      direct_owner  <= '0;
      held_fold     <= 1'b0;
      held_register <= 1'b0;
    end else begin
      select_owner  <= request;
      direct_owner  <= select_owner;
      held_fold     <= direct_owner[FOLD];
      held_register <= direct_owner[REGISTER];
    end
  end

  always_ff @(posedge clk) begin
    select_addr <= request_addr;
    direct_addr <= select_addr;
    held_addr   <= direct_addr;
  end

  // The bank select is kept as one-hot copies, one for each half of the row and
  // each byte of the word, so that no select register drives more than eight
  // multiplexer inputs.
  (* keep *) logic [7:0] bank_select [2][4];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        for (int bank = 0; bank < 8; bank++) begin
          bank_select[half][byte_index][bank] <= request_addr[3:0] == 4'(8*half + bank);
        end
      end
    end
  end

  logic [1:0]  half_selected;
  logic [31:0] half_word [2];
  logic [31:0] half_stored [2];
  logic [25:0] half_data [2];
  logic [1:0]  half_corrected;
  logic [1:0]  half_uncorrectable;

  always_ff @(posedge clk) begin
    half_selected <= {select_addr[3], ~select_addr[3]};
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_word[half] = '0;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        for (int bank = 0; bank < 8; bank++) begin
          half_word[half][8*byte_index +: 8] = half_word[half][8*byte_index +: 8]
            | (bank_rdata[8*half + bank][8*byte_index +: 8] & {8{bank_select[half][byte_index][bank]}});
        end
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_half
    mnt_ecc_decode u_decode (
      .clk           (clk),
      .word          (half_word[half]),
      .fallback      (default_var),
      .stored        (half_stored[half]),
      .data          (half_data[half]),
      .corrected     (half_corrected[half]),
      .uncorrectable (half_uncorrectable[half])
    );
  end

  logic [31:0] direct_stored;
  logic [25:0] direct_data;
  logic        direct_corrected;
  logic        direct_uncorrectable;
  logic [5:0]  held_check;
  logic [25:0] held_data;
  logic        held_corrected;
  logic        held_uncorrectable;

  assign direct_stored        = ({32{half_selected[0]}} & half_stored[0]) | ({32{half_selected[1]}} & half_stored[1]);
  assign direct_data          = ({26{half_selected[0]}} & half_data[0]) | ({26{half_selected[1]}} & half_data[1]);
  assign direct_corrected     = |(half_selected & half_corrected);
  assign direct_uncorrectable = |(half_selected & half_uncorrectable);

  always_ff @(posedge clk) begin
    held_check         <= direct_stored[31:26];
    held_data          <= direct_data;
    held_corrected     <= direct_corrected;
    held_uncorrectable <= direct_uncorrectable;
  end

  assign fold_rd_valid = held_fold;
  assign fold_rd_data  = held_data;
  assign ref_rd_valid  = direct_owner[REFRESH];
  assign ref_rd_data   = direct_data;
  assign sreg_rdata    = {held_check, held_data};

  // ==========================================================================
  // Error events
  // ==========================================================================

  // When two paths see an error in one cycle, the lower path number is recorded.
  logic [2:0]  event_single;
  logic [2:0]  event_double;
  logic [2:0]  event_any;
  logic [11:0] event_addr [3];

  assign event_single[FOLD]     = held_fold & held_corrected;
  assign event_single[REFRESH]  = direct_owner[REFRESH] & direct_corrected;
  assign event_single[REGISTER] = held_register & held_corrected;
  assign event_double[FOLD]     = held_fold & held_uncorrectable;
  assign event_double[REFRESH]  = direct_owner[REFRESH] & direct_uncorrectable;
  assign event_double[REGISTER] = held_register & held_uncorrectable;
  assign event_any              = event_single | event_double;

  assign event_addr[FOLD]     = held_addr;
  assign event_addr[REFRESH]  = direct_addr;
  assign event_addr[REGISTER] = held_addr;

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
        ecc_last_addr   <= event_addr[p];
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

  one_reader : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(request));

  idle_during_init : assert property (@(posedge clk) disable iff (!rst_n)
    init_busy |-> !(fold_rd || fold_wr || ref_rd));

endmodule
