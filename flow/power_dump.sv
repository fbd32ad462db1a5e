// ============================================================================
// power_dump.sv    Dump window of the workload run for power
// ============================================================================

// A second top beside the testbench. It dumps the design from
// +dump_start_ns for +dump_length_ns, so that only the full-rate part of the
// workload run counts towards the activity.
module power_dump;

  int start_ns;
  int length_ns;

  initial begin
    if (!$value$plusargs("dump_start_ns=%d", start_ns)) begin
      start_ns = 0;
    end
    if (!$value$plusargs("dump_length_ns=%d", length_ns)) begin
      length_ns = 0;
    end

    if (length_ns > 0) begin
      #(start_ns);
      $dumpfile("workload.vcd");
      $dumpvars(0, urtite_mnt_tb.dut);
      #(length_ns);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
