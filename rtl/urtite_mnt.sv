// ============================================================================
// urtite_mnt.sv    Media-noise model tracker, top level
// ============================================================================

module urtite_mnt
  import mnt_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic [31:0] smp_data,
  input  logic [3:0]  smp_dec,
  input  logic [4:0]  smp_zone,
  input  logic        smp_sector,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tap_ready,
  output logic        tap_valid,
  output logic [4:0]  tap_zone,
  output logic [6:0]  tap_ctx,
  output logic [63:0] tap_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic jtag_rst_sync_n;
  logic bist_hold;
  logic func_rst_n;

  mnt_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  mnt_reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_n_raw (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_rst_sync_n)
  );

  mnt_reset_sync u_rst_jtag (
    .clk       (jtag_tck),
    .rst_n_raw (jtag_trst_n),
    .scan_mode (scan_mode),
    .rst_n     (jtag_rst_sync_n)
  );

  assign func_rst_n = core_rst_sync_n & ~bist_hold;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        cfg_track_en;
  logic        cfg_refresh_en;
  logic [23:0] cfg_target;
  logic [3:0]  cfg_shift;
  logic [2:0]  cfg_alpha;
  logic [11:0] cfg_min_count;
  logic [25:0] cfg_default;
  logic [63:0] cfg_jit_template;
  logic [63:0] cfg_wid_template;
  logic [15:0] cfg_floor;

  // ==========================================================================
  // BIST bus
  // ==========================================================================

  logic [BIST_CMD_W-1:0] bist_cmd;
  logic [MACROS-1:0]     bist_fail_map;
  logic [1:0]            lane0_fail;
  logic [1:0]            lane1_fail;
  logic [1:0]            lane2_fail;
  logic [1:0]            lane3_fail;
  logic [15:0]           stats_fail;
  logic [1:0]            taps_fail;

  assign bist_fail_map[FAIL_DERIV +: 4] = {lane3_fail[0], lane2_fail[0], lane1_fail[0], lane0_fail[0]};
  assign bist_fail_map[FAIL_ACCUM +: 4] = {lane3_fail[1], lane2_fail[1], lane1_fail[1], lane0_fail[1]};
  assign bist_fail_map[FAIL_STATS +: 16] = stats_fail;
  assign bist_fail_map[FAIL_TAPS +: 2]  = taps_fail;

  // ==========================================================================
  // Samples
  // ==========================================================================

  logic [11:0]  dec_win;
  logic [131:0] res_win;
  logic         cen_field;
  logic         field_start;
  logic         field_end;
  logic [4:0]   field_zone;
  logic [4:0]   latest_zone;

  mnt_samples u_samples (
    .clk         (core_clk),
    .rst_n       (func_rst_n),
    .scan_en     (scan_en),
    .smp_data    (smp_data),
    .smp_dec     (smp_dec),
    .smp_zone    (smp_zone),
    .smp_sector  (smp_sector),
    .cfg_target  (cfg_target),
    .dec_win     (dec_win),
    .res_win     (res_win),
    .cen_field   (cen_field),
    .field_start (field_start),
    .field_end   (field_end),
    .field_zone  (field_zone),
    .latest_zone (latest_zone)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic         init_busy;
  logic [3:0]   clear_busy;
  logic         accept;
  logic [3:0]   drop;
  logic         sweep_req;
  logic [6:0]   sweep_ctx;
  logic         sweep_take;
  logic [3:0]   hold_valid;
  logic [255:0] hold_word;
  logic [3:0]   dreg_req;
  logic         dreg_we;
  logic [6:0]   dreg_addr;
  logic [63:0]  dreg_wdata;
  logic [3:0]   dreg_ack;
  logic [255:0] dreg_rdata;

  assign accept = cfg_track_en & ~init_busy & ~(|clear_busy);

  mnt_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk        (core_clk),
    .rst_n      (func_rst_n),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .dec_win    (dec_win),
    .res_win    (res_win),
    .cen_field  (cen_field),
    .accept     (accept),
    .cfg_shift  (cfg_shift),
    .clear_busy (clear_busy[0]),
    .drop       (drop[0]),
    .sweep_req  (sweep_req),
    .sweep_ctx  (sweep_ctx),
    .sweep_take (sweep_take),
    .hold_valid (hold_valid[0]),
    .hold_word  (hold_word[0 +: 64]),
    .dreg_req   (dreg_req[0]),
    .dreg_we    (dreg_we),
    .dreg_addr  (dreg_addr),
    .dreg_wdata (dreg_wdata),
    .dreg_ack   (dreg_ack[0]),
    .dreg_rdata (dreg_rdata[0 +: 64]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (lane0_fail)
  );

  mnt_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk        (core_clk),
    .rst_n      (func_rst_n),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .dec_win    (dec_win),
    .res_win    (res_win),
    .cen_field  (cen_field),
    .accept     (accept),
    .cfg_shift  (cfg_shift),
    .clear_busy (clear_busy[1]),
    .drop       (drop[1]),
    .sweep_req  (sweep_req),
    .sweep_ctx  (sweep_ctx),
    .sweep_take (sweep_take),
    .hold_valid (hold_valid[1]),
    .hold_word  (hold_word[64 +: 64]),
    .dreg_req   (dreg_req[1]),
    .dreg_we    (dreg_we),
    .dreg_addr  (dreg_addr),
    .dreg_wdata (dreg_wdata),
    .dreg_ack   (dreg_ack[1]),
    .dreg_rdata (dreg_rdata[64 +: 64]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (lane1_fail)
  );

  mnt_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk        (core_clk),
    .rst_n      (func_rst_n),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .dec_win    (dec_win),
    .res_win    (res_win),
    .cen_field  (cen_field),
    .accept     (accept),
    .cfg_shift  (cfg_shift),
    .clear_busy (clear_busy[2]),
    .drop       (drop[2]),
    .sweep_req  (sweep_req),
    .sweep_ctx  (sweep_ctx),
    .sweep_take (sweep_take),
    .hold_valid (hold_valid[2]),
    .hold_word  (hold_word[128 +: 64]),
    .dreg_req   (dreg_req[2]),
    .dreg_we    (dreg_we),
    .dreg_addr  (dreg_addr),
    .dreg_wdata (dreg_wdata),
    .dreg_ack   (dreg_ack[2]),
    .dreg_rdata (dreg_rdata[128 +: 64]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (lane2_fail)
  );

  mnt_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk        (core_clk),
    .rst_n      (func_rst_n),
    .core_rst_n (core_rst_sync_n),
    .scan_en    (scan_en),
    .dec_win    (dec_win),
    .res_win    (res_win),
    .cen_field  (cen_field),
    .accept     (accept),
    .cfg_shift  (cfg_shift),
    .clear_busy (clear_busy[3]),
    .drop       (drop[3]),
    .sweep_req  (sweep_req),
    .sweep_ctx  (sweep_ctx),
    .sweep_take (sweep_take),
    .hold_valid (hold_valid[3]),
    .hold_word  (hold_word[192 +: 64]),
    .dreg_req   (dreg_req[3]),
    .dreg_we    (dreg_we),
    .dreg_addr  (dreg_addr),
    .dreg_wdata (dreg_wdata),
    .dreg_ack   (dreg_ack[3]),
    .dreg_rdata (dreg_rdata[192 +: 64]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (lane3_fail)
  );

  // ==========================================================================
  // Fold
  // ==========================================================================

  logic        slot_even;
  logic        fold_rd;
  logic [11:0] fold_rd_addr;
  logic        fold_rd_valid;
  logic [25:0] fold_rd_data;
  logic        fold_wr;
  logic [11:0] fold_wr_addr;
  logic [25:0] fold_wr_data;
  logic        fold_rmw_open;
  logic        fold_busy;
  logic [1:0]  sat_inc;
  logic        folded_valid;
  logic [13:0] folded_count;
  logic        field_done;
  logic        merged;

  mnt_fold u_fold (
    .clk           (core_clk),
    .rst_n         (func_rst_n),
    .scan_en       (scan_en),
    .field_end     (field_end),
    .field_zone    (field_zone),
    .sweep_req     (sweep_req),
    .sweep_ctx     (sweep_ctx),
    .sweep_take    (sweep_take),
    .hold_valid    (hold_valid),
    .hold_word     (hold_word),
    .cfg_alpha     (cfg_alpha),
    .cfg_min_count (cfg_min_count),
    .slot_even     (slot_even),
    .st_rd         (fold_rd),
    .st_rd_addr    (fold_rd_addr),
    .st_rd_valid   (fold_rd_valid),
    .st_rd_data    (fold_rd_data),
    .st_wr         (fold_wr),
    .st_wr_addr    (fold_wr_addr),
    .st_wr_data    (fold_wr_data),
    .rmw_open      (fold_rmw_open),
    .busy          (fold_busy),
    .sat_inc       (sat_inc),
    .folded_valid  (folded_valid),
    .folded_count  (folded_count),
    .field_done    (field_done),
    .merged        (merged)
  );

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic        ref_rd;
  logic [11:0] ref_rd_addr;
  logic        ref_rd_valid;
  logic [25:0] ref_rd_data;
  logic        sreg_req;
  logic        sreg_we;
  logic [11:0] sreg_addr;
  logic [31:0] sreg_wdata;
  logic [31:0] sreg_inject;
  logic        sreg_ack;
  logic [31:0] sreg_rdata;
  logic        sreg_inject_used;
  logic [2:0]  ecc_single;
  logic [2:0]  ecc_double;
  logic        ecc_last_valid;
  logic [11:0] ecc_last_addr;
  logic        ecc_last_double;

  mnt_stats u_stats (
    .clk              (core_clk),
    .rst_n            (func_rst_n),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .cfg_default      (cfg_default),
    .init_busy        (init_busy),
    .slot_even        (slot_even),
    .fold_rd          (fold_rd),
    .fold_rd_addr     (fold_rd_addr),
    .fold_rd_valid    (fold_rd_valid),
    .fold_rd_data     (fold_rd_data),
    .fold_wr          (fold_wr),
    .fold_wr_addr     (fold_wr_addr),
    .fold_wr_data     (fold_wr_data),
    .fold_rmw_open    (fold_rmw_open),
    .ref_rd           (ref_rd),
    .ref_rd_addr      (ref_rd_addr),
    .ref_rd_valid     (ref_rd_valid),
    .ref_rd_data      (ref_rd_data),
    .sreg_req         (sreg_req),
    .sreg_we          (sreg_we),
    .sreg_addr        (sreg_addr),
    .sreg_wdata       (sreg_wdata),
    .sreg_inject      (sreg_inject),
    .sreg_ack         (sreg_ack),
    .sreg_rdata       (sreg_rdata),
    .sreg_inject_used (sreg_inject_used),
    .ecc_single       (ecc_single),
    .ecc_double       (ecc_double),
    .ecc_last_valid   (ecc_last_valid),
    .ecc_last_addr    (ecc_last_addr),
    .ecc_last_double  (ecc_last_double),
    .bist_cmd         (bist_cmd),
    .bist_fail        (stats_fail)
  );

  // ==========================================================================
  // Refresh and engines
  // ==========================================================================

  logic                 shadow_free;
  logic [ENGINES-1:0]   eng_start;
  logic [6:0]           eng_ctx;
  logic [ENGINES-1:0]   eng_busy;
  logic [ENGINES-1:0]   eng_wr_valid;
  logic [6:0]           eng_wr_ctx [ENGINES];
  logic [63:0]          eng_wr_data [ENGINES];
  logic [8*ENGINES-1:0] eng_latency;
  logic                 tap_wr;
  logic [6:0]           tap_wr_ctx;
  logic [63:0]          tap_wr_data;
  logic                 table_done;
  logic [4:0]           table_zone;
  logic                 refresh_busy;
  logic [4:0]           refresh_zone;
  logic [15:0]          refresh_cycles;

  mnt_refresh #(
    .ENGINES (ENGINES)
  ) u_refresh (
    .clk            (core_clk),
    .rst_n          (func_rst_n),
    .scan_en        (scan_en),
    .enable         (cfg_refresh_en & ~init_busy),
    .latest_zone    (latest_zone),
    .field_start    (field_start),
    .slot_even      (slot_even),
    .shadow_free    (shadow_free),
    .ref_rd         (ref_rd),
    .ref_rd_addr    (ref_rd_addr),
    .eng_start      (eng_start),
    .eng_ctx        (eng_ctx),
    .eng_busy       (eng_busy),
    .tap_wr         (tap_wr),
    .tap_wr_ctx     (tap_wr_ctx),
    .table_done     (table_done),
    .table_zone     (table_zone),
    .busy           (refresh_busy),
    .refresh_zone   (refresh_zone),
    .refresh_cycles (refresh_cycles)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    mnt_engine #(
      .INDEX (e)
    ) u_engine (
      .clk              (core_clk),
      .rst_n            (func_rst_n),
      .scan_en          (scan_en),
      .start            (eng_start[e]),
      .start_ctx        (eng_ctx),
      .rd_valid         (ref_rd_valid),
      .rd_data          (ref_rd_data),
      .cfg_jit_template (cfg_jit_template),
      .cfg_wid_template (cfg_wid_template),
      .cfg_floor        (cfg_floor),
      .busy             (eng_busy[e]),
      .wr_valid         (eng_wr_valid[e]),
      .wr_ctx           (eng_wr_ctx[e]),
      .wr_data          (eng_wr_data[e]),
      .latency          (eng_latency[8*e +: 8])
    );
  end

  // At most one engine writes in a cycle, and an idle engine drives zeros.
  always_comb begin
    tap_wr      = 1'b0;
    tap_wr_ctx  = '0;
    tap_wr_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      tap_wr      = tap_wr | eng_wr_valid[e];
      tap_wr_ctx  = tap_wr_ctx | eng_wr_ctx[e];
      tap_wr_data = tap_wr_data | eng_wr_data[e];
    end
  end

  write_bus_one_hot: assert property (@(posedge core_clk) disable iff (!func_rst_n) $onehot0(eng_wr_valid))
    else $error("two engines wrote the tap table in one cycle");

  // ==========================================================================
  // Tap tables and stream
  // ==========================================================================

  logic       stream_busy;
  logic [4:0] stream_zone;

  mnt_taps u_taps (
    .clk          (core_clk),
    .rst_n        (func_rst_n),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .wr_valid     (tap_wr),
    .wr_ctx       (tap_wr_ctx),
    .wr_data      (tap_wr_data),
    .table_done   (table_done),
    .table_zone   (table_zone),
    .shadow_free  (shadow_free),
    .tap_ready    (tap_ready),
    .tap_valid    (tap_valid),
    .tap_zone     (tap_zone),
    .tap_ctx      (tap_ctx),
    .tap_data     (tap_data),
    .stream_busy  (stream_busy),
    .stream_zone  (stream_zone),
    .bist_cmd     (bist_cmd),
    .bist_fail    (taps_fail)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  mnt_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .rst_n            (func_rst_n),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .clear_busy       (|clear_busy),
    .cfg_track_en     (cfg_track_en),
    .cfg_refresh_en   (cfg_refresh_en),
    .cfg_target       (cfg_target),
    .cfg_shift        (cfg_shift),
    .cfg_alpha        (cfg_alpha),
    .cfg_min_count    (cfg_min_count),
    .cfg_default      (cfg_default),
    .cfg_jit_template (cfg_jit_template),
    .cfg_wid_template (cfg_wid_template),
    .cfg_floor        (cfg_floor),
    .fold_busy        (fold_busy),
    .refresh_busy     (refresh_busy),
    .stream_busy      (stream_busy),
    .bist_hold        (bist_hold),
    .latest_zone      (latest_zone),
    .refresh_zone     (refresh_zone),
    .stream_zone      (stream_zone),
    .drop             (drop),
    .sat_inc          (sat_inc),
    .ecc_single       (ecc_single),
    .ecc_double       (ecc_double),
    .ecc_last_valid   (ecc_last_valid),
    .ecc_last_addr    (ecc_last_addr),
    .ecc_last_double  (ecc_last_double),
    .field_done       (field_done),
    .folded_valid     (folded_valid),
    .folded_count     (folded_count),
    .merged           (merged),
    .table_done       (table_done),
    .refresh_cycles   (refresh_cycles),
    .eng_latency      (eng_latency),
    .dreg_req         (dreg_req),
    .dreg_we          (dreg_we),
    .dreg_addr        (dreg_addr),
    .dreg_wdata       (dreg_wdata),
    .dreg_ack         (dreg_ack),
    .dreg_rdata       (dreg_rdata),
    .sreg_req         (sreg_req),
    .sreg_we          (sreg_we),
    .sreg_addr        (sreg_addr),
    .sreg_wdata       (sreg_wdata),
    .sreg_inject      (sreg_inject),
    .sreg_ack         (sreg_ack),
    .sreg_rdata       (sreg_rdata),
    .sreg_inject_used (sreg_inject_used)
  );

  // ==========================================================================
  // Test access port and BIST
  // ==========================================================================

  logic              run_level;
  logic              bist_done;
  logic              bist_pass;
  logic [MACROS-1:0] bist_fail_held;

  mnt_jtag u_jtag (
    .jtag_tck      (jtag_tck),
    .jtag_rst_n    (jtag_rst_sync_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .run_level     (run_level),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail_map (bist_fail_held)
  );

  mnt_bist u_bist (
    .clk        (core_clk),
    .core_rst_n (core_rst_sync_n),
    .run_level  (run_level),
    .bist_hold  (bist_hold),
    .bist_cmd   (bist_cmd),
    .fail_map   (bist_fail_map),
    .done       (bist_done),
    .pass       (bist_pass),
    .fail_held  (bist_fail_held)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement, which connects scan_in and drives
  // scan_out.
  assign scan_out = '0;

endmodule
