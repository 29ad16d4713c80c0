--- a/tb/dm_cluster_tb.sv
+++ b/tb/dm_cluster_tb.sv
@@ -86,8 +86,13 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // the cold start moves the first ring_clk edge against clk with +ring_delay_ns
+  real ring_delay_ns = 3.7;
+
   initial begin
-    #3.7;
+    if ($value$plusargs("ring_delay_ns=%f", ring_delay_ns)) begin
+    end
+    #(ring_delay_ns);
     forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
   end
 
@@ -2068,6 +2073,273 @@
     ring_write(ADDR_APPLY, 1);
   endtask
 
+  // Reload after rst_n, timed from the release to both input ports open. The block resets take three clk
+  // edges. A request set in the reset crosses the ring side's synchronizer and its toggle register, three
+  // ring_clk edges and up to a period of phase, and one more ring_clk period is allowed as margin. The toggle
+  // comes back through the clk side's synchronizer, the load, the enable and the ports' ready flops, six clk
+  // edges. The shaped path's power-up after rst_n ends well within this.
+  int reset_released_cycle = 0;
+  int reload_bound = 0;
+  int reload_slowest = 0;
+  int reload_cases = 0;
+  int reload_missed[$];
+
+  function automatic int reload_limit();
+    return 3 + int'($ceil(5.0 * RING_PERIOD_NS / period_ns)) + 6;
+  endfunction
+
+  // rst_n low for first_low clk periods from 'phase' clk periods after a ring_clk edge. With second_low above 0
+  // it is then high for gap periods and low again for second_low. The traffic resumes at the release.
+  task automatic reset_pulses(int first_low, int gap, int second_low, int phase);
+    @(posedge ring_clk);
+    #(phase * period_ns + 0.31);
+    rst_n = 1'b0;
+    in_reset = 1'b1;
+    framer_offer = 1'b0;
+    fec_offer = 1'b0;
+    fr_in_valid <= 1'b0;
+    fec_in_valid <= 1'b0;
+    #(first_low * period_ns - 0.05);
+    check_reset_outputs("at the end of rst_n");
+    check_epoch(current, 1'b0);
+    new_epoch(current.k, current.n, current.bypass, current.format64);
+    #0.05;
+    if (second_low > 0) begin
+      if (gap > 0) begin
+        rst_n = 1'b1;
+        #(gap * period_ns);
+        rst_n = 1'b0;
+      end
+      #(second_low * period_ns - 0.05);
+      check_reset_outputs("at the end of the second rst_n");
+      #0.05;
+    end
+    ports_closed = 1'b0;
+    rst_n = 1'b1;
+    reset_released_cycle = cycle;
+    ack_high_until = cycle + WAKE_RESET_CYCLES + WAKE_SETTLE_CYCLES;
+    resume_inputs();
+    @(negedge clk);
+    check_reset_outputs("in the first cycle after rst_n");
+    @(negedge clk);
+    in_reset = 1'b0;
+  endtask
+
+  // The applied set back in force with no new APPLY: both input ports open within the bound, then STATUS
+  // shows the reload done and CTRL, K and N read the applied set. A missed reload is applied again, so that
+  // the sweep goes on.
+  task automatic expect_reload(string what, int swept);
+    int status;
+    int control;
+    int k;
+    int n;
+    int taken;
+    reload_cases++;
+    while (fr_in_ready !== 1'b1 || fec_in_ready !== 1'b1) begin
+      if (cycle - reset_released_cycle > reload_bound) begin
+        ring_read(ADDR_STATUS, status);
+        ring_read(ADDR_CTRL, control);
+        ring_read(ADDR_K, k);
+        ring_read(ADDR_N, n);
+        error($sformatf("%s: no reload within %0d cycles of the release in cycle %0d: STATUS %02h CTRL %0d K %0d N %0d, fr_in_ready %b fec_in_ready %b, the applied set is CTRL %0d K %0d N %0d",
+                        what, reload_bound, reset_released_cycle, status, control, k, n, fr_in_ready, fec_in_ready,
+                        held_ctrl, held_k, held_n));
+        reload_missed.push_back(swept);
+        apply_config(held_ctrl, held_k, held_n);
+        wait_status(1, 1, $sformatf("%s, applied again", what));
+        return;
+      end
+      @(negedge clk);
+    end
+    taken = cycle - reset_released_cycle;
+    if (taken > reload_slowest) reload_slowest = taken;
+    for (int tries = 0; tries < 4; tries++) begin
+      ring_read(ADDR_STATUS, status);
+      if ((status & 'h21) == 'h01) break;
+    end
+    ring_read(ADDR_CTRL, control);
+    ring_read(ADDR_K, k);
+    ring_read(ADDR_N, n);
+    if ((status & 'h21) != 'h01 || control != held_ctrl || k != held_k || n != held_n) begin
+      error($sformatf("%s: STATUS %02h CTRL %0d K %0d N %0d after the ports opened %0d cycles after the release in cycle %0d, expected the datapath enabled with no reload pending and CTRL %0d K %0d N %0d",
+                      what, status, control, k, n, taken, reset_released_cycle, held_ctrl, held_k, held_n));
+    end
+  endtask
+
+  // missed cases, a run of neighbouring values as a range
+  task automatic reload_summary(string name, string unit);
+    string ranges;
+    int first;
+    $display("%s: %0d cases, slowest reload %0d cycles after the release, bound %0d", name, reload_cases, reload_slowest,
+             reload_bound);
+    if (reload_missed.size() > 0) begin
+      ranges = "";
+      first = 0;
+      for (int i = 1; i <= reload_missed.size(); i++) begin
+        if (i == reload_missed.size() || reload_missed[i] != reload_missed[i - 1] + 1) begin
+          if (i - 1 == first) ranges = {ranges, $sformatf(" %0d", reload_missed[first])};
+          else ranges = {ranges, $sformatf(" %0d-%0d", reload_missed[first], reload_missed[i - 1])};
+          first = i;
+        end
+      end
+      $display("%s: no reload in %0d of %0d cases, %s%s", name, reload_missed.size(), reload_cases, unit, ranges);
+    end
+    reload_cases = 0;
+    reload_slowest = 0;
+    reload_missed.delete();
+  endtask
+
+  // rst_n of first to last cycles in mid-traffic, every step on the bypass path and every shaped_step above 0
+  // on the shaped path, the release phase against ring_clk moving with the length
+  task automatic test_config_reload(int first, int last, int step, int shaped_step);
+    string path;
+    int k;
+    int n;
+    k = 200;
+    n = 112;
+    watchdog_cycles = cycle + 1000 * (last - first + 2);
+    reload_bound = reload_limit();
+    for (int shaped = 0; shaped < ((shaped_step > 0) ? 2 : 1); shaped++) begin
+      path = shaped ? "shaped" : "bypass";
+      enable_datapath(k, n, !shaped, 1'b0);
+      wait_fec_words(200);
+      for (int low = first; low <= last; low += shaped ? shaped_step : step) begin
+        reset_pulses(low, 0, 0, (low + 4 * shaped) % 9);
+        expect_reload($sformatf("config_reload: %s, rst_n of %0d cycles", path, low), low);
+        wait_fec_words(current.fec_out.size() + (shaped ? 2 * n : 40));
+      end
+      run_words(current.fr_in.size() + (shaped ? k + 24 : 100));
+      check_epoch(current, 1'b1);
+      reload_summary($sformatf("config_reload %s", path), "lengths");
+      disable_datapath(k, n, 0);
+    end
+    expect_no_miss("config_reload");
+  endtask
+
+  // two rst_n pulses of the minimum length, the second falling gap cycles after the first ends, with the
+  // steps and paths of test_config_reload
+  task automatic test_config_double(int first, int last, int step, int shaped_step);
+    string path;
+    int k;
+    int n;
+    k = 200;
+    n = 112;
+    watchdog_cycles = cycle + 2000 * (last - first + 2);
+    reload_bound = reload_limit();
+    for (int shaped = 0; shaped < ((shaped_step > 0) ? 2 : 1); shaped++) begin
+      path = shaped ? "shaped" : "bypass";
+      enable_datapath(k, n, !shaped, 1'b0);
+      wait_fec_words(200);
+      for (int gap = first; gap <= last; gap += shaped ? shaped_step : step) begin
+        reset_pulses(4, gap, 4, (gap + 4 * shaped) % 9);
+        expect_reload($sformatf("config_double: %s, second rst_n %0d cycles after the first", path, gap), gap);
+        wait_fec_words(current.fec_out.size() + (shaped ? 2 * n : 40));
+      end
+      run_words(current.fr_in.size() + (shaped ? k + 24 : 100));
+      check_epoch(current, 1'b1);
+      reload_summary($sformatf("config_double %s", path), "gaps");
+      disable_datapath(k, n, 0);
+    end
+    expect_no_miss("config_double");
+  endtask
+
+  // Cold start: both resets low from time 0 with nothing on the ring, rst_n released first. The RTL's
+  // assertions would judge the start state, so they stay off until the block resets have acted.
+  int cold_reset_cycles = 4;
+  int cold_ring_cycles = 4;
+  bit cold_watch = 1'b0;
+  bit cold_opened = 1'b0;
+
+  always @(negedge clk) begin
+    if (cold_watch && !cold_opened && (fr_in_ready !== 1'b0 || fec_in_ready !== 1'b0)) begin
+      cold_opened = 1'b1;
+      error($sformatf("cold_start: fr_in_ready %b fec_in_ready %b %0d cycles after rst_n rose, with nothing applied",
+                      fr_in_ready, fec_in_ready, cycle - reset_released_cycle));
+    end
+  end
+
+  task automatic cold_start_resets();
+    if ($value$plusargs("cold_reset_cycles=%d", cold_reset_cycles)) begin
+    end
+    if ($value$plusargs("cold_ring_cycles=%d", cold_ring_cycles)) begin
+    end
+    $assertoff;
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    pwr_iso_req = 1'b0;
+    fork
+      begin
+        repeat (cold_reset_cycles) @(posedge clk);
+        #(period_ns / 2.0 - 0.05);
+        check_reset_outputs("at the end of the cold start's rst_n");
+        cold_watch = 1'b1;
+        #0.05;
+        rst_n = 1'b1;
+        reset_released_cycle = cycle;
+        ack_high_until = cycle + WAKE_RESET_CYCLES + WAKE_SETTLE_CYCLES;
+        @(negedge clk);
+        @(negedge clk);
+        in_reset = 1'b0;
+        $asserton;
+      end
+      begin
+        repeat (cold_ring_cycles) @(posedge ring_clk);
+        while ($realtime < cold_ring_cycles * RING_PERIOD_NS) @(posedge ring_clk);
+        if (ring_out_valid !== 1'b0) error("ring_out_valid high during ring_rst_n");
+        #1.3;
+        ring_rst_n = 1'b1;
+        ring_wait(3);
+        ring_check = 1'b1;
+      end
+    join
+    $display("cold_start: rst_n for %0d clk cycles, released in cycle %0d, ring_rst_n for %0d ring_clk cycles, first ring_clk edge at %0.2f ns",
+             cold_reset_cycles, reset_released_cycle, cold_ring_cycles, ring_delay_ns + RING_PERIOD_NS / 2.0);
+  endtask
+
+  // inputs offered and no ready for watch_cycles, then the reset values in force, then an apply that runs
+  task automatic test_cold_start(int watch_cycles, int words);
+    int control;
+    int k;
+    int n;
+    int status;
+
+    // inputs offered from the release, no port open
+    remote_fec.delete();
+    repeat (64) remote_fec.push_back(random_word());
+    remote_source = 1'b1;
+    current.loopback = 1'b0;
+    resume_inputs();
+    while (cycle < reset_released_cycle + watch_cycles) @(posedge clk);
+    withdraw_inputs();
+    cold_watch = 1'b0;
+    remote_source = 1'b0;
+    if (current.fr_in.size() != 0 || current.fec_in.size() != 0) begin
+      error($sformatf("cold_start: %0d framer and %0d FEC words taken with nothing applied", current.fr_in.size(),
+                      current.fec_in.size()));
+    end
+
+    // reset values, read before any APPLY
+    ring_read(ADDR_CTRL, control);
+    ring_read(ADDR_K, k);
+    ring_read(ADDR_N, n);
+    ring_read(ADDR_STATUS, status);
+    $display("cold_start: CTRL %0d K %0d N %0d STATUS %02h in cycle %0d, nothing applied", control, k, n, status, cycle);
+    if (control != 0 || k != 192 || n != 108 || (status & 'h3f) != 0) begin
+      error($sformatf("cold_start: CTRL %0d K %0d N %0d STATUS %02h before any APPLY, expected CTRL 0 K 192 N 108 and STATUS 00 with the reload done",
+                      control, k, n, status));
+    end
+
+    // a datapath that opened with nothing applied would only confuse the apply below
+    if (errors > 0) finish_run();
+
+    // an apply, and traffic through it
+    ports_closed = 1'b1;
+    enable_datapath(200, 112, 1'b1, 1'b1);
+    run_words(words);
+    check_epoch(current, 1'b1);
+    disable_datapath(200, 112, 6);
+  endtask
+
   initial begin
     if (!SIZES_MATCH) begin
       $display("error: bench sizes LANES %0d TILES %0d TX_DEPTH %0d RX_DEPTH %0d STALL_LIMIT %0d, the RTL has %0d %0d %0d %0d %0d",
@@ -2084,7 +2356,8 @@
     current = new(0, 192, 108, 1'b0, 1'b0);
     previous = current;
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
-    power_on();
+    if (test_name == "cold_start" || test_name == "config") cold_start_resets();
+    else power_on();
 
     case (test_name)
       "workload": test_workload();
@@ -2105,6 +2378,22 @@
         test_clamp_reset();
         test_enable_powerdown();
       end
+      "config_reload": test_config_reload(4, 230, 1, 8);
+      "config_double": test_config_double(0, 48, 1, 4);
+      "cold_start": test_cold_start(3000, 150);
+      // the configuration's reset tests, short, in one run
+      "config": begin
+        test_cold_start(400, 60);
+        test_config_reload(30, 230, 50, 0);
+        test_config_double(0, 48, 6, 0);
+      end
+      // the resets test and the short reload sweeps, in one run of the twelve that sign-off takes
+      "resets_config": begin
+        test_resets();
+        disable_datapath(200, 112, 0);
+        test_config_reload(30, 230, 50, 0);
+        test_config_double(0, 48, 6, 0);
+      end
       default: error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
