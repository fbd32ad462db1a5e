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

  // Overall parity makes the 32-bit word even
  assign word = {^{check, data}, check, data};

endmodule
