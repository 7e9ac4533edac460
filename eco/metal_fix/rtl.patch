--- a/rtl/sarnen_cpr.sv
+++ b/rtl/sarnen_cpr.sv
@@ -153,7 +153,7 @@
   cpr_snapshot u_snapshot (
     .clk       (core_clock),
     .reset     (rst_local),
-    .take      (snapshot_take),
+    .take      (snapshot_take | restart_local),
     .estimate  (estimate),
     .adv_count (advance_count),
     .address   (read_address),
--- a/eco/snapshot/rtl/cpr_snapshot.sv
+++ b/eco/snapshot/rtl/cpr_snapshot.sv
@@ -24,7 +24,7 @@
   logic [3:0][31:0]              estimate_word;
   logic [3:0]                    revision;
 
-  cpr_revision #(.VALUE(4'd1)) u_revision (
+  cpr_revision #(.VALUE(4'd2)) u_revision (
     .value (revision)
   );
 
