// ============================================================================
// mnt_pkg.sv    Shared constants, BIST bus and register map
// ============================================================================

package mnt_pkg;

  // ==========================================================================
  // BIST command bus
  // ==========================================================================

  localparam int BIST_CMD_W    = 13;
  localparam int BIST_ACTIVE   = 0;
  localparam int BIST_WRITE    = 1;
  localparam int BIST_READ     = 2;
  localparam int BIST_VALUE    = 3;
  localparam int BIST_CLEAR    = 4;
  localparam int BIST_ADDR_LSB = 5;
  localparam int BIST_ADDR_W   = 8;

  localparam int MACROS = 26;

  // Fail map positions
  localparam int FAIL_DERIV = 0;
  localparam int FAIL_ACCUM = 4;
  localparam int FAIL_STATS = 8;
  localparam int FAIL_TAPS  = 24;

  // ==========================================================================
  // Test access port
  // ==========================================================================

  localparam logic [31:0] IDCODE_VALUE = 32'h1A7E_1003;

  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // Every other code, 4'b1111 among them, selects the bypass register.

  // ==========================================================================
  // Register map (word addresses)
  // ==========================================================================

  localparam logic [15:0] ADDR_ID                 = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL            = 16'h0001;
  localparam logic [15:0] ADDR_STATUS             = 16'h0002;
  localparam logic [15:0] ADDR_ZONES              = 16'h0003;
  localparam logic [15:0] ADDR_TARGET             = 16'h0004;
  localparam logic [15:0] ADDR_PROJECT            = 16'h0005;
  localparam logic [15:0] ADDR_FOLD               = 16'h0006;
  localparam logic [15:0] ADDR_DEFAULT_VAR        = 16'h0007;
  localparam logic [15:0] ADDR_JIT_TEMPLATE0      = 16'h0008;
  localparam logic [15:0] ADDR_WID_TEMPLATE0      = 16'h000C;
  localparam logic [15:0] ADDR_NOISE_FLOOR        = 16'h0010;
  localparam logic [15:0] ADDR_DROP_COUNT         = 16'h0020;
  localparam logic [15:0] ADDR_SAT_COUNT          = 16'h0021;
  localparam logic [15:0] ADDR_ECC_SINGLE_COUNT   = 16'h0022;
  localparam logic [15:0] ADDR_ECC_DOUBLE_COUNT   = 16'h0023;
  localparam logic [15:0] ADDR_ECC_LAST           = 16'h0024;
  localparam logic [15:0] ADDR_FIELD_COUNT        = 16'h0025;
  localparam logic [15:0] ADDR_FOLDED_TRANSITIONS = 16'h0026;
  localparam logic [15:0] ADDR_MERGED_COUNT       = 16'h0027;
  localparam logic [15:0] ADDR_REFRESH_COUNT      = 16'h0028;
  localparam logic [15:0] ADDR_REFRESH_CYCLES     = 16'h0029;
  localparam logic [15:0] ADDR_ENGINE_INFO        = 16'h002A;
  localparam logic [15:0] ADDR_ECC_INJECT         = 16'h0030;

  // DERIV: 0x1000 + lane * 0x100 + context * 2 + half
  localparam logic [5:0] DERIV_PAGE = 6'b0001_00;

  // STATS: 0x2000 + zone * 128 + context
  localparam logic [3:0] STATS_PAGE = 4'h2;

  // ==========================================================================
  // Reset values
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4D4E_0100;

  localparam logic        RESET_TRACK_EN    = 1'b1;
  localparam logic        RESET_REFRESH_EN  = 1'b1;
  localparam logic [23:0] RESET_TARGET      = 24'hF0_20_40;
  localparam logic [3:0]  RESET_SHIFT       = 4'd4;
  localparam logic [2:0]  RESET_ALPHA       = 3'd3;
  localparam logic [11:0] RESET_MIN_COUNT   = 12'd1;
  localparam logic [25:0] RESET_DEFAULT_VAR = {13'd1024, 13'd1024};
  localparam logic [15:0] RESET_NOISE_FLOOR = 16'd64;

  // Lag k at [16k+15:16k]
  localparam logic [63:0] RESET_JIT_TEMPLATE = {16'sd0, 16'sd512, 16'sd2048, 16'sd4096};
  localparam logic [63:0] RESET_WID_TEMPLATE = {16'sd0, 16'sd256, -16'sd1024, 16'sd4096};

endpackage
