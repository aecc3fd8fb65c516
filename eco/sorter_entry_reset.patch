ECO of release 1.4: the first sorter unit's entry fields get an asynchronous reset on the unit's logic reset, so that the ring's ENTRY copy of an entry that no search has filled reads 0, not the fields' power-up values. The checks of the registers without reset follow: those fields no longer have a row, and the four-state runs no longer make them unknown at a reset.

diff --git a/rtl/dms_sorter.sv b/rtl/dms_sorter.sv
index 77ae654..7e008a0 100644
--- a/rtl/dms_sorter.sv
+++ b/rtl/dms_sorter.sv
@@ -58,9 +58,10 @@ module dms_sorter (
   assign low_in_mag   = merging ? high_mag[0] : res_mag_low;
 
   // The ring copies the first list at dwell end as a held crossing, so its
-  // entries stay on the ungated clock.
+  // entries stay on the ungated clock, and their fields have a reset.
   dms_sorter_insert #(
-    .GATE_ENTRIES (1'b0)
+    .GATE_ENTRIES  (1'b0),
+    .RESET_ENTRIES (1'b1)
   ) u_low (
     .scan_en  (scan_en),
     .clk      (clk),
diff --git a/rtl/dms_sorter_insert.sv b/rtl/dms_sorter_insert.sv
index 8538984..bb40291 100644
--- a/rtl/dms_sorter_insert.sv
+++ b/rtl/dms_sorter_insert.sv
@@ -1,6 +1,7 @@
 // One insertion unit of the sorter: eight entries in rank order, one result a cycle
 module dms_sorter_insert #(
-  parameter bit GATE_ENTRIES = 1'b1
+  parameter bit GATE_ENTRIES  = 1'b1,
+  parameter bit RESET_ENTRIES = 1'b0
 ) (
   input  logic              scan_en,
   input  logic              clk,
@@ -88,26 +89,57 @@ module dms_sorter_insert #(
     end
   end
 
-  always_ff @(posedge entries_clk) begin
+  // next entry fields
+  logic [7:0][4:0]  code_next;
+  logic [7:0][13:0] lag_next;
+  logic [7:0][23:0] mag_next;
+
+  always_comb begin
+    code_next = code;
+    lag_next  = lag;
+    mag_next  = mag;
     if (pop) begin
       for (int k = 0; k < 7; k++) begin
-        code[k] <= code[k + 1];
-        lag[k]  <= lag[k + 1];
-        mag[k]  <= mag[k + 1];
+        code_next[k] = code[k + 1];
+        lag_next[k]  = lag[k + 1];
+        mag_next[k]  = mag[k + 1];
       end
     end else begin
       for (int k = 0; k < 8; k++) begin
         if (place[k]) begin
-          code[k] <= in_code;
-          lag[k]  <= in_lag;
-          mag[k]  <= in_mag;
+          code_next[k] = in_code;
+          lag_next[k]  = in_lag;
+          mag_next[k]  = in_mag;
         end else if (move[k] && k > 0) begin
-          code[k] <= code[k - 1];
-          lag[k]  <= lag[k - 1];
-          mag[k]  <= mag[k - 1];
+          code_next[k] = code[k - 1];
+          lag_next[k]  = lag[k - 1];
+          mag_next[k]  = mag[k - 1];
         end
       end
     end
   end
 
+  // The ring copies every field of a listed unit's entries, valid or not, so
+  // there the fields are reset and a dwell that ends before its search shows
+  // zeros rather than their power-up values.
+  if (RESET_ENTRIES) begin : g_reset_fields
+    always_ff @(posedge entries_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        code <= '0;
+        lag  <= '0;
+        mag  <= '0;
+      end else begin
+        code <= code_next;
+        lag  <= lag_next;
+        mag  <= mag_next;
+      end
+    end
+  end else begin : g_plain_fields
+    always_ff @(posedge entries_clk) begin
+      code <= code_next;
+      lag  <= lag_next;
+      mag  <= mag_next;
+    end
+  end
+
 endmodule
diff --git a/tests/powerup/noreset_checks.sv b/tests/powerup/noreset_checks.sv
index a2f8a6d..50fee15 100644
--- a/tests/powerup/noreset_checks.sv
+++ b/tests/powerup/noreset_checks.sv
@@ -56,9 +56,6 @@ module noreset_checks;
     force u_corr.u_mag_high.square_re = 'x;
     force u_corr.u_mag_high.square_im = 'x;
     force u_corr.u_mag_high.out_mag = 'x;
-    force u_sorter.u_low.code = 'x;
-    force u_sorter.u_low.lag = 'x;
-    force u_sorter.u_low.mag = 'x;
     force u_sorter.u_high.code = 'x;
     force u_sorter.u_high.lag = 'x;
     force u_sorter.u_high.mag = 'x;
@@ -148,9 +145,6 @@ module noreset_checks;
     release u_corr.u_mag_high.square_re;
     release u_corr.u_mag_high.square_im;
     release u_corr.u_mag_high.out_mag;
-    release u_sorter.u_low.code;
-    release u_sorter.u_low.lag;
-    release u_sorter.u_low.mag;
     release u_sorter.u_high.code;
     release u_sorter.u_high.lag;
     release u_sorter.u_high.mag;
@@ -614,8 +608,7 @@ module noreset_checks;
     !$isunknown({u_ring.result, u_ring.est_cycles}) && valid_entries_known(u_ring.entry))
     else $error("NORESET a_ring_entry: a ring copy of RESULT, EST_CYCLES or a valid ENTRY is unknown");
 
-  // An entry that the sorter never filled is copied with the power-up values
-  // of its fields, which a read of ENTRY_i_A or ENTRY_i_B returns.
+  // Every field of an entry that the ring copies, valid or not, is known.
   a_ring_invalid_entry: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
     !$isunknown(u_ring.entry))
     else $error("NORESET a_ring_invalid_entry: an invalid ENTRY holds unknown fields");
diff --git a/tests/powerup/noreset_reasons.csv b/tests/powerup/noreset_reasons.csv
index 4e339f1..26f89d1 100644
--- a/tests/powerup/noreset_reasons.csv
+++ b/tests/powerup/noreset_reasons.csv
@@ -12,7 +12,6 @@ u_corr,bank,written before read,"Loaded with copy; the magnitude units read it o
 u_corr,lag_current res_lag,written before read,"lag_current loads with every start and res_lag with copy; the sorter takes res_lag only with res_valid (reset).",a_corr_lag
 u_corr,index_abs index_square res_index,written before read,"Shift with the drain and its two following cycles; each stage is read only with the magnitude stage valid of the same depth (reset).",a_corr_index
 u_corr,u_mag_low.* u_mag_high.*,written before read,"Each stage loads with its valid (reset), and out_mag is read only with out_valid.",a_corr_magnitude
-u_sorter,u_low.code u_low.lag u_low.mag,seen at a ring read,"The first unit's fields load with their valid bit like the second's, but the ring's ENTRY copy takes every entry, valid or not, so a dwell that ends before its search shows their power-up values in ENTRY. The ECO of release 1.4 gives them a reset.",a_ring_invalid_entry
 u_sorter,u_high.*,written before read,"An entry's code, lag and magnitude load when it is placed or moved with its valid bit (reset, cleared by clear); the compares and the merge read them only under valid.",a_sorter_entry
 u_capture,dividend remainder,written before read,"Loaded by cap_arm; the division and the phase match read them only while dividing or armed (both reset).",a_capture_divider
 u_capture,write_address write_data,written before read,"Loaded with take; u_mid is written only with write (reset), one edge later.",a_capture_write
