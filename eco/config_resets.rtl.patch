diff -ru a/rtl/dm_cluster.sv b/rtl/dm_cluster.sv
--- a/rtl/dm_cluster.sv
+++ b/rtl/dm_cluster.sv
@@ -327,7 +327,7 @@
     .held_k(held_k),
     .held_n(held_n),
     .apply_toggle(apply_toggle),
-    .ring_reset_n(ring_reset_n_synced),
+    .ring_reset_n(ring_rst_n),
     .reload_request(reload_request),
     .snapshot_control(snapshot_control),
     .snapshot_k(snapshot_k),
diff -ru a/rtl/dm_config.sv b/rtl/dm_config.sv
--- a/rtl/dm_config.sv
+++ b/rtl/dm_config.sv
@@ -39,7 +39,6 @@
   localparam logic [N_BITS-1:0] RESET_N = N_BITS'(108);
 
   logic              request_synced;
-  logic              request_answered;
   logic              answer;
   logic              apply;
   logic              supported;
@@ -103,21 +102,21 @@
     end
   end
 
-  // a reload request after rst_n is answered by a toggle over unchanged held values
+  // The reload request after rst_n is answered by a toggle over unchanged held values in every cycle in which
+  // the synchronized request is high, so that an answer that meets the clk side's reset and is dropped there is
+  // followed by another until the clk side has loaded and withdrawn its request.
   dm_sync u_request_sync (
     .clk(ring_clk),
     .d(reload_request),
     .q(request_synced)
   );
 
-  assign answer = request_synced & ~request_answered;
+  assign answer = request_synced;
 
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
-      request_answered <= 1'b0;
       apply_toggle <= 1'b0;
     end else begin
-      request_answered <= request_synced;
       apply_toggle <= apply_toggle ^ (accept | answer);
     end
   end
diff -ru a/rtl/dm_config_clk.sv b/rtl/dm_config_clk.sv
--- a/rtl/dm_config_clk.sv
+++ b/rtl/dm_config_clk.sv
@@ -93,7 +93,10 @@
     .q(ack_synced)
   );
 
-  // toggle edges are ignored during either reset
+  // Toggle edges are ignored during either reset. The ring reset is taken from the pin, so that the toggle and
+  // the held values are distrusted from two clk edges after ring_rst_n falls, before the ring domain's own
+  // synchronizer has acted, and until the pin rises, when the ring domain has been reset for the pin's minimum
+  // low time. A toggle ignored during rst_n is followed by another while the reload request stands.
   assign apply_seen = ~reset & ring_running & (toggle_synced != toggle_reference);
 
   always_ff @(posedge clk) begin
