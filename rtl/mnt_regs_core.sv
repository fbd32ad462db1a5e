// ============================================================================
// mnt_regs_core.sv    Control and status registers on the core clock
// ============================================================================

module mnt_regs_core
  import mnt_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 rst_n,
  input  logic                 request_level,
  input  logic                 hold_we,
  input  logic [15:0]          hold_addr,
  input  logic [31:0]          hold_wdata,
  output logic                 acknowledge_level,
  output logic [31:0]          hold_rdata,
  output logic                 core_alive,
  input  logic                 init_busy,
  input  logic                 clear_busy,
  output logic                 cfg_track_en,
  output logic                 cfg_refresh_en,
  output logic [23:0]          cfg_target,
  output logic [3:0]           cfg_shift,
  output logic [2:0]           cfg_alpha,
  output logic [11:0]          cfg_min_count,
  output logic [25:0]          cfg_default,
  output logic [63:0]          cfg_jit_template,
  output logic [63:0]          cfg_wid_template,
  output logic [15:0]          cfg_floor,
  input  logic                 fold_busy,
  input  logic                 refresh_busy,
  input  logic                 stream_busy,
  input  logic                 bist_hold,
  input  logic [4:0]           latest_zone,
  input  logic [4:0]           refresh_zone,
  input  logic [4:0]           stream_zone,
  input  logic [3:0]           drop,
  input  logic [1:0]           sat_inc,
  input  logic [2:0]           ecc_single,
  input  logic [2:0]           ecc_double,
  input  logic                 ecc_last_valid,
  input  logic [11:0]          ecc_last_addr,
  input  logic                 ecc_last_double,
  input  logic                 field_done,
  input  logic                 folded_valid,
  input  logic [13:0]          folded_count,
  input  logic                 merged,
  input  logic                 table_done,
  input  logic [15:0]          refresh_cycles,
  input  logic [8*ENGINES-1:0] eng_latency,
  output logic [3:0]           dreg_req,
  output logic                 dreg_we,
  output logic [6:0]           dreg_addr,
  output logic [63:0]          dreg_wdata,
  input  logic [3:0]           dreg_ack,
  input  logic [255:0]         dreg_rdata,
  output logic                 sreg_req,
  output logic                 sreg_we,
  output logic [11:0]          sreg_addr,
  output logic [31:0]          sreg_wdata,
  output logic [31:0]          sreg_inject,
  input  logic                 sreg_ack,
  input  logic [31:0]          sreg_rdata,
  input  logic                 sreg_inject_used
);

  // ==========================================================================
  // Request from the register clock
  // ==========================================================================

  logic request_sync;

  mnt_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          capture;
  logic          executing;
  logic          finish;
  logic          withdrawn;
  logic          withdrawn_now;

  assign capture       = (state == ACCESS_IDLE) & request_sync;
  assign executing     = (state == ACCESS_EXECUTE);
  assign withdrawn_now = withdrawn | ~request_sync;

  // Core copies of the holding registers, so that a new request after a
  // register reset cannot change an access that is still running.
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (capture) begin
      access_we    <= hold_we;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // A request that fell while the access ran belongs to a register reset. The
  // access completes without acknowledge, and the next request starts afresh.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      withdrawn <= 1'b0;
    end else if (capture) begin
      withdrawn <= 1'b0;
    end else if (executing) begin
      withdrawn <= withdrawn_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (capture) begin
            state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (finish) begin
            state <= withdrawn_now ? ACCESS_IDLE : ACCESS_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge_level <= 1'b0;
    end else if (executing) begin
      acknowledge_level <= finish & ~withdrawn_now;
    end else if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       deriv_access;
  logic       stats_access;
  logic       unit_access;
  logic [1:0] deriv_lane;
  logic       deriv_half;
  logic       staging_write;
  logic       csr_write;

  assign deriv_access  = (access_addr[15:10] == DERIV_PAGE);
  assign stats_access  = (access_addr[15:12] == STATS_PAGE);
  assign unit_access   = deriv_access | stats_access;
  assign deriv_lane    = access_addr[9:8];
  assign deriv_half    = access_addr[0];
  assign staging_write = deriv_access & access_we & ~deriv_half;
  assign csr_write     = executing & access_we & ~unit_access;

  // ==========================================================================
  // Derivative tables and statistics
  // ==========================================================================

  // Table accesses wait while the units behind them are in reset, in BIST hold
  // or in their initial sweeps.
  logic unit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_ready <= 1'b0;
    end else begin
      unit_ready <= ~init_busy & ~clear_busy;
    end
  end

  logic        unit_issue;
  logic        unit_ack;
  logic [31:0] staging;
  logic [31:0] deriv_rdata;

  assign unit_issue = executing & unit_ready & ~staging_write;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_deriv_request
    assign dreg_req[lane] = unit_issue & deriv_access & (deriv_lane == lane);
  end

  assign dreg_we    = access_we;
  assign dreg_addr  = access_addr[7:1];
  assign dreg_wdata = {access_wdata, staging};

  assign sreg_req   = unit_issue & stats_access;
  assign sreg_we    = access_we;
  assign sreg_addr  = access_addr[11:0];
  assign sreg_wdata = access_wdata;

  assign unit_ack = deriv_access ? dreg_ack[deriv_lane] : sreg_ack;

  assign deriv_rdata = dreg_rdata[64*deriv_lane + 32*deriv_half +: 32];

  // Half 0 of a derivative word waits in the staging register for half 1.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      staging <= '0;
    end else if (executing && staging_write && unit_ready) begin
      staging <= access_wdata;
    end
  end

  always_comb begin
    if (!unit_access) begin
      finish = 1'b1;
    end else if (staging_write) begin
      finish = unit_ready;
    end else begin
      finish = unit_ack;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic write_control;
  logic write_target;
  logic write_project;
  logic write_fold;
  logic write_default_var;
  logic write_noise_floor;
  logic write_ecc_inject;
  logic write_jit_template;
  logic write_wid_template;

  assign write_control      = csr_write & (access_addr == ADDR_CONTROL);
  assign write_target       = csr_write & (access_addr == ADDR_TARGET);
  assign write_project      = csr_write & (access_addr == ADDR_PROJECT);
  assign write_fold         = csr_write & (access_addr == ADDR_FOLD);
  assign write_default_var  = csr_write & (access_addr == ADDR_DEFAULT_VAR);
  assign write_noise_floor  = csr_write & (access_addr == ADDR_NOISE_FLOOR);
  assign write_ecc_inject   = csr_write & (access_addr == ADDR_ECC_INJECT);
  assign write_jit_template = csr_write & (access_addr[15:2] == ADDR_JIT_TEMPLATE0[15:2]);
  assign write_wid_template = csr_write & (access_addr[15:2] == ADDR_WID_TEMPLATE0[15:2]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_track_en   <= RESET_TRACK_EN;
      cfg_refresh_en <= RESET_REFRESH_EN;
    end else if (write_control) begin
      cfg_track_en   <= access_wdata[0];
      cfg_refresh_en <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_target <= RESET_TARGET;
    end else if (write_target) begin
      cfg_target <= access_wdata[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_shift <= RESET_SHIFT;
    end else if (write_project) begin
      cfg_shift <= access_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_alpha     <= RESET_ALPHA;
      cfg_min_count <= RESET_MIN_COUNT;
    end else if (write_fold) begin
      cfg_alpha     <= access_wdata[2:0];
      cfg_min_count <= access_wdata[15:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_default <= RESET_DEFAULT_VAR;
    end else if (write_default_var) begin
      cfg_default <= access_wdata[25:0];
    end
  end

  // One register per lag, selected by the two low address bits
  for (genvar lag = 0; lag < 4; lag++) begin : gen_template
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cfg_jit_template[16*lag +: 16] <= RESET_JIT_TEMPLATE[16*lag +: 16];
      end else if (write_jit_template && (access_addr[1:0] == 2'(lag))) begin
        cfg_jit_template[16*lag +: 16] <= access_wdata[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cfg_wid_template[16*lag +: 16] <= RESET_WID_TEMPLATE[16*lag +: 16];
      end else if (write_wid_template && (access_addr[1:0] == 2'(lag))) begin
        cfg_wid_template[16*lag +: 16] <= access_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_floor <= RESET_NOISE_FLOOR;
    end else if (write_noise_floor) begin
      cfg_floor <= access_wdata[15:0];
    end
  end

  // The mask applies to one statistics write and then clears itself.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sreg_inject <= '0;
    end else if (write_ecc_inject) begin
      sreg_inject <= access_wdata;
    end else if (sreg_inject_used) begin
      sreg_inject <= '0;
    end
  end

  // ==========================================================================
  // Event registers
  // ==========================================================================

  logic [3:0]  event_drop;
  logic [1:0]  event_sat;
  logic [2:0]  event_single;
  logic [2:0]  event_double;
  logic        event_last;
  logic [11:0] event_last_addr;
  logic        event_last_double;
  logic        event_field;
  logic        event_folded;
  logic [13:0] event_folded_count;
  logic        event_merged;
  logic        event_table;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_drop         <= '0;
      event_sat          <= '0;
      event_single       <= '0;
      event_double       <= '0;
      event_last         <= 1'b0;
      event_last_addr    <= '0;
      event_last_double  <= 1'b0;
      event_field        <= 1'b0;
      event_folded       <= 1'b0;
      event_folded_count <= '0;
      event_merged       <= 1'b0;
      event_table        <= 1'b0;
    end else begin
      event_drop         <= drop;
      event_sat          <= sat_inc;
      event_single       <= ecc_single;
      event_double       <= ecc_double;
      event_last         <= ecc_last_valid;
      event_last_addr    <= ecc_last_addr;
      event_last_double  <= ecc_last_double;
      event_field        <= field_done;
      event_folded       <= folded_valid;
      event_folded_count <= folded_count;
      event_merged       <= merged;
      event_table        <= table_done;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [2:0]  drop_increment;
  logic [1:0]  sat_increment;
  logic [1:0]  single_increment;
  logic [1:0]  double_increment;
  logic [13:0] folded_increment;

  assign drop_increment   = 3'(event_drop[0]) + 3'(event_drop[1]) + 3'(event_drop[2]) + 3'(event_drop[3]);
  assign sat_increment    = 2'(event_sat[0]) + 2'(event_sat[1]);
  assign single_increment = 2'(event_single[0]) + 2'(event_single[1]) + 2'(event_single[2]);
  assign double_increment = 2'(event_double[0]) + 2'(event_double[1]) + 2'(event_double[2]);
  assign folded_increment = event_folded ? event_folded_count : '0;

  // A write in the cycle of an event loads the written value, and the event is lost.
  logic [31:0] drop_count;
  logic [31:0] sat_count;
  logic [31:0] single_count;
  logic [31:0] double_count;
  logic [31:0] field_count;
  logic [31:0] folded_transitions;
  logic [31:0] merged_count;
  logic [31:0] refresh_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_count <= '0;
    end else if (csr_write && access_addr == ADDR_DROP_COUNT) begin
      drop_count <= access_wdata;
    end else begin
      drop_count <= drop_count + 32'(drop_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sat_count <= '0;
    end else if (csr_write && access_addr == ADDR_SAT_COUNT) begin
      sat_count <= access_wdata;
    end else begin
      sat_count <= sat_count + 32'(sat_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      single_count <= '0;
    end else if (csr_write && access_addr == ADDR_ECC_SINGLE_COUNT) begin
      single_count <= access_wdata;
    end else begin
      single_count <= single_count + 32'(single_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      double_count <= '0;
    end else if (csr_write && access_addr == ADDR_ECC_DOUBLE_COUNT) begin
      double_count <= access_wdata;
    end else begin
      double_count <= double_count + 32'(double_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      field_count <= '0;
    end else if (csr_write && access_addr == ADDR_FIELD_COUNT) begin
      field_count <= access_wdata;
    end else begin
      field_count <= field_count + 32'(event_field);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      folded_transitions <= '0;
    end else if (csr_write && access_addr == ADDR_FOLDED_TRANSITIONS) begin
      folded_transitions <= access_wdata;
    end else begin
      folded_transitions <= folded_transitions + 32'(folded_increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      merged_count <= '0;
    end else if (csr_write && access_addr == ADDR_MERGED_COUNT) begin
      merged_count <= access_wdata;
    end else begin
      merged_count <= merged_count + 32'(event_merged);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      refresh_count <= '0;
    end else if (csr_write && access_addr == ADDR_REFRESH_COUNT) begin
      refresh_count <= access_wdata;
    end else begin
      refresh_count <= refresh_count + 32'(event_table);
    end
  end

  // ==========================================================================
  // Error record and engine latency
  // ==========================================================================

  logic [11:0] ecc_last_location;
  logic        ecc_last_was_double;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ecc_last_location   <= '0;
      ecc_last_was_double <= 1'b0;
    end else if (event_last) begin
      ecc_last_location   <= event_last_addr;
      ecc_last_was_double <= event_last_double;
    end
  end

  // The engines are visited in turn. Each latency output holds for a whole
  // context, which is longer than one round, so no value is missed.
  localparam int ENGINE_INDEX_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  logic [ENGINE_INDEX_W-1:0] engine_index;
  logic [7:0]                latency_sample;
  logic [7:0]                latency_max;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine_index   <= '0;
      latency_sample <= '0;
      latency_max    <= '0;
    end else begin
      if (engine_index == ENGINE_INDEX_W'(ENGINES - 1)) begin
        engine_index <= '0;
      end else begin
        engine_index <= engine_index + 1'b1;
      end

      latency_sample <= eng_latency[8*engine_index +: 8];

      if (latency_sample > latency_max) begin
        latency_max <= latency_sample;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] csr_rdata;
  logic [15:0] jit_lag;
  logic [15:0] wid_lag;
  logic [31:0] template_rdata;

  // Template lags
  always_comb begin
    case (access_addr[1:0])
      2'd0:    jit_lag = cfg_jit_template[15:0];
      2'd1:    jit_lag = cfg_jit_template[31:16];
      2'd2:    jit_lag = cfg_jit_template[47:32];
      default: jit_lag = cfg_jit_template[63:48];
    endcase

    case (access_addr[1:0])
      2'd0:    wid_lag = cfg_wid_template[15:0];
      2'd1:    wid_lag = cfg_wid_template[31:16];
      2'd2:    wid_lag = cfg_wid_template[47:32];
      default: wid_lag = cfg_wid_template[63:48];
    endcase

    if (access_addr[15:2] == ADDR_JIT_TEMPLATE0[15:2]) begin
      template_rdata = {16'd0, jit_lag};
    end else if (access_addr[15:2] == ADDR_WID_TEMPLATE0[15:2]) begin
      template_rdata = {16'd0, wid_lag};
    end else begin
      template_rdata = '0;
    end
  end

  always_comb begin
    csr_rdata = '0;
    case (access_addr)
      ADDR_ID:                 csr_rdata = ID_VALUE;
      ADDR_CONTROL:            csr_rdata = {30'd0, cfg_refresh_en, cfg_track_en};
      ADDR_STATUS:             csr_rdata = {27'd0, bist_hold, stream_busy, refresh_busy, fold_busy, init_busy | clear_busy};
      ADDR_ZONES:              csr_rdata = {11'd0, stream_zone, 3'd0, refresh_zone, 3'd0, latest_zone};
      ADDR_TARGET:             csr_rdata = {8'd0, cfg_target};
      ADDR_PROJECT:            csr_rdata = {28'd0, cfg_shift};
      ADDR_FOLD:               csr_rdata = {16'd0, cfg_min_count, 1'b0, cfg_alpha};
      ADDR_DEFAULT_VAR:        csr_rdata = {6'd0, cfg_default};
      ADDR_NOISE_FLOOR:        csr_rdata = {16'd0, cfg_floor};
      ADDR_DROP_COUNT:         csr_rdata = drop_count;
      ADDR_SAT_COUNT:          csr_rdata = sat_count;
      ADDR_ECC_SINGLE_COUNT:   csr_rdata = single_count;
      ADDR_ECC_DOUBLE_COUNT:   csr_rdata = double_count;
      ADDR_ECC_LAST:           csr_rdata = {15'd0, ecc_last_was_double, 4'd0, ecc_last_location};
      ADDR_FIELD_COUNT:        csr_rdata = field_count;
      ADDR_FOLDED_TRANSITIONS: csr_rdata = folded_transitions;
      ADDR_MERGED_COUNT:       csr_rdata = merged_count;
      ADDR_REFRESH_COUNT:      csr_rdata = refresh_count;
      ADDR_REFRESH_CYCLES:     csr_rdata = {16'd0, refresh_cycles};
      ADDR_ENGINE_INFO:        csr_rdata = {16'd0, 8'(ENGINES), latency_max};
      ADDR_ECC_INJECT:         csr_rdata = sreg_inject;
      default:                 csr_rdata = template_rdata;
    endcase
  end

  // No reset: the register clock reads this only after the acknowledge.
  always_ff @(posedge clk) begin
    if (executing && finish && !access_we) begin
      if (deriv_access) begin
        hold_rdata <= deriv_rdata;
      end else if (stats_access) begin
        hold_rdata <= sreg_rdata;
      end else begin
        hold_rdata <= csr_rdata;
      end
    end
  end

endmodule
