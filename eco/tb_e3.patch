diff --git a/tb/urtite_mnt_tb.sv b/tb/urtite_mnt_tb.sv
index e469223..10dc3b7 100644
--- a/tb/urtite_mnt_tb.sv
+++ b/tb/urtite_mnt_tb.sv
@@ -2149,6 +2149,71 @@ module urtite_mnt_tb;
     reg_write(stats_address(zone, ctx), {6'b0, data});
   endtask
 
+  // A core reset released at a falling edge fixes the schedules of the fold and the
+  // refresh, so a read of each can be placed in one cycle. The figures below are the
+  // RTL's, in core cycles from that edge: the first refresh reads context k at
+  // TIE_REFRESH_START + 30 (k / engines) + 2 (k % engines), and the fold reads
+  // context 37 TIE_FOLD_LAG cycles after the first cycle driven with the sector low.
+  // If either schedule moves, the trial at shift -2 or at shift 0 fails, so these
+  // figures must follow the RTL.
+  localparam int TIE_RESET_CYCLES  = 64;
+  localparam int TIE_REFRESH_START = 259;
+  localparam int TIE_FOLD_LAG      = 99;
+  localparam int TIE_FIELD_START   = 320;
+  localparam int TIE_FOLD_CTX      = 37;
+  localparam int TIE_REFRESH_CTX   = 120;
+
+  function automatic int tie_refresh_read(input int ctx);
+    return TIE_REFRESH_START + ISSUE_INTERVAL * (ctx / engines) + 2 * (ctx % engines);
+  endfunction
+
+  // The fold reads context 37 of zone 0 (single error) shift cycles after the cycle
+  // in which its decode ends together with the refresh's decode of context 120
+  // (double error). At shift 0 the fold's error must be recorded. At shift -2 the
+  // refresh's error ends two cycles after the fold's and must be recorded.
+  task automatic decode_tie(input int shift, input logic [31:0] expected_last);
+    longint anchor;
+    int     field_end;
+
+    // core reset at a falling edge
+    wait_script_done();
+    stream_abort_allowed = 1'b1;
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    model_initial_sweep();
+    repeat (TIE_RESET_CYCLES) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    anchor = core_cycle;
+
+    // field of contexts 37 and 90 in zone 0
+    field_end = tie_refresh_read(TIE_REFRESH_CTX) - 1 - TIE_FOLD_LAG + shift;
+    @(posedge core_clk);
+    push_cycles(KIND_ALTERNATE, 1'b0, 0, TIE_FIELD_START - 1);
+    push_cycles(KIND_ALTERNATE, 1'b1, 0, field_end - TIE_FIELD_START);
+    push_cycles(KIND_ALTERNATE, 1'b0, 0, 40);
+    repeat (20) @(negedge core_clk);
+    stream_abort_allowed = 1'b0;
+
+    // The refresh word is planted first, and refresh_en is cleared during the first
+    // table, so that no second read of that word replaces ECC_LAST.
+    inject_and_write(0, TIE_REFRESH_CTX, 26'(random_word()), (32'h1 << 4) | (32'h1 << 17));
+    set_control(CONTROL_TRACK);
+    reg_write(REG_ECC_INJECT, 32'h1 << 9);
+
+    // The fold word is written after the refresh has read it.
+    while (int'(core_cycle - anchor) < tie_refresh_read(TIE_FOLD_CTX) + 16) @(negedge core_clk);
+    reg_write(stats_address(0, TIE_FOLD_CTX), {6'b0, 26'(random_word())});
+    if (int'(core_cycle - anchor) >= field_end + TIE_FOLD_LAG) begin
+      fatal($sformatf("fold word written %0d cycles after the core reset, after the fold's read", core_cycle - anchor));
+    end
+
+    wait_refresh_quiet();
+    wait_fold_idle();
+    check_counter(REG_ECC_SINGLE_COUNT, 1, $sformatf("ECC_SINGLE_COUNT, fold read %0d cycles from the tie", shift));
+    check_counter(REG_ECC_DOUBLE_COUNT, 1, $sformatf("ECC_DOUBLE_COUNT, fold read %0d cycles from the tie", shift));
+    reg_check(REG_ECC_LAST, expected_last, $sformatf("ECC_LAST, fold read %0d cycles from the tie", shift));
+  endtask
+
   task automatic test_ecc();
     logic [25:0] error_default;
     logic [25:0] data;
@@ -2266,6 +2331,14 @@ module urtite_mnt_tb;
     if (last[11:0] != 12'd3 && last[11:0] != 12'd77) fail($sformatf("ECC_LAST %08h after refresh errors", last));
     if (last[11:0] == 12'd3 && last[16]) fail("ECC_LAST marks the corrected word as uncorrectable");
     if (last[11:0] == 12'd77 && !last[16]) fail("ECC_LAST marks the uncorrectable word as corrected");
+
+    // fold and refresh decodes ending in one cycle
+    for (int lane = 0; lane < LANES; lane++) begin
+      write_derivative(lane, TIE_FOLD_CTX, random_derivative(40));
+      write_derivative(lane, 90, random_derivative(40));
+    end
+    decode_tie(-2, {15'b0, 1'b1, 4'b0, 5'd0, 7'(TIE_REFRESH_CTX)});
+    decode_tie(0, {15'b0, 1'b0, 4'b0, 5'd0, 7'(TIE_FOLD_CTX)});
   endtask
 
   // ==========================================================================
