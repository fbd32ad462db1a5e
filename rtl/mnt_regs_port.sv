// ============================================================================
// mnt_regs_port.sv    Register port handshake on the register clock
// ============================================================================

module mnt_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] hold_rdata,
  input  logic        core_alive
);

  // ==========================================================================
  // Crossings from the core clock
  // ==========================================================================

  logic acknowledge_sync;
  logic core_ready;

  mnt_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (reg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  mnt_sync #(.WIDTH(1)) u_sync_core_ready (
    .clk (reg_clk),
    .d   (core_alive),
    .q   (core_ready)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        request_seen;
  logic        accept;
  logic        complete;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // A new access waits until the core has dropped the acknowledge of the last one.
  assign accept   = (state == PORT_IDLE) & request_seen & ~acknowledge_sync;
  assign complete = (state == PORT_REQUEST) & acknowledge_sync & core_ready;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= PORT_IDLE;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (accept) begin
            state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (complete) begin
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // The request is passed only while the core is out of reset, and passed again
  // after a core reset that came before the acknowledge.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= (state == PORT_REQUEST) & ~complete & core_ready;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= complete | ((state == PORT_DONE) & request_seen);
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  logic request_word_enable;
  logic request_word_clk;

  assign request_word_enable = accept;

  mnt_clock_gate u_gate_request_word (
    .clk         (reg_clk),
    .enable      (request_word_enable),
    .test_enable (scan_en),
    .gated_clk   (request_word_clk)
  );

  // No reset, so that a register reset cannot change what the core is reading.
  always_ff @(posedge request_word_clk) begin
    hold_we    <= reg_we;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // This gate qualifies the crossing of the read word, since it opens only on
  // a reset or once the synchronized acknowledge is seen.
  logic read_data_enable;
  logic read_data_clk;

  assign read_data_enable = ~reg_rst_n | complete;

  mnt_clock_gate u_gate_read_data (
    .clk         (reg_clk),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= hold_rdata;
    end
  end

endmodule
