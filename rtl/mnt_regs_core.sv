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
  input  logic                 scan_en,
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
  logic          decoded;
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

  // This gate qualifies the crossing from the holding registers, since it
  // opens only on a reset or once the synchronized request is seen.
  logic access_enable;
  logic access_clk;

  assign access_enable = ~core_rst_n | capture;

  mnt_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!core_rst_n) begin
      access_we    <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_we    <= hold_we;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // The address is decoded into registered selects in the first cycle of an
  // access. Register writes finish in the second, and reads once their word has
  // been gathered.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= executing & ~finish;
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

  // Registers of the map, in the order of their selects
  typedef enum int {
    REG_ID,
    REG_CONTROL,
    REG_STATUS,
    REG_ZONES,
    REG_TARGET,
    REG_PROJECT,
    REG_FOLD,
    REG_DEFAULT_VAR,
    REG_JIT_TEMPLATE0,
    REG_JIT_TEMPLATE1,
    REG_JIT_TEMPLATE2,
    REG_JIT_TEMPLATE3,
    REG_WID_TEMPLATE0,
    REG_WID_TEMPLATE1,
    REG_WID_TEMPLATE2,
    REG_WID_TEMPLATE3,
    REG_NOISE_FLOOR,
    REG_DROP_COUNT,
    REG_SAT_COUNT,
    REG_ECC_SINGLE_COUNT,
    REG_ECC_DOUBLE_COUNT,
    REG_FIELD_COUNT,
    REG_FOLDED_TRANSITIONS,
    REG_MERGED_COUNT,
    REG_REFRESH_COUNT,
    REG_ECC_LAST,
    REG_REFRESH_CYCLES,
    REG_ENGINE_INFO,
    REG_ECC_INJECT,
    REGISTERS
  } register_index_t;

  localparam logic [15:0] REGISTER_ADDRESS [REGISTERS] = '{
    ADDR_ID,
    ADDR_CONTROL,
    ADDR_STATUS,
    ADDR_ZONES,
    ADDR_TARGET,
    ADDR_PROJECT,
    ADDR_FOLD,
    ADDR_DEFAULT_VAR,
    ADDR_JIT_TEMPLATE0,
    ADDR_JIT_TEMPLATE0 + 16'd1,
    ADDR_JIT_TEMPLATE0 + 16'd2,
    ADDR_JIT_TEMPLATE0 + 16'd3,
    ADDR_WID_TEMPLATE0,
    ADDR_WID_TEMPLATE0 + 16'd1,
    ADDR_WID_TEMPLATE0 + 16'd2,
    ADDR_WID_TEMPLATE0 + 16'd3,
    ADDR_NOISE_FLOOR,
    ADDR_DROP_COUNT,
    ADDR_SAT_COUNT,
    ADDR_ECC_SINGLE_COUNT,
    ADDR_ECC_DOUBLE_COUNT,
    ADDR_FIELD_COUNT,
    ADDR_FOLDED_TRANSITIONS,
    ADDR_MERGED_COUNT,
    ADDR_REFRESH_COUNT,
    ADDR_ECC_LAST,
    ADDR_REFRESH_CYCLES,
    ADDR_ENGINE_INFO,
    ADDR_ECC_INJECT
  };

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
  assign csr_write     = executing & decoded & access_we & ~unit_access;

  // The read word is gathered through these one-hot selects, which are valid from the
  // second cycle of an access on, before any unit can acknowledge.
  logic [REGISTERS-1:0] register_select;
  logic [3:0]           lane_select;
  logic                 stats_select;

  // The derivative read word arrives from four lanes across the die, so its half
  // select is kept once for each byte of the word, and each copy drives eight bits.
  (* keep *) logic [7:0] half_select [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < REGISTERS; index++) begin
      register_select[index] <= access_addr == REGISTER_ADDRESS[index];
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] <= deriv_access & (deriv_lane == 2'(lane));
    end
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int half = 0; half < 8; half++) begin
        half_select[byte_index][half] <= deriv_access & ({deriv_lane, deriv_half} == 3'(half));
      end
    end
    stats_select <= stats_access;
  end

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
  logic        unit_acked;
  logic [31:0] unit_rdata;
  logic [31:0] staging;
  logic [31:0] deriv_rdata;

  assign unit_issue = executing & unit_ready & ~staging_write & ~unit_acked;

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

  assign unit_ack = (|(dreg_ack & lane_select)) | (sreg_ack & stats_select);

  // The acknowledge and the read word come from across the die, so both are
  // registered here, and the access finishes one cycle after the acknowledge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      unit_acked <= 1'b0;
    end else begin
      unit_acked <= executing & unit_ack;
    end
  end

  always_ff @(posedge clk) begin
    unit_rdata <= deriv_rdata | (sreg_rdata & {32{stats_select}});
  end

  always_comb begin
    deriv_rdata = '0;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int half = 0; half < 8; half++) begin
        deriv_rdata[8*byte_index +: 8] = deriv_rdata[8*byte_index +: 8]
                                       | (dreg_rdata[32*half + 8*byte_index +: 8] & {8{half_select[byte_index][half]}});
      end
    end
  end

  // Half 0 of a derivative word waits in the staging register for half 1.
  logic staging_enable;
  logic staging_clk;

  assign staging_enable = ~core_rst_n | (executing & staging_write & unit_ready);

  mnt_clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!core_rst_n) begin
      staging <= '0;
    end else begin
      staging <= access_wdata;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic       write_control;
  logic       write_target;
  logic       write_project;
  logic       write_fold;
  logic       write_default_var;
  logic       write_noise_floor;
  logic       write_ecc_inject;
  logic [3:0] write_jit_template;
  logic [3:0] write_wid_template;

  assign write_control      = csr_write & register_select[REG_CONTROL];
  assign write_target       = csr_write & register_select[REG_TARGET];
  assign write_project      = csr_write & register_select[REG_PROJECT];
  assign write_fold         = csr_write & register_select[REG_FOLD];
  assign write_default_var  = csr_write & register_select[REG_DEFAULT_VAR];
  assign write_noise_floor  = csr_write & register_select[REG_NOISE_FLOOR];
  assign write_ecc_inject   = csr_write & register_select[REG_ECC_INJECT];
  assign write_jit_template = {4{csr_write}} & register_select[REG_JIT_TEMPLATE0 +: 4];
  assign write_wid_template = {4{csr_write}} & register_select[REG_WID_TEMPLATE0 +: 4];

  // The gate enables take the registered selects without the page decode of
  // csr_write, which is too deep for a gate's earlier clock. A CSR select is
  // never set together with a table page, so the enables still open on exactly
  // the write cycles, and every register keeps its own write condition.
  logic select_write;

  assign select_write = executing & decoded & access_we;

  // Control, lane and fold settings
  logic configuration_enable;
  logic configuration_clk;

  assign configuration_enable = ~core_rst_n
                              | (select_write & (register_select[REG_CONTROL]
                                                 | register_select[REG_TARGET]
                                                 | register_select[REG_PROJECT]
                                                 | register_select[REG_FOLD]
                                                 | register_select[REG_DEFAULT_VAR]));

  mnt_clock_gate u_gate_configuration (
    .clk         (clk),
    .enable      (configuration_enable),
    .test_enable (scan_en),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (!core_rst_n) begin
      cfg_track_en   <= RESET_TRACK_EN;
      cfg_refresh_en <= RESET_REFRESH_EN;
    end else if (write_control) begin
      cfg_track_en   <= access_wdata[0];
      cfg_refresh_en <= access_wdata[1];
    end
  end

  always_ff @(posedge configuration_clk) begin
    if (!core_rst_n) begin
      cfg_target <= RESET_TARGET;
    end else if (write_target) begin
      cfg_target <= access_wdata[23:0];
    end
  end

  always_ff @(posedge configuration_clk) begin
    if (!core_rst_n) begin
      cfg_shift <= RESET_SHIFT;
    end else if (write_project) begin
      cfg_shift <= access_wdata[3:0];
    end
  end

  always_ff @(posedge configuration_clk) begin
    if (!core_rst_n) begin
      cfg_alpha     <= RESET_ALPHA;
      cfg_min_count <= RESET_MIN_COUNT;
    end else if (write_fold) begin
      cfg_alpha     <= access_wdata[2:0];
      cfg_min_count <= access_wdata[15:4];
    end
  end

  always_ff @(posedge configuration_clk) begin
    if (!core_rst_n) begin
      cfg_default <= RESET_DEFAULT_VAR;
    end else if (write_default_var) begin
      cfg_default <= access_wdata[25:0];
    end
  end

  // Engine settings
  logic engine_settings_enable;
  logic engine_settings_clk;

  assign engine_settings_enable = ~core_rst_n
                                | (select_write & ((|register_select[REG_JIT_TEMPLATE0 +: 4])
                                                   | (|register_select[REG_WID_TEMPLATE0 +: 4])
                                                   | register_select[REG_NOISE_FLOOR]));

  mnt_clock_gate u_gate_engine_settings (
    .clk         (clk),
    .enable      (engine_settings_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_settings_clk)
  );

  // One register per lag, each with its own select
  for (genvar lag = 0; lag < 4; lag++) begin : gen_template
    always_ff @(posedge engine_settings_clk) begin
      if (!core_rst_n) begin
        cfg_jit_template[16*lag +: 16] <= RESET_JIT_TEMPLATE[16*lag +: 16];
      end else if (write_jit_template[lag]) begin
        cfg_jit_template[16*lag +: 16] <= access_wdata[15:0];
      end
    end

    always_ff @(posedge engine_settings_clk) begin
      if (!core_rst_n) begin
        cfg_wid_template[16*lag +: 16] <= RESET_WID_TEMPLATE[16*lag +: 16];
      end else if (write_wid_template[lag]) begin
        cfg_wid_template[16*lag +: 16] <= access_wdata[15:0];
      end
    end
  end

  always_ff @(posedge engine_settings_clk) begin
    if (!core_rst_n) begin
      cfg_floor <= RESET_NOISE_FLOOR;
    end else if (write_noise_floor) begin
      cfg_floor <= access_wdata[15:0];
    end
  end

  // The mask applies to one statistics write and then clears itself.
  logic ecc_inject_enable;
  logic ecc_inject_clk;

  assign ecc_inject_enable = ~core_rst_n
                           | (select_write & register_select[REG_ECC_INJECT])
                           | sreg_inject_used;

  mnt_clock_gate u_gate_ecc_inject (
    .clk         (clk),
    .enable      (ecc_inject_enable),
    .test_enable (scan_en),
    .gated_clk   (ecc_inject_clk)
  );

  always_ff @(posedge ecc_inject_clk) begin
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
      event_folded_count <= folded_valid ? folded_count : '0;
      event_merged       <= merged;
      event_table        <= table_done;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Counters in the order of their selects, from REG_DROP_COUNT on
  localparam int COUNTERS = 8;

  logic [13:0] counter_increment [COUNTERS];

  assign counter_increment[0] = 14'(event_drop[0]) + 14'(event_drop[1]) + 14'(event_drop[2]) + 14'(event_drop[3]);
  assign counter_increment[1] = 14'(event_sat[0]) + 14'(event_sat[1]);
  assign counter_increment[2] = 14'(event_single[0]) + 14'(event_single[1]) + 14'(event_single[2]);
  assign counter_increment[3] = 14'(event_double[0]) + 14'(event_double[1]) + 14'(event_double[2]);
  assign counter_increment[4] = 14'(event_field);
  assign counter_increment[5] = event_folded_count;
  assign counter_increment[6] = 14'(event_merged);
  assign counter_increment[7] = 14'(event_table);

  logic [COUNTERS-1:0] counter_event;

  assign counter_event[0] = |event_drop;
  assign counter_event[1] = |event_sat;
  assign counter_event[2] = |event_single;
  assign counter_event[3] = |event_double;
  assign counter_event[4] = event_field;
  assign counter_event[5] = |event_folded_count;
  assign counter_event[6] = event_merged;
  assign counter_event[7] = event_table;

  // Each counter is split into a low segment and bytes above it. The carry out of a
  // segment is registered and added to the next one a cycle later. The value is exact
  // whenever no carry is waiting, and a read waits for such a cycle: a low segment
  // wraps far less often than its carry takes to reach the top byte. A write in the
  // cycle of an event loads the written value, and the event is lost.
  // FOLDED_TRANSITIONS takes 14-bit increments, so its low segment is a half word.
  // The other counters take at most four a cycle and count in bytes throughout.
  localparam int FOLDED = REG_FOLDED_TRANSITIONS - REG_DROP_COUNT;

  logic [31:0]         counter_value [COUNTERS];
  logic [COUNTERS-1:0] counter_settling;

  // The half word is added through a prefix carry network. Written as an operator,
  // synthesis built it as a chain of OR gates where its estimate showed slack, and
  // placement took that slack back.
  function automatic logic [16:0] prefix_add(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] propagate;
    logic [16:0] group_generate;
    logic [16:0] group_propagate;
    propagate       = {1'b0, first ^ second};
    group_generate  = {1'b0, first & second};
    group_propagate = propagate;
    for (int distance = 1; distance < 17; distance = 2 * distance) begin
      for (int position = 16; position >= distance; position--) begin
        group_generate[position]  = group_generate[position]
                                  | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    return propagate ^ {group_generate[15:0], 1'b0};
  endfunction

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
    localparam int LOW_WIDTH = (counter == FOLDED) ? 16 : 8;
    localparam int BYTES     = (32 - LOW_WIDTH) / 8;

    logic                 write;
    logic [LOW_WIDTH-1:0] low;
    logic [LOW_WIDTH:0]   low_sum;
    logic [7:0]           upper [BYTES];
    logic [8:0]           upper_sum [BYTES];
    logic [BYTES-1:0]     carry;

    assign write = csr_write & register_select[REG_DROP_COUNT + counter];

    // A carry lands in the cycle after its event, so a waiting carry keeps the
    // gate open. Without it the read of this counter would wait forever.
    logic counter_enable;
    logic counter_clk;

    assign counter_enable = ~core_rst_n
                          | (select_write & register_select[REG_DROP_COUNT + counter])
                          | counter_event[counter]
                          | (|carry);

    mnt_clock_gate u_gate_counter (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    if (counter == FOLDED) begin : gen_half_word
      assign low_sum = prefix_add(low, 16'(counter_increment[counter]));
    end else begin : gen_byte
      assign low_sum = {1'b0, low} + 9'(counter_increment[counter]);
    end

    always_comb begin
      for (int index = 0; index < BYTES; index++) begin
        upper_sum[index] = {1'b0, upper[index]} + 9'(carry[index]);
      end
    end

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        low   <= '0;
        carry <= '0;
        for (int index = 0; index < BYTES; index++) begin
          upper[index] <= '0;
        end
      end else if (write) begin
        low   <= access_wdata[LOW_WIDTH-1:0];
        carry <= '0;
        for (int index = 0; index < BYTES; index++) begin
          upper[index] <= access_wdata[LOW_WIDTH + 8*index +: 8];
        end
      end else begin
        low      <= low_sum[LOW_WIDTH-1:0];
        carry[0] <= low_sum[LOW_WIDTH];
        for (int index = 0; index < BYTES; index++) begin
          upper[index] <= upper_sum[index][7:0];
        end
        for (int index = 1; index < BYTES; index++) begin
          carry[index] <= upper_sum[index-1][8];
        end
      end
    end

    always_comb begin
      counter_value[counter][LOW_WIDTH-1:0] = low;
      for (int index = 0; index < BYTES; index++) begin
        counter_value[counter][LOW_WIDTH + 8*index +: 8] = upper[index];
      end
    end

    assign counter_settling[counter] = |carry;
  end

  // A register read finishes once its word has been gathered in a cycle in which no
  // counter carry was waiting. A register write finishes at once.
  logic counter_waiting;
  logic csr_gathered;

  assign counter_waiting = |(counter_settling & register_select[REG_DROP_COUNT +: COUNTERS]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      csr_gathered <= 1'b0;
    end else begin
      csr_gathered <= executing & decoded & ~finish & ~counter_waiting;
    end
  end

  always_comb begin
    if (!unit_access) begin
      finish = decoded & (access_we | csr_gathered);
    end else if (staging_write) begin
      finish = unit_ready;
    end else begin
      finish = unit_acked;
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

  logic [31:0] register_value [REGISTERS];

  assign register_value[REG_ID]             = ID_VALUE;
  assign register_value[REG_CONTROL]        = {30'd0, cfg_refresh_en, cfg_track_en};
  assign register_value[REG_STATUS]         = {27'd0, bist_hold, stream_busy, refresh_busy, fold_busy, init_busy | clear_busy};
  assign register_value[REG_ZONES]          = {11'd0, stream_zone, 3'd0, refresh_zone, 3'd0, latest_zone};
  assign register_value[REG_TARGET]         = {8'd0, cfg_target};
  assign register_value[REG_PROJECT]        = {28'd0, cfg_shift};
  assign register_value[REG_FOLD]           = {16'd0, cfg_min_count, 1'b0, cfg_alpha};
  assign register_value[REG_DEFAULT_VAR]    = {6'd0, cfg_default};
  assign register_value[REG_NOISE_FLOOR]    = {16'd0, cfg_floor};
  assign register_value[REG_ECC_LAST]       = {15'd0, ecc_last_was_double, 4'd0, ecc_last_location};
  assign register_value[REG_REFRESH_CYCLES] = {16'd0, refresh_cycles};
  assign register_value[REG_ENGINE_INFO]    = {16'd0, 8'(ENGINES), latency_max};
  assign register_value[REG_ECC_INJECT]     = sreg_inject;

  for (genvar lag = 0; lag < 4; lag++) begin : gen_template_value
    assign register_value[REG_JIT_TEMPLATE0 + lag] = {16'd0, cfg_jit_template[16*lag +: 16]};
    assign register_value[REG_WID_TEMPLATE0 + lag] = {16'd0, cfg_wid_template[16*lag +: 16]};
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter_value
    assign register_value[REG_DROP_COUNT + counter] = counter_value[counter];
  end

  // The word is gathered into registers in two groups: the engine settings, whose
  // flops sit near the engines, and the rest. So each group's selection stays local,
  // and only the registered group words cross the die to the holding register.
  // Addresses outside the map select nothing and read as zero.
  localparam logic [REGISTERS-1:0] ENGINE_SETTINGS = (REGISTERS'(8'hFF) << REG_JIT_TEMPLATE0)
                                                   | (REGISTERS'(1) << REG_NOISE_FLOOR);

  logic [31:0] settings_rdata;
  logic [31:0] local_rdata;
  logic [31:0] settings_word;
  logic [31:0] local_word;

  always_comb begin
    settings_rdata = '0;
    local_rdata    = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (ENGINE_SETTINGS[index]) begin
        settings_rdata = settings_rdata | (register_value[index] & {32{register_select[index]}});
      end else begin
        local_rdata = local_rdata | (register_value[index] & {32{register_select[index]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    settings_word <= settings_rdata;
    local_word    <= local_rdata;
  end

  logic read_word_enable;
  logic read_word_clk;

  // Both ways to finish a read, without the page decode that picks one. The
  // gate also opens while a table read waits, when the word keeps its value.
  assign read_word_enable = executing & ~access_we & (unit_acked | (decoded & csr_gathered));

  mnt_clock_gate u_gate_read_word (
    .clk         (clk),
    .enable      (read_word_enable),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  // No reset: the register clock reads this only after the acknowledge.
  always_ff @(posedge read_word_clk) begin
    if (executing && finish && !access_we) begin
      hold_rdata <= (stats_select | (|lane_select)) ? unit_rdata : (settings_word | local_word);
    end
  end

endmodule
