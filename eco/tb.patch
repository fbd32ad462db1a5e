diff --git a/tb/mnt_tb_pkg.sv b/tb/mnt_tb_pkg.sv
index 9ae0b12..49c2d29 100644
--- a/tb/mnt_tb_pkg.sv
+++ b/tb/mnt_tb_pkg.sv
@@ -60,7 +60,7 @@ package mnt_tb_pkg;
   // Test access port
   // ==========================================================================
 
-  localparam logic [31:0] IDCODE_VALUE      = 32'h0A7E_1003;
+  localparam logic [31:0] IDCODE_VALUE      = 32'h1A7E_1003;
   localparam logic [3:0]  IR_CAPTURE        = 4'b0001;
   localparam logic [3:0]  IR_IDCODE         = 4'b0001;
   localparam logic [3:0]  IR_MBIST_CTRL     = 4'b1000;
diff --git a/tb/urtite_mnt_tb.sv b/tb/urtite_mnt_tb.sv
index 369e4f5..e469223 100644
--- a/tb/urtite_mnt_tb.sv
+++ b/tb/urtite_mnt_tb.sv
@@ -215,9 +215,10 @@ module urtite_mnt_tb;
   // Resets
   // ==========================================================================
 
-  bit      monitors_armed = 1'b0;
-  bit      reg_abort      = 1'b0;
-  bit      tap_abort      = 1'b0;
+  bit      monitors_armed  = 1'b0;
+  bit      reg_abort       = 1'b0;
+  bit      tap_abort       = 1'b0;
+  bit      model_run_level = 1'b0;
   realtime core_reset_fall = 0.0;
   realtime reg_reset_fall  = 0.0;
   realtime reg_reset_rise  = 0.0;
@@ -243,6 +244,7 @@ module urtite_mnt_tb;
 
   task automatic pulse_tap_reset(input realtime length);
     tap_abort = 1'b1;
+    model_run_level = 1'b0;
     jtag_trst_n = 1'b0;
     #(length);
     jtag_trst_n = 1'b1;
