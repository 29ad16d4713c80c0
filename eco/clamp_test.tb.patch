--- a/tb/dm_cluster_tb.sv
+++ b/tb/dm_cluster_tb.sv
@@ -1655,6 +1655,70 @@
     remote_source = 1'b0;
   endtask
 
+  // rst_n stops the tile clocks a cycle before it sets the clamps, so tiles freeze active and mid-block.
+  // A tile frozen on a step with an overflow event holds stat_rx_overflow high, and only its clamp keeps
+  // that from the overflow count, which counts again once rst_n ends. Every block's first step carries an
+  // event in every lane (codes 3 at k = 17, n = 9), and rst_n falls at each of 2n + 4 cycles after a block
+  // boundary. With no FEC word after rst_n, the count must read 0 once power-up and reload have ended.
+  task automatic test_clamp_reset();
+    int k;
+    int n;
+    int blocks;
+    int data;
+    word_t word;
+    k = 17;
+    n = 9;
+    blocks = 3;
+    enable_datapath(k, n, 1'b0, 1'b0);
+    framer_offer = 1'b0;
+    remote_source = 1'b1;
+    for (int offset = 0; offset < 2 * n + 4; offset++) begin
+      remote_fec.delete();
+      for (int f = 0; f < 2 * n * (blocks + 4); f++) begin
+        word = random_word();
+        if (f % (2 * n) < 2) word = '1;
+        remote_fec.push_back(word);
+      end
+      current.loopback = 1'b0;
+      current.roundtrip = 1'b0;
+      current.exact_drain = 1'b0;
+      fec_offer = 1'b1;
+      while (current.fec_in.size() < 2 * n * blocks) @(posedge clk);
+      repeat (offset) @(posedge clk);
+      #0.31;
+      if (current.rx_model.event_words == 0) error("no overflow event in the words before rst_n");
+      $display("cycle %0d: rst_n in mid-traffic, %0d cycles after the boundary of block %0d", cycle, offset, blocks);
+
+      // rst_n for four clk periods, as clk_reset but at a chosen clk edge; the datapath comes back
+      // reloaded, with no input
+      rst_n = 1'b0;
+      in_reset = 1'b1;
+      fec_offer = 1'b0;
+      fec_in_valid <= 1'b0;
+      #(4 * period_ns - 0.05);
+      check_reset_outputs("at the end of rst_n");
+      check_epoch(current, 1'b0);
+      new_epoch(current.k, current.n, current.bypass, current.format64);
+      #0.05;
+      rst_n = 1'b1;
+      ack_high_until = cycle + WAKE_RESET_CYCLES + WAKE_SETTLE_CYCLES;
+      @(negedge clk);
+      check_reset_outputs("in the first cycle after rst_n");
+      @(negedge clk);
+      in_reset = 1'b0;
+
+      // enabled, powered up with the clamps open and the reload done
+      wait_status('h39, 'h01, "power-up and reload after rst_n");
+      ring_read(ADDR_RX_OVERFLOW, data);
+      if (data != 0) begin
+        error($sformatf("RX_OVERFLOW reads %0d after rst_n at %0d cycles after a block boundary, with no FEC word since (a tile stopped by rst_n counted past its clamp)",
+                        data, offset));
+      end
+    end
+    remote_source = 1'b0;
+    expect_no_miss("clamp_reset");
+  endtask
+
   // the enable write alone, for a datapath that must wait
   task automatic enable_request_only(int k, int n);
     ring_write(ADDR_K, k);
@@ -1694,6 +1758,7 @@
       "corrupt": test_corrupt();
       "ring": test_ring();
       "reenable": test_reenable();
+      "clamp_reset": test_clamp_reset();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
