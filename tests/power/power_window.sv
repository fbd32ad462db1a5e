// ============================================================================
// power_window.sv    Value-change dump of the block inside a window
// ============================================================================

`timescale 1ns/1ps

// Bound into the block, so that one module serves every testbench. The dump
// names the block by its module name, which reaches the enclosing instance,
// and keeps to its own level, the nets of a flat netlist.
module power_window;

  real   start_ns;
  real   end_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)
        && $value$plusargs("window_dump=%s", dump_file)) begin
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(1, urtite_mnt);
      $display("WINDOW dump from %0.3f ns", $realtime);
      #(end_ns - start_ns);
      $dumpoff;
      $dumpflush;
      $display("WINDOW dump to %0.3f ns", $realtime);
    end
  end

endmodule

bind urtite_mnt power_window power_window ();
