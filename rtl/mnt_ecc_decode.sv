// ============================================================================
// mnt_ecc_decode.sv    SEC-DED check and correction of a statistics word
// ============================================================================

module mnt_ecc_decode (
  input  logic        clk,
  input  logic [31:0] word,
  input  logic [25:0] fallback,
  output logic [31:0] stored,
  output logic [25:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hamming position of each data bit
  localparam logic [4:0] DATA_POSITION [26] = '{
    5'd3,  5'd5,  5'd6,  5'd7,  5'd9,  5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd17, 5'd18,
    5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27, 5'd28, 5'd29, 5'd30, 5'd31
  };

  // Syndrome and parity, registered with the word
  // The check runs in the cycle the word arrives and the correction in the next, so
  // that neither half holds the whole decode. Parity is kept as four quarters to take
  // one level off the first cycle, which also selects the bank. In the second cycle
  // the quarters are joined beside the syndrome compare, which is as deep.
  logic [4:0] syndrome_next;
  logic [4:0] syndrome;
  logic [3:0] parity_quarter;
  logic       parity;

  always_comb begin
    syndrome_next = word[30:26];
    for (int i = 0; i < 26; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (DATA_POSITION[i][j]) begin
          syndrome_next[j] = syndrome_next[j] ^ word[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stored      <= word;
    syndrome    <= syndrome_next;
    for (int quarter = 0; quarter < 4; quarter++) begin
      parity_quarter[quarter] <= ^word[8*quarter +: 8];
    end
  end

  assign parity = ^parity_quarter;

  // Classify
  // Odd parity is a single error. A syndrome of zero or a power of two then points at a
  // check bit and leaves the data as stored.
  assign corrected     = parity;
  assign uncorrectable = ~parity & (syndrome != 5'd0);

  // Correct
  logic [25:0] flip;

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      flip[i] = parity & (syndrome == DATA_POSITION[i]);
    end
  end

  assign data = uncorrectable ? fallback : stored[25:0] ^ flip;

endmodule
