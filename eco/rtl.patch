diff --git a/rtl/mnt_pkg.sv b/rtl/mnt_pkg.sv
index 7411510..3664bd6 100644
--- a/rtl/mnt_pkg.sv
+++ b/rtl/mnt_pkg.sv
@@ -29,7 +29,7 @@ package mnt_pkg;
   // Test access port
   // ==========================================================================
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h0A7E_1003;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1A7E_1003;
 
   localparam logic [3:0] IR_CAPTURE      = 4'b0001;
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
diff --git a/rtl/mnt_refresh.sv b/rtl/mnt_refresh.sv
index 9d37a6b..03fe07f 100644
--- a/rtl/mnt_refresh.sv
+++ b/rtl/mnt_refresh.sv
@@ -35,7 +35,8 @@ module mnt_refresh #(
   typedef enum logic [1:0] {
     IDLE,
     ISSUE,
-    DRAIN
+    DRAIN,
+    RESTART
   } mode_t;
 
   mode_t      mode;
@@ -83,8 +84,10 @@ module mnt_refresh #(
       table_done <= 1'b0;
 
       case (mode)
-        IDLE: begin
-          if (enable && shadow_free && slot_even && !table_done) begin
+        // A restart after a zone change completes its table even when enable has been
+        // cleared in the meantime.
+        IDLE, RESTART: begin
+          if ((enable || mode == RESTART) && shadow_free && slot_even && !table_done) begin
             mode         <= ISSUE;
             position     <= '0;
             next_ctx     <= 8'd1;
@@ -118,13 +121,9 @@ module mnt_refresh #(
         // restart at context 0 then overwrites.
         DRAIN: begin
           if (drained) begin
-            mode <= IDLE;
+            mode <= RESTART;
           end
         end
-
-        default: begin
-          mode <= IDLE;
-        end
       endcase
     end
   end
diff --git a/rtl/mnt_samples.sv b/rtl/mnt_samples.sv
index d7cd2e6..31b8621 100644
--- a/rtl/mnt_samples.sv
+++ b/rtl/mnt_samples.sv
@@ -31,11 +31,17 @@ module mnt_samples (
     in_zone <= smp_zone;
   end
 
+  // A field counts only from a rise that follows a low sample. The sample is also taken
+  // in reset, so a field that runs on through a reset or a BIST run is ignored to its end.
+  logic armed;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_sector <= 1'b0;
+      armed     <= ~smp_sector;
     end else begin
-      in_sector <= smp_sector;
+      in_sector <= smp_sector & armed;
+      armed     <= armed | ~smp_sector;
     end
   end
 
