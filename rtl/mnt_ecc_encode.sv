// ============================================================================
// mnt_ecc_encode.sv    SEC-DED check bits of a statistics word
// ============================================================================

module mnt_ecc_encode (
  input  logic [25:0] data,
  output logic [31:0] word
);

  // Data at Hamming positions 1 to 31, check positions left at zero
  logic [31:1] spread;
  logic [4:0]  check;

  assign spread = {data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 2'b00};

  // Check bit j covers every position with bit j set
  logic parity;

  always_comb begin
    check = '0;
    for (int position = 1; position < 32; position++) begin
      for (int j = 0; j < 5; j++) begin
        if (position[j]) begin
          check[j] = check[j] ^ spread[position];
        end
      end
    end
  end

  // Overall parity makes the 32-bit word even. A data bit at a position of odd
  // weight is also in an odd number of check bits, so it cancels, and the parity is
  // taken over the positions of even weight alone. That is 15 bits, rather than a
  // sum over the check bits, which would come after them.
  always_comb begin
    parity = 1'b0;
    for (int position = 1; position < 32; position++) begin
      if ($countones(position[4:0]) % 2 == 0) begin
        parity = parity ^ spread[position];
      end
    end
  end

  assign word = {parity, check, data};

endmodule
