--- a/tests/bist/bist_netlist_tb.sv
+++ b/tests/bist/bist_netlist_tb.sv
@@ -44,7 +44,7 @@
 
   tap_step_t steps [STEPS] = '{
     '{"reset_hold",          "Test-Logic-Reset", "111",    "none", 0,  '0,            '0,            "",   "Test-Logic-Reset", 1},
-    '{"idcode_read",         "Test-Logic-Reset", "00100",  "DR",   32, 32'h0000_0000, 32'h0A7E_1003, "10", "Run-Test/Idle",    1},
+    '{"idcode_read",         "Test-Logic-Reset", "00100",  "DR",   32, 32'h0000_0000, 32'h1A7E_1003, "10", "Run-Test/Idle",    1},
     '{"ctrl_instruction",    "Run-Test/Idle",    "001100", "IR",   4,  4'b1000,       4'b0001,       "10", "Run-Test/Idle",    1},
     '{"run_level_high",      "Run-Test/Idle",    "00100",  "DR",   1,  1'b1,          1'b0,          "10", "Run-Test/Idle",    1},
     '{"status_instruction",  "Run-Test/Idle",    "001100", "IR",   4,  4'b1001,       4'b0001,       "10", "Run-Test/Idle",    1},
