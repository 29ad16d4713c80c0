--- a/rtl/dm_tile.sv
+++ b/rtl/dm_tile.sv
@@ -82,6 +82,8 @@
   logic [LANES-1:0]       rx_pop_lane;
   logic [LANES-1:0]       rx_release_lane;
   logic                   rx_force_pending;
+  logic                   rx_force_word;
+  logic                   rx_force_word_next;
   logic                   rx_out_room;
   logic                   rx_in_valid_next;
   logic                   rx_next_stream;
@@ -286,14 +288,20 @@
   assign rx_in_valid_next = ~rx_in_ready | (rx_amp_valid & active) | (rx_in_valid & ~rx_issue);
   assign rx_retired_next = ~rx_issue & (rx_retired | rx_retire);
   assign rx_next_stream = rx_issue ? rx_issue_stream : rx_retire_stream;
-  // no release right after a retire, whose carry may still be writing its appended bits
-  assign rx_release_next = active & rx_force_pending & rx_out_room & ~rx_retire;
-  assign rx_retire_next = active & ~rx_retired_next & (&rx_lane_room) & ~rx_release_next;
+  // A pending force is released as soon as no retire ran in the cycle before, whose carry may still be
+  // writing its appended bits, without waiting for output room, and retires yield to it until then. From the
+  // release on, the forced word is the next word decided, never in the cycle after a retire, so a retire
+  // also yields after each cycle in which the forced word waits with output room. No other word is decided
+  // while the force waits, and a pulse that comes before the forced word is decided joins the force.
+  assign rx_release_next = active & rx_force_pending & ~rx_retire;
+  assign rx_force_word_next = rx_force_word | rx_release_next;
+  assign rx_retire_next = active & ~rx_retired_next & (&rx_lane_room) & ~rx_force_pending
+                        & ~(rx_force_word & rx_out_room);
   assign rx_issue_next = active & rx_in_valid_next & (rx_retired_next | rx_retire_next);
-  assign rx_pop_next = active & rx_out_room & (&rx_lane_settled | rx_force_pending);
+  assign rx_pop_next = active & rx_out_room & ((&rx_lane_settled & ~rx_force_pending & ~rx_force_word)
+                                              | (rx_force_word_next & ~rx_retire));
 
   // after clear the step in stage 2 stands for a finished block of stream B
-  // a force pulse waits for a free output port and releases, then sends one word
   always_ff @(posedge clk) begin
     if (clear) begin
       rx_retired <= 1'b1;
@@ -305,6 +313,7 @@
       rx_pop_lane <= '0;
       rx_release_lane <= '0;
       rx_force_pending <= 1'b0;
+      rx_force_word <= 1'b0;
     end else begin
       rx_retired <= rx_retired_next;
       rx_issue <= rx_issue_next;
@@ -314,7 +323,8 @@
       rx_retire_lane <= {LANES{rx_retire_next & rx_next_stream, rx_retire_next & ~rx_next_stream}};
       rx_pop_lane <= {LANES{rx_pop_next}};
       rx_release_lane <= {LANES{rx_release_next}};
-      rx_force_pending <= (rx_force_pending & ~rx_release_next) | rx_force_port;
+      rx_force_pending <= (rx_force_pending & ~rx_release_next) | (rx_force_port & ~rx_force_word_next);
+      rx_force_word <= rx_force_word_next & ~rx_pop_next;
     end
   end
 