@@ -486,6 +488,7 @@ module urtite_mnt_tb;
     logic [31:0] unused;
     tap_instruction(IR_MBIST_CTRL);
     tap_data_scan({31'b0, level}, 1, unused);
+    if (!tap_sequence_aborted) model_run_level = level;
   endtask
 
   task automatic bist_status(output logic [27:0] status);
@@ -599,15 +602,21 @@ module urtite_mnt_tb;
   // Driven cycles, k at k % 8
   logic [3:0] history_decisions [8];
   logic       history_sector [8];
+  logic [4:0] history_zone [8];
+  logic       history_hold [8];
   int         history_residual [8][4];
   longint     driven_cycles = 0;
   bit         zone_started [ZONES];
   bit         driven_sector = 1'b0;
+  longint     rise_cycle    = 0;
 
   // Reference counts
-  longint sent_transitions = 0;
-  longint in_field_cycles  = 0;
-  int     reference_field  = 0;
+  longint sent_transitions   = 0;
+  longint in_field_cycles    = 0;
+  int     reference_field    = 0;
+  bit     reference_tracking = 1'b0;
+  int     reference_ends     = 0;
+  int     reference_zone     = 0;
   int     field_unknown [MAX_FIELDS];
   int     field_hits [MAX_FIELDS][LANES][CONTEXTS];
   longint field_jitter_sum [MAX_FIELDS][CONTEXTS];
@@ -675,11 +684,29 @@ module urtite_mnt_tb;
     end
   endfunction
 
-  // Transitions of centre cycle k, once cycle k + 1 is known
+  // Transitions of centre cycle k, once cycle k + 1 is known. The sector mark
+  // is sampled in reset and BIST hold too, so a field that is high when either
+  // ends has no rise and is ignored up to its end.
   function automatic void reference_centre(input longint k);
     int slot;
-    if (!history_sector[int'(k % 8)]) return;
-    if (!history_sector[int'((k - 1) % 8)]) open_field();
+    int index;
+    index = int'(k % 8);
+    if (history_hold[index]) begin
+      reference_tracking = 1'b0;
+      reference_zone = 0;
+      return;
+    end
+    if (!history_sector[index]) begin
+      if (reference_tracking) reference_ends++;
+      reference_tracking = 1'b0;
+      return;
+    end
+    if (!history_sector[int'((k - 1) % 8)]) begin
+      open_field();
+      reference_tracking = 1'b1;
+      reference_zone = int'(history_zone[index]);
+    end
+    if (!reference_tracking) return;
     slot = reference_field % MAX_FIELDS;
     in_field_cycles++;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -696,6 +723,8 @@ module urtite_mnt_tb;
     slot = int'(k % 8);
     history_decisions[slot] = cycle.decisions;
     history_sector[slot] = cycle.sector;
+    history_zone[slot] = cycle.zone;
+    history_hold[slot] = !core_rst_n || model_run_level;
     for (int lane = 0; lane < LANES; lane++) begin
       longint m;
       m = 4 * k + lane;
@@ -720,7 +749,10 @@ module urtite_mnt_tb;
       cycle.decisions = {4{smp_dec[3]}};
       cycle.data = '0;
     end
-    if (cycle.sector && !driven_sector) zone_started[cycle.zone] = 1'b1;
+    if (cycle.sector && !driven_sector) begin
+      zone_started[cycle.zone] = 1'b1;
+      rise_cycle = core_cycle;
+    end
     driven_sector = cycle.sector;
     smp_sector = cycle.sector;
     smp_zone = cycle.zone;
@@ -1162,6 +1194,68 @@ module urtite_mnt_tb;
     reg_check(address, 32'(expected), name);
   endtask
 
+  // ==========================================================================
+  // Field across a functional reset
+  // ==========================================================================
+
+  localparam int HELD_ZONE   = 5;
+  localparam int SHOWN_ZONE  = 9;
+  localparam int HELD_AFTER  = 300;
+
+  bit held_field_open = 1'b0;
+
+  // Alternating decisions reach contexts 37 and 90 alone. The field rises in
+  // zone 5, and smp_zone shows 9 in every later cycle, so a field start taken
+  // after the reset would track zone 9.
+  task automatic open_held_field();
+    for (int lane = 0; lane < LANES; lane++) begin
+      write_derivative(lane, 37, random_derivative(40));
+      write_derivative(lane, 90, random_derivative(40));
+    end
+    push_cycles(KIND_ALTERNATE, 1'b0, 0, 8);
+    push_cycles(KIND_ALTERNATE, 1'b1, HELD_ZONE, 1);
+    held_field_open = 1'b1;
+    fork
+      while (held_field_open) begin
+        if (sample_script.size() < 32) push_cycles(KIND_ALTERNATE, 1'b1, SHOWN_ZONE, 32);
+        @(negedge core_clk);
+      end
+    join_none
+  endtask
+
+  task automatic close_held_field(input int cycles);
+    repeat (cycles) @(negedge core_clk);
+    held_field_open = 1'b0;
+    push_cycles(KIND_ALTERNATE, 1'b0, 0, 40);
+    wait_script_done();
+  endtask
+
+  // The field must leave no trace: no fold, no drop, and the first table after
+  // the reset in the zone that the refresh held before any field.
+  task automatic check_held_field(input longint field_count, input longint drops, input int first_table,
+                                  input string when);
+    logic [31:0] value;
+    int          zone;
+    wait_fold_idle();
+    check_counter(REG_FIELD_COUNT, field_count, $sformatf("FIELD_COUNT after a field across %s", when));
+    check_counter(REG_DROP_COUNT, drops, $sformatf("DROP_COUNT after a field across %s", when));
+    for (int pick = 0; pick < 2; pick++) begin
+      zone = pick == 0 ? HELD_ZONE : SHOWN_ZONE;
+      check_stats(zone, 37, model_stats[zone][37], $sformatf("field across %s", when));
+      check_stats(zone, 90, model_stats[zone][90], $sformatf("field across %s", when));
+    end
+    wait_tables(first_table + 1 - tables_complete, 4 * table_cycles(), $sformatf("first table after %s", when));
+    if (table_zone_ring[first_table % TABLE_RING] != reference_zone) begin
+      fail($sformatf("first tap table after %s has tap_zone %0d, expected %0d", when,
+                     table_zone_ring[first_table % TABLE_RING], reference_zone));
+    end
+    reg_read(REG_ZONES, value);
+    if (value !== {11'b0, 5'(reference_zone), 3'b0, 5'(reference_zone), 3'b0, 5'(reference_zone)}) begin
+      fail($sformatf("ZONES reads %08h after a field across %s, expected zone %0d in all three fields",
+                     value, when, reference_zone));
+    end
+  endtask
+
   // ==========================================================================
   // Test: workload
   // ==========================================================================
@@ -1311,6 +1405,8 @@ module urtite_mnt_tb;
     int          bist_cycles;
     int          index;
     int          waited;
+    int          first;
+    int          ends;
     int          deriv_contexts [LANES][3];
     realtime     run_update;
     realtime     sweep_ns;
@@ -1332,6 +1428,10 @@ module urtite_mnt_tb;
       end
     end
 
+    // field across the run
+    open_held_field();
+    ends = reference_ends;
+
     // March C- run
     stream_abort_allowed = 1'b1;
     start = core_cycle;
@@ -1386,6 +1486,7 @@ module urtite_mnt_tb;
     bist_set_run(1'b0);
     repeat (20) @(negedge core_clk);
     stream_abort_allowed = 1'b0;
+    first = tables_complete;
     waited = 0;
     while (!held_read_done) begin
       @(negedge core_clk);
@@ -1396,6 +1497,8 @@ module urtite_mnt_tb;
       fail($sformatf("STATS read after BIST gives %07h, expected DEFAULT_VAR %07h", held_read_value[25:0], new_default));
     end
     wait_init();
+    close_held_field(HELD_AFTER);
+    check_held_field(reference_ends - ends, 0, first, "a BIST run");
     for (int ctx = 0; ctx < 8; ctx++) check_stats(5, ctx, new_default, "after BIST");
     check_stats(0, 100, new_default, "after BIST");
     check_stats(31, 127, new_default, "after BIST");
@@ -1463,6 +1566,148 @@ module urtite_mnt_tb;
     if (status !== '0) fail($sformatf("MBIST_STATUS %07h after the run level falls, expected 0", status));
   endtask
 
+  // ==========================================================================
+  // Refresh restart with refresh_en cleared
+  // ==========================================================================
+
+  localparam int OLD_ZONE     = 4;
+  localparam int NEW_ZONE     = 9;
+  localparam int LANDING_ZONE = 12;
+  localparam int LANDING_LEAD = 8;
+
+  // The CONTROL write is sampled by the register edge LANDING_LEAD periods
+  // after the next one. base is the index of the next cycle that the caller
+  // pushes.
+  task automatic aim_control_write(output realtime sample_edge, output longint base);
+    @(posedge reg_clk);
+    sample_edge = $realtime + LANDING_LEAD * REG_PERIOD;
+    @(posedge core_clk);
+    base = driven_cycles + longint'(sample_script.size());
+  endtask
+
+  task automatic timed_control_write(input realtime sample_edge, input logic [31:0] value);
+    while ($realtime < sample_edge - REG_PERIOD - 1.0) @(posedge reg_clk);
+    set_control(value);
+  endtask
+
+  // Driven cycle, counted from base, from which a timed CONTROL write acts.
+  // Alternating decisions give four transitions a cycle, so the transitions
+  // dropped after track_en falls give that cycle.
+  task automatic control_landing(output int landing);
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    realtime     sample_edge;
+    longint      base;
+    int          dropped;
+
+    set_control(CONTROL_TRACK);
+    wait_refresh_quiet();
+    reg_read(REG_DROP_COUNT, drops_before);
+    aim_control_write(sample_edge, base);
+    push_cycles(KIND_ALTERNATE, 1'b0, 0, 8);
+    push_cycles(KIND_ALTERNATE, 1'b1, LANDING_ZONE, 200);
+    push_cycles(KIND_ALTERNATE, 1'b0, 0, 40);
+    timed_control_write(sample_edge, 0);
+    wait_script_done();
+    reg_read(REG_DROP_COUNT, drops_after);
+    set_control(CONTROL_TRACK);
+    wait_fold_idle();
+    dropped = int'(drops_after - drops_before);
+    landing = 8 + 200 - dropped / LANES;
+    note($sformatf("a timed CONTROL write acts from driven cycle %0d of the script", landing));
+    if (dropped % LANES != 0 || dropped <= 0 || landing <= 8) begin
+      fatal($sformatf("%0d transitions dropped after a timed CONTROL write, the test timing is wrong", dropped));
+    end
+  endtask
+
+  function automatic bit table_since(input int first, input int zone);
+    for (int entry = first; entry < tables_complete; entry++) begin
+      if (table_zone_ring[entry % TABLE_RING] == zone) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // A refresh of zone 4 runs with CONTROL = 3 when refresh_en is cleared and a
+  // field of zone 9 starts. A drain offset below 0 clears refresh_en before the
+  // field, otherwise that many cycles after its start. The refresh must restart
+  // with zone 9, stay busy until its table is complete, stream it and stop.
+  task automatic refresh_restart(input int offset, input int landing, input string order);
+    logic [31:0] count_before;
+    logic [31:0] value;
+    logic [31:0] status;
+    realtime     sample_edge;
+    longint      base;
+    longint      aimed;
+    longint      start;
+    int          tables_before;
+    int          limit;
+
+    // refresh of zone 4
+    push_cycles(KIND_QUIET, 1'b0, 0, 4);
+    push_field(KIND_QUIET, OLD_ZONE, 20, 40);
+    wait_script_done();
+    wait_fold_idle();
+    reg_read(REG_REFRESH_COUNT, count_before);
+    tables_before = tables_complete;
+    set_control(CONTROL_TRACK | CONTROL_REFRESH);
+
+    // refresh_en cleared and the zone change, in either order
+    if (offset < 0) begin
+      set_control(CONTROL_TRACK);
+      read_status(status);
+      if (!status[STATUS_REFRESH_BUSY]) fail($sformatf("%s: no refresh runs before the zone change, the test timing is wrong", order));
+      push_cycles(KIND_QUIET, 1'b1, NEW_ZONE, 20);
+      push_cycles(KIND_QUIET, 1'b0, 0, 40);
+      repeat (2) @(negedge core_clk);
+    end else begin
+      read_status(status);
+      if (!status[STATUS_REFRESH_BUSY]) fail($sformatf("%s: no refresh runs before the zone change, the test timing is wrong", order));
+      aim_control_write(sample_edge, base);
+      aimed = core_cycle;
+      push_cycles(KIND_QUIET, 1'b0, 0, landing - offset);
+      push_cycles(KIND_QUIET, 1'b1, NEW_ZONE, 20);
+      push_cycles(KIND_QUIET, 1'b0, 0, 40);
+      timed_control_write(sample_edge, CONTROL_TRACK);
+      if (rise_cycle <= aimed) fatal($sformatf("%s: the field of zone %0d did not start before the write, the test timing is wrong", order, NEW_ZONE));
+      note($sformatf("%s: CONTROL write acknowledged %0d cycles after the field start", order, core_cycle - rise_cycle));
+    end
+    start = rise_cycle;
+    if (table_since(tables_before, OLD_ZONE)) fail($sformatf("%s: a table of zone %0d completed before the zone change, the test timing is wrong", order, OLD_ZONE));
+
+    // busy until the table is complete
+    limit = 3 * table_cycles();
+    forever begin
+      read_status(status);
+      if (!status[STATUS_REFRESH_BUSY]) begin
+        if (!table_since(tables_before, NEW_ZONE) && !(stream_in_table && stream_zone == NEW_ZONE)) begin
+          fail($sformatf("%s: STATUS.refresh_busy reads 0 %0d cycles after the zone change, before a table of zone %0d is complete",
+                         order, core_cycle - start, NEW_ZONE));
+        end
+        break;
+      end
+      if (core_cycle - start > limit) begin
+        fail($sformatf("%s: STATUS.refresh_busy still 1 %0d cycles after the zone change", order, core_cycle - start));
+        break;
+      end
+    end
+
+    // the table of zone 9 streamed, then nothing
+    while (!table_since(tables_before, NEW_ZONE) && core_cycle - start < limit) @(negedge core_clk);
+    if (!table_since(tables_before, NEW_ZONE)) begin
+      fail($sformatf("%s: no tap table of zone %0d within %0d cycles of the zone change", order, NEW_ZONE, limit));
+    end
+    wait_refresh_quiet();
+    repeat (table_cycles()) @(negedge core_clk);
+    read_status(status);
+    reg_read(REG_REFRESH_COUNT, value);
+    if (tables_complete != tables_before + 1 || table_zone_ring[tables_before % TABLE_RING] != NEW_ZONE
+        || value != count_before + 1 || status[STATUS_REFRESH_BUSY]) begin
+      fail($sformatf("%s: %0d tables streamed (first of zone %0d), REFRESH_COUNT %0d to %0d, refresh_busy %b; expected one table of zone %0d and no refresh after it",
+                     order, tables_complete - tables_before, table_zone_ring[tables_before % TABLE_RING],
+                     count_before, value, status[STATUS_REFRESH_BUSY], NEW_ZONE));
+    end
+  endtask
+
   // ==========================================================================
   // Test: stream
   // ==========================================================================
@@ -1475,6 +1720,7 @@ module urtite_mnt_tb;
   task automatic test_stream();
     logic [31:0] refreshes;
     int          words_before;
+    int          landing;
 
     start_run();
 
@@ -1522,6 +1768,14 @@ module urtite_mnt_tb;
       fail($sformatf("REFRESH_COUNT %0d, but %0d tables were streamed", refreshes, tables_complete));
     end
     note($sformatf("%0d tables, %0d words streamed", tables_complete, words_taken));
+
+    // refresh_en cleared and a zone change
+    for (int pick = 0; pick < 16; pick++) write_stats(NEW_ZONE, 8 * pick + random_below(8), 26'(random_word()));
+    expect_zone(NEW_ZONE);
+    control_landing(landing);
+    refresh_restart(-1, landing, "refresh_en cleared before the zone change");
+    refresh_restart(4, landing, "refresh_en cleared 4 cycles into the drain");
+    refresh_restart(12, landing, "refresh_en cleared 12 cycles into the drain");
   endtask
 
   // ==========================================================================
@@ -2285,6 +2539,8 @@ module urtite_mnt_tb;
     longint      ack_cycle;
     int          waited;
     int          tap_offsets [12];
+    int          first;
+    int          ends;
 
     start_run();
     forget_expected();
@@ -2493,6 +2749,17 @@ module urtite_mnt_tb;
     check_counter(REG_FOLDED_TRANSITIONS, sent_transitions - release_cycle, "FOLDED_TRANSITIONS after the resets");
     check_counter(REG_DROP_COUNT, 0, "DROP_COUNT after the resets");
     check_counter(REG_FIELD_COUNT, 1, "FIELD_COUNT after the resets");
+
+    // field across core_rst_n
+    open_held_field();
+    repeat (200) @(negedge core_clk);
+    #0.21;
+    pulse_core_reset(CORE_RESET_NS);
+    model_initial_sweep();
+    first = tables_complete;
+    ends = reference_ends;
+    close_held_field(HELD_AFTER + 256);
+    check_held_field(reference_ends - ends, 0, first, "core_rst_n");
   endtask
 
   // ==========================================================================
@@ -2780,6 +3047,8 @@ module urtite_mnt_tb;
     for (int slot = 0; slot < 8; slot++) begin
       history_decisions[slot] = '0;
       history_sector[slot] = 1'b0;
+      history_zone[slot] = '0;
+      history_hold[slot] = 1'b1;
       for (int lane = 0; lane < LANES; lane++) history_residual[slot][lane] = 0;
     end
     clear_squares();
