// ============================================================================
// mnt_samples.sv    Sample input registers, residuals and field marks
// ============================================================================

module mnt_samples (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  smp_data,
  input  logic [3:0]   smp_dec,
  input  logic [4:0]   smp_zone,
  input  logic         smp_sector,
  input  logic [23:0]  cfg_target,
  output logic [11:0]  dec_win,
  output logic [131:0] res_win,
  output logic         cen_field,
  output logic         field_start,
  output logic         field_end,
  output logic [4:0]   field_zone,
  output logic [4:0]   latest_zone
);

  // Port registers
  logic [31:0] in_data;
  logic [3:0]  in_dec;
  logic [4:0]  in_zone;
  logic        in_sector;

  always_ff @(posedge clk) begin
    in_data <= smp_data;
    in_dec  <= smp_dec;
    in_zone <= smp_zone;
  end

  // A field counts only from a rise that follows a low sample. The sample is also taken
  // in reset, so a field that runs on through a reset or a BIST run is ignored to its end.
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sector <= 1'b0;
      armed     <= ~smp_sector;
    end else begin
      in_sector <= smp_sector & armed;
      armed     <= armed | ~smp_sector;
    end
  end

  // The target taps are copied beside the residual arithmetic, because the register
  // block that holds them is across the die.
  logic [23:0] target;

  always_ff @(posedge clk) begin
    target <= cfg_target;
  end

  // Residuals
  // Sample n of lane i needs d[n-1] and d[n-2], which for lanes 0 and 1 come from the
  // previous cycle, held in new_dec.
  logic [3:0]  new_dec;
  logic [5:0]  history;
  logic [43:0] residual;

  assign history = {in_dec, new_dec[3:2]};

  function automatic logic signed [9:0] signed_tap(input logic [7:0] tap, input logic symbol);
    logic signed [9:0] value;
    value = 10'(signed'(tap));
    if (symbol) begin
      return value;
    end
    return -value;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : gen_residual
    logic signed [10:0] sample;
    logic signed [10:0] expected;

    assign sample = 11'(signed'(in_data[8*lane +: 8]));

    assign expected = 11'(signed_tap(target[7:0], history[lane + 2]))
                    + 11'(signed_tap(target[15:8], history[lane + 1]))
                    + 11'(signed_tap(target[23:16], history[lane]));

    assign residual[11*lane +: 11] = sample - expected;
  end

  // Window of three cycles around the centre
  logic [43:0] new_residual;
  logic [43:0] mid_residual;
  logic [43:0] old_residual;
  logic [3:0]  mid_dec;
  logic [3:0]  old_dec;
  logic [4:0]  new_zone;
  logic        new_sector;
  logic        mid_sector;

  always_ff @(posedge clk) begin
    new_residual <= residual;
    mid_residual <= new_residual;
    old_residual <= mid_residual;
    new_dec      <= in_dec;
    mid_dec      <= new_dec;
    old_dec      <= mid_dec;
    new_zone     <= in_zone;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_sector <= 1'b0;
      mid_sector <= 1'b0;
    end else begin
      new_sector <= in_sector;
      mid_sector <= new_sector;
    end
  end

  assign dec_win   = {new_dec, mid_dec, old_dec};
  assign res_win   = {new_residual, mid_residual, old_residual};
  assign cen_field = mid_sector;

  // Field marks, aligned to the centre cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_start <= 1'b0;
      field_end   <= 1'b0;
      field_zone  <= '0;
    end else begin
      field_start <= new_sector & ~mid_sector;
      field_end   <= mid_sector & ~new_sector;
      if (new_sector && !mid_sector) begin
        field_zone <= new_zone;
      end
    end
  end

  assign latest_zone = field_zone;

endmodule
