--- a/tb/urtite_mnt_tb.sv
+++ b/tb/urtite_mnt_tb.sv
@@ -227,6 +227,24 @@
   always @(negedge reg_rst_n) reg_reset_fall = $realtime;
   always @(posedge reg_rst_n) reg_reset_rise = $realtime;
 
+  // The logic leaves a core reset at the second or third core_clk edge after
+  // core_rst_n rises. The model ignores a field that rises up to edge 3, and no
+  // test places a rise at edge 2 or 3, where either outcome is allowed.
+  localparam int RESET_EXIT_EDGES = 3;
+
+  int core_release_edges = 0;
+  bit sampled_sector     = 1'b0;
+  int sector_rise_edge   = 0;
+
+  // Edges since core_rst_n rose, and the edge of the last sampled rise
+  always @(posedge core_clk) begin : release_counter
+    int edge_number;
+    edge_number = core_rst_n ? core_release_edges + 1 : 0;
+    if (smp_sector && !sampled_sector) sector_rise_edge = edge_number;
+    sampled_sector = smp_sector;
+    core_release_edges <= edge_number;
+  end
+
   task automatic pulse_core_reset(input realtime length);
     core_rst_n = 1'b0;
     #(length);
@@ -724,7 +742,7 @@
     history_decisions[slot] = cycle.decisions;
     history_sector[slot] = cycle.sector;
     history_zone[slot] = cycle.zone;
-    history_hold[slot] = !core_rst_n || model_run_level;
+    history_hold[slot] = !core_rst_n || model_run_level || core_release_edges < RESET_EXIT_EDGES;
     for (int lane = 0; lane < LANES; lane++) begin
       longint m;
       m = 4 * k + lane;
@@ -2519,6 +2537,87 @@
   // Test: resets
   // ==========================================================================
 
+  localparam int BOUNDARY_ZONE   = 7;
+  localparam int BOUNDARY_LENGTH = 600;
+
+  // smp_sector stays low through a core_rst_n pulse of the minimum length, and
+  // the field rises at the given edge after core_rst_n rises. A rise at edge 1
+  // is inside the reset, so the field is ignored. The field outlasts the
+  // initial sweeps, and each lane sees the same derivatives and residuals, so
+  // every transition of a context gives the same squares and the fold does not
+  // depend on how many were dropped during the sweeps.
+  task automatic boundary_field(input int edge_number);
+    string       when;
+    int          edges_before;
+    realtime     offset;
+    int          first;
+    int          ends;
+    int          field;
+    longint      sent;
+    logic [31:0] dropped;
+    logic [31:0] folded;
+    logic [31:0] value;
+
+    when = $sformatf("a field rising at edge %0d after core_rst_n", edge_number);
+    wait_script_done();
+    clear_squares();
+
+    // core_rst_n rises a quarter period after the rising edge before edge 1
+    edges_before = int'($ceil(CORE_RESET_NS / core_period - 0.25));
+    offset = (edges_before + 0.25) * core_period - CORE_RESET_NS;
+    script_hold = 1'b1;
+    push_cycles(KIND_MAPPED, 1'b0, 0, edges_before + edge_number - 1);
+    push_cycles(KIND_MAPPED, 1'b1, BOUNDARY_ZONE, BOUNDARY_LENGTH);
+    push_cycles(KIND_MAPPED, 1'b0, 0, 40);
+    @(posedge core_clk);
+    script_hold = 1'b0;
+    #(offset);
+    pulse_core_reset(CORE_RESET_NS);
+
+    // Zone 7 tables are not compared, because the refresh may read contexts
+    // 37 and 90 before or after the fold.
+    model_initial_sweep();
+    expected_known[BOUNDARY_ZONE] = 1'b0;
+    reference_target = TARGET_RESET[23:0];
+    first = tables_complete;
+    ends = reference_ends;
+    field = reference_field;
+    sent = sent_transitions;
+
+    wait_script_done();
+    if (sector_rise_edge != edge_number) begin
+      fail($sformatf("set-up: the field rose at edge %0d after core_rst_n, not at edge %0d", sector_rise_edge, edge_number));
+    end
+    if (square_varies[37] || square_varies[90]) fail("set-up: the field gives varying squares");
+    wait_fold_idle();
+
+    // counters
+    check_counter(REG_FIELD_COUNT, reference_ends - ends, $sformatf("FIELD_COUNT after %s", when));
+    reg_read(REG_DROP_COUNT, dropped);
+    reg_read(REG_FOLDED_TRANSITIONS, folded);
+    note($sformatf("%s: %0d transitions dropped, %0d folded", when, dropped, folded));
+    if (longint'(dropped) + longint'(folded) != sent_transitions - sent) begin
+      fail($sformatf("DROP_COUNT %0d and FOLDED_TRANSITIONS %0d after %s, expected %0d transitions in all",
+                     dropped, folded, when, sent_transitions - sent));
+    end
+
+    // statistics
+    if (reference_field != field) predict_fold(reference_field % MAX_FIELDS, BOUNDARY_ZONE, FOLD_ALPHA, FOLD_MIN_COUNT);
+    check_stats(BOUNDARY_ZONE, 37, model_stats[BOUNDARY_ZONE][37], when);
+    check_stats(BOUNDARY_ZONE, 90, model_stats[BOUNDARY_ZONE][90], when);
+
+    // first table and ZONES
+    wait_tables(first + 1 - tables_complete, 4 * table_cycles(), $sformatf("first table after %s", when));
+    if (table_zone_ring[first % TABLE_RING] != reference_zone) begin
+      fail($sformatf("first tap table after %s has tap_zone %0d, expected %0d", when,
+                     table_zone_ring[first % TABLE_RING], reference_zone));
+    end
+    reg_read(REG_ZONES, value);
+    if (value !== {11'b0, 5'(reference_zone), 3'b0, 5'(reference_zone), 3'b0, 5'(reference_zone)}) begin
+      fail($sformatf("ZONES reads %08h after %s, expected zone %0d in all three fields", value, when, reference_zone));
+    end
+  endtask
+
   // Register and TAP accesses in the first cycle after a reset
   task automatic first_accesses(input logic [15:0] address, input logic [31:0] expected, input string when);
     fork
@@ -2760,6 +2859,17 @@
     ends = reference_ends;
     close_held_field(HELD_AFTER + 256);
     check_held_field(reference_ends - ends, 0, first, "core_rst_n");
+
+    // field rising just after core_rst_n
+    for (int pick = 0; pick < 2; pick++) begin
+      logic [63:0] word;
+      word = random_derivative(4);
+      for (int lane = 0; lane < LANES; lane++) write_derivative(lane, pick == 0 ? 37 : 90, word);
+    end
+    for (int index = 0; index < 8; index++) generator.mapped_sample[index] = random_range(-60, 60);
+    generator.select(2, 0);
+    boundary_field(1);
+    boundary_field(4);
   endtask
 
   // ==========================================================================
