diff -ruN a/tb/dm_ref_pkg.sv b/tb/dm_ref_pkg.sv
--- a/tb/dm_ref_pkg.sv	2026-12-24 15:23:59.409599438 +0000
+++ b/tb/dm_ref_pkg.sv	2026-12-24 15:23:59.411798124 +0000
@@ -348,6 +348,49 @@
       return 1'b0;
     endfunction
 
+    // a step's carry and shifted-out bits, the state left as it is
+    function void probe(bit [1:0] code, output bit carry, output int shift, output bit [3:0] bits);
+      int split[5];
+      int width;
+      int sum;
+      if (flush || flush_due(m, n - step, k)) begin
+        shift = 2;
+        sum = low + (int'(code) << 14);
+      end else begin
+        split[0] = 0;
+        split[1] = split_point((range >> 9) & 63, 1);
+        split[2] = split_point((range >> 9) & 63, 2);
+        split[3] = split_point((range >> 9) & 63, 3);
+        split[4] = range;
+        width = split[code + 1] - split[code];
+        shift = 15 - leading_one(width);
+        sum = low + split[code];
+      end
+      carry = sum[16];
+      bits = '0;
+      for (int i = 0; i < shift; i++) bits[i] = sum[15 - i];
+    endfunction
+
+    function dm_dematcher copy();
+      dm_dematcher twin;
+      twin = new(k, n);
+      twin.low = low;
+      twin.range = range;
+      twin.m = m;
+      twin.step = step;
+      twin.block = block;
+      twin.position = position;
+      twin.flush = flush;
+      twin.held = held;
+      twin.settled = settled;
+      twin.unsettled = unsettled;
+      twin.block_base = block_base;
+      twin.steps_with_event = steps_with_event;
+      twin.stamp = stamp;
+      twin.settled_stamp = settled_stamp;
+      return twin;
+    endfunction
+
     // force: the run is released as if no carry came
     function void release_run();
       settle_run();
@@ -580,6 +623,10 @@
     int words;
     int event_words;
     int owed[int];
+    bit forced_bits[int];
+    int forced_settled;
+    int forced_unsettled;
+    int forced_owed;
 
     function new(int k, int n, int lanes, bit whiten);
       this.k = k;
@@ -637,6 +684,43 @@
       end
     endfunction
 
+    // release of a pending force: streams with no settled bit for word 'index' or later
+    function bit [63:0] release_streams(int index);
+      bit [63:0] released;
+      released = '0;
+      foreach (streams[i]) begin
+        if (streams[i].settled.size() <= index) begin
+          streams[i].release_run();
+          released[i] = 1'b1;
+        end
+      end
+      return released;
+    endfunction
+
+    // the forced word takes each stream's stored bit for its place as it stands, settled or not, or a 0
+    // that the stream owes
+    function void take_forced(int index);
+      int stored;
+      foreach (streams[i]) begin
+        stored = streams[i].settled.size() + streams[i].unsettled.size();
+        if (index < streams[i].settled.size()) begin
+          forced_bits[index * 1024 + i] = streams[i].settled[index];
+          forced_settled++;
+        end else if (index < stored) begin
+          forced_bits[index * 1024 + i] = streams[i].unsettled[index - streams[i].settled.size()];
+          forced_unsettled++;
+        end else begin
+          forced_bits[index * 1024 + i] = 1'b0;
+          forced_owed++;
+        end
+      end
+    endfunction
+
+    // bits written so far, settled or not
+    function int stored_bits(int stream_index);
+      return streams[stream_index].settled.size() + streams[stream_index].unsettled.size();
+    endfunction
+
     // input word whose step settled bit 'index' of the last stream to settle it
     function int settled_by(int index);
       int latest;
@@ -653,6 +737,9 @@
       foreach (owed[key]) begin
         if (key / 1024 + 1 > least) least = key / 1024 + 1;
       end
+      foreach (forced_bits[key]) begin
+        if (key / 1024 + 1 > least) least = key / 1024 + 1;
+      end
       return least;
     endfunction
 
@@ -661,6 +748,7 @@
       bits = '0;
       for (int i = 0; i < 2 * lanes; i++) begin
         if (owed.exists(index * 1024 + i)) bits[i] = 1'b0;
+        else if (forced_bits.exists(index * 1024 + i)) bits[i] = forced_bits[index * 1024 + i];
         else if (index < streams[i].settled.size()) bits[i] = streams[i].settled[index];
       end
       if (whiten) bits = bits ^ whitening_word(index % k);
@@ -668,6 +756,257 @@
     endfunction
   endclass
 
+  // one force in the receive timing model, cycles in the bench's numbering
+  class dm_rx_force_record;
+    int pulse_cycle;
+    int release_cycle;
+    int decide_cycle;
+    int forced_index;
+    int steps_before_release;
+    int released_streams;
+    bit [63:0] released_mask;
+    bit room_at_release;
+    int joined;
+    bit cleared;
+  endclass
+
+  // The tile's receive part cycle by cycle, driven by the transfers seen at its ports. The dematcher
+  // streams step in the cycle in which the tile's second stage runs, so that a force's release and
+  // forced word land where the tile must put them.
+  class dm_rx_timing;
+    dm_rx_model model;
+    int lanes;
+    int depth;
+    int cycle;
+    bit armed;
+
+    // input register and stages
+    word_t input_words[$];
+    bit first_takes;
+    bit stage_full;
+    word_t stage_word;
+    bit stage_steps;
+    int steps;
+
+    // output register
+    int out_count;
+    bit entering;
+    bit entering_forced;
+    int entering_index;
+    int decided;
+    int entered;
+
+    // force
+    bit pulse_seen;
+    bit release_pending;
+    bit word_pending;
+    int pulse_cycle;
+    int release_cycle;
+    int forced_index;
+    dm_rx_force_record current;
+    dm_rx_force_record records[$];
+    int forces;
+    int joins;
+    int joins_before_release;
+    int chained;
+    int forced_words;
+    int cleared;
+    int yields;
+
+    function new(dm_rx_model model, int lanes, int depth);
+      this.model = model;
+      this.lanes = lanes;
+      this.depth = depth;
+      cycle = 0;
+      forces = 0;
+      joins = 0;
+      joins_before_release = 0;
+      chained = 0;
+      forced_words = 0;
+      cleared = 0;
+      yields = 0;
+      steps = 0;
+      decided = 0;
+      entered = 0;
+      release_pending = 1'b0;
+      word_pending = 1'b0;
+      clear();
+    endfunction
+
+    // enable low or reset
+    function void clear();
+      if (word_pending || release_pending) begin
+        cleared++;
+        current.cleared = 1'b1;
+      end
+      armed = 1'b0;
+      input_words.delete();
+      first_takes = 1'b0;
+      stage_full = 1'b0;
+      stage_steps = 1'b0;
+      out_count = 0;
+      entering = 1'b0;
+      entering_forced = 1'b0;
+      pulse_seen = 1'b0;
+      release_pending = 1'b0;
+      word_pending = 1'b0;
+    endfunction
+
+    function bit settled_for(int index);
+      foreach (model.streams[i]) begin
+        if (model.streams[i].settled.size() < index + 1) return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
+    function bit room_for_step(int word_index);
+      int s;
+      s = word_index % 2;
+      for (int l = 0; l < lanes; l++) begin
+        if (model.stored_bits(2 * l + s) - entered > depth - 4) return 1'b0;
+      end
+      return 1'b1;
+    endfunction
+
+    // One cycle. The tile's decisions for the next cycle are taken from the state in this one, and
+    // the step of this cycle counts from the next. Returns the first port that differs, or "".
+    function string tick(int bench_cycle, bit active, bit amp_transfer, word_t amp_word, bit bits_transfer,
+                         bit force_high, bit ready_seen, bit valid_seen);
+      string problem;
+      bit room_out;
+      bit next_full;
+      word_t next_word;
+      bit next_steps;
+      bit next_takes;
+      bit step_blocked;
+      bit enter_next;
+      bit enter_forced;
+      int waiting;
+      bit release_now;
+      dm_rx_force_record releasing;
+      int releasing_index;
+      problem = "";
+      cycle = bench_cycle;
+      if (!active) begin
+        clear();
+        return problem;
+      end
+
+      // ports against the registers
+      if (!armed && amp_transfer) armed = 1'b1;
+      if (armed && ready_seen != (input_words.size() <= 1)) begin
+        problem = $sformatf("rx_amp_ready %b, the model's input register holds %0d words", ready_seen, input_words.size());
+      end
+      if (armed && valid_seen != (out_count > 0)) begin
+        problem = $sformatf("rx_bits_valid %b, the model's output register holds %0d words", valid_seen, out_count);
+      end
+
+      // forced word entering with the bits stored by now
+      if (entering && entering_forced) model.take_forced(entering_index);
+      release_now = release_pending && cycle == release_cycle;
+      releasing = current;
+      releasing_index = forced_index;
+
+      // pulse held in the force register
+      if (pulse_seen) begin
+        if (word_pending) begin
+          joins++;
+          current.joined++;
+          if (release_pending) joins_before_release++;
+        end else begin
+          forces++;
+          chained += int'(release_pending);
+          current = new();
+          current.pulse_cycle = cycle;
+          current.release_cycle = -1;
+          current.decide_cycle = -1;
+          current.joined = 0;
+          current.cleared = 1'b0;
+          records.push_back(current);
+          word_pending = 1'b1;
+          release_pending = 1'b1;
+          pulse_cycle = cycle;
+          release_cycle = -1;
+        end
+      end
+      pulse_seen = force_high;
+      if (word_pending && release_cycle < 0 && cycle == pulse_cycle + 1) begin
+        release_cycle = stage_steps ? cycle + 2 : cycle + 1;
+        current.release_cycle = release_cycle;
+      end
+
+      // output register
+      room_out = out_count == 0 || bits_transfer || (out_count <= 1 && !entering);
+      enter_next = 1'b0;
+      enter_forced = 1'b0;
+      if (word_pending && cycle > pulse_cycle) begin
+        if (cycle >= release_cycle - 1 && room_out && !stage_steps) begin
+          enter_next = 1'b1;
+          enter_forced = 1'b1;
+        end
+      end else if (room_out && settled_for(decided)) begin
+        enter_next = 1'b1;
+      end
+
+      // second and first stage
+      next_full = first_takes || (stage_full && !stage_steps);
+      next_word = first_takes ? input_words[0] : stage_word;
+      step_blocked = 1'b0;
+      if ((word_pending || release_pending) && cycle + 1 >= pulse_cycle + 2 && (release_cycle < 0 || cycle + 1 <= release_cycle)) begin
+        step_blocked = 1'b1;
+      end
+      if (word_pending && cycle > pulse_cycle && cycle >= release_cycle && room_out) begin
+        step_blocked = 1'b1;
+        yields++;
+      end
+      next_steps = next_full && !step_blocked && room_for_step(steps + int'(stage_steps));
+      waiting = input_words.size() - int'(first_takes) + int'(amp_transfer);
+      next_takes = waiting > 0 && (!next_full || next_steps);
+
+      // effects of this cycle
+      if (bits_transfer) out_count--;
+      if (entering) begin
+        out_count++;
+        entered++;
+      end
+      if (first_takes) void'(input_words.pop_front());
+      if (amp_transfer) input_words.push_back(amp_word);
+      if (stage_steps) begin
+        void'(model.add_word(stage_word));
+        steps++;
+      end
+      // a pulse registered in the release cycle starts a new force after this release
+      if (release_now) begin
+        releasing.steps_before_release = steps;
+        releasing.released_mask = model.release_streams(releasing_index);
+        releasing.released_streams = $countones(releasing.released_mask);
+        releasing.room_at_release = room_for_step(steps) && room_for_step(steps + 1);
+        if (releasing == current) release_pending = 1'b0;
+      end
+      if (cycle == pulse_cycle && word_pending) begin
+        forced_index = decided + int'(enter_next);
+        current.forced_index = forced_index;
+      end
+      entering = enter_next;
+      entering_forced = enter_forced;
+      if (enter_next) begin
+        entering_index = decided;
+        decided++;
+      end
+      if (enter_forced) begin
+        if (entering_index != forced_index) problem = $sformatf("forced word %0d decided as word %0d", forced_index, entering_index);
+        forced_words++;
+        current.decide_cycle = cycle;
+        word_pending = 1'b0;
+      end
+      stage_full = next_full;
+      stage_word = next_word;
+      stage_steps = next_steps;
+      first_takes = next_takes;
+      return problem;
+    endfunction
+  endclass
+
 `endif
 
 endpackage
diff -ruN a/tb/dm_tile_tb.sv b/tb/dm_tile_tb.sv
--- a/tb/dm_tile_tb.sv	2026-12-24 15:23:59.409665582 +0000
+++ b/tb/dm_tile_tb.sv	2026-12-24 15:23:59.411884526 +0000
@@ -117,6 +117,15 @@
   dm_tx_model tx_model;
   dm_rx_model rx_model;
 
+  // receive timing model, which steps rx_model in the tile's second-stage cycles
+  bit rx_timed = 1'b0;
+  dm_rx_timing rx_timing;
+  int timing_mismatches = 0;
+  bit timing_compare = 1'b1;
+  bit rx_ready_at[int];
+  bit rx_valid_at[int];
+  int rx_force_cycles[$];
+
   // output hold rule
   bit tx_amp_pending = 1'b0;
   logic [TILE_BITS-1:0] tx_amp_pending_data = '0;
@@ -136,6 +145,7 @@
   always @(posedge clk) begin
     int stored_least;
     int stored_most;
+    string timing_problem;
     cycle = cycle + 1;
 
     if (!in_reset && $isunknown({tx_bits_ready, tx_amp_valid, rx_amp_ready, rx_bits_valid, stat_rx_overflow})) begin
@@ -175,12 +185,28 @@
     if (rx_amp_valid && rx_amp_ready === 1'b1) begin
       rx_in.push_back(word_t'(rx_amp_data));
       rx_in_cycle.push_back(cycle);
-      void'(rx_model.add_word(word_t'(rx_amp_data)));
-      rx_model.stored_range(stored_least, stored_most);
-      rx_stored_least.push_back(stored_least);
-      rx_stored_most.push_back(stored_most);
+      if (!rx_timed) begin
+        void'(rx_model.add_word(word_t'(rx_amp_data)));
+        rx_model.stored_range(stored_least, stored_most);
+        rx_stored_least.push_back(stored_least);
+        rx_stored_most.push_back(stored_most);
+      end
       last_transfer_cycle = cycle;
     end
+    if (rx_timed) begin
+      rx_ready_at[cycle] = rx_bits_ready === 1'b1;
+      rx_valid_at[cycle] = rx_amp_valid === 1'b1;
+      if (cfg_rx_force === 1'b1) rx_force_cycles.push_back(cycle);
+      timing_problem = rx_timing.tick(cycle, cfg_enable === 1'b1 && rst_n === 1'b1 && !in_reset,
+                                      rx_amp_valid === 1'b1 && rx_amp_ready === 1'b1, word_t'(rx_amp_data),
+                                      rx_bits_valid === 1'b1 && rx_bits_ready === 1'b1, cfg_rx_force === 1'b1,
+                                      rx_amp_ready === 1'b1, rx_bits_valid === 1'b1);
+      if (timing_problem != "" && timing_compare) begin
+        timing_mismatches++;
+        if (timing_mismatches == 1) error($sformatf("epoch %0d: receive timing: %s; %0d words out, %0d decided by the model; %s", epoch, timing_problem,
+                                                    rx_out.size() + int'(rx_bits_valid === 1'b1 && rx_bits_ready === 1'b1), rx_timing.decided, last_force()));
+      end
+    end
 
     if (!tx_bits_valid || tx_bits_ready === 1'b1) begin
       if (traffic && tx_budget != 0 && chance(tx_valid_percent)) begin
@@ -293,6 +319,19 @@
     rx_budget = -1;
     tx_model = new(k, n, LANES, 1'b0);
     rx_model = new(k, n, LANES, 1'b0);
+    rx_timing = new(rx_model, LANES, RX_DEPTH);
+    rx_force_cycles.delete();
+    rx_ready_at.delete();
+    rx_valid_at.delete();
+    timing_mismatches = 0;
+  endfunction
+
+  function automatic string last_force();
+    dm_rx_force_record f;
+    if (rx_timing.records.size() == 0) return "no force yet";
+    f = rx_timing.records[$];
+    return $sformatf("last force: cfg_rx_force high at cycle %0d, registered at %0d, release at %0d, forced word %0d decided at %0d",
+                     f.pulse_cycle - 1, f.pulse_cycle, f.release_cycle, f.forced_index, f.decide_cycle);
   endfunction
 
   // a new block phase, k and n set while the enable is low
@@ -1028,6 +1067,526 @@
     check_epoch(1'b1);
   endtask
 
+  // receive force order
+
+  task automatic start_timed_epoch(int k, int n);
+    rx_timed = 1'b1;
+    start_epoch(k, n);
+    roundtrip = 1'b0;
+    loopback = 1'b0;
+    tx_budget = 0;
+    rx_ready_percent = 100;
+    rx_valid_percent = 100;
+  endtask
+
+  // matcher amplitudes of random bits
+  task automatic matcher_source(int blocks);
+    dm_tx_model source;
+    word_t words[$];
+    source = new(epoch_k, epoch_n, LANES, 1'b0);
+    for (int i = 0; i < blocks * epoch_k + 24; i++) source.add_word(word_t'(TILE_BITS'($urandom)));
+    source.amplitudes(words);
+    foreach (words[f]) rx_source.push_back(words[f]);
+  endtask
+
+  // cfg_rx_force high in the cycles given, counted from the next one
+  task automatic rx_pulses(int offsets[$]);
+    int last;
+    bit high;
+    last = 0;
+    foreach (offsets[i]) if (offsets[i] > last) last = offsets[i];
+    for (int t = 0; t <= last; t++) begin
+      @(negedge clk);
+      high = 1'b0;
+      foreach (offsets[i]) if (offsets[i] == t) high = 1'b1;
+      cfg_rx_force = high;
+    end
+    @(negedge clk);
+    cfg_rx_force = 1'b0;
+  endtask
+
+  task automatic wait_in(int count);
+    while (rx_in.size() < count) @(negedge clk);
+  endtask
+
+  function automatic bit ready_over(int first, int last);
+    for (int c = first; c <= last; c++) begin
+      if (!rx_ready_at.exists(c) || !rx_ready_at[c]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic bit valid_over(int first, int last);
+    for (int c = first; c <= last; c++) begin
+      if (!rx_valid_at.exists(c) || !rx_valid_at[c]) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  int held_checked;
+  int bound_checked;
+  int gap_checked;
+
+  // Every force against the ports: one forced word each, the forced word out within four cycles of
+  // the registered pulse when rx_bits_ready stays high, input transfers stopped for at most three
+  // cycles in a row at full rate, and for the forces listed in 'held', input transfers resumed before
+  // the forced word left.
+
+  function automatic void check_force_records(int held[$]);
+    bit taken[int];
+    int gap;
+    int longest;
+    int resumed;
+    bit flowing;
+    int late_words;
+    int phases[3];
+    dm_rx_force_record f;
+    foreach (rx_in_cycle[i]) taken[rx_in_cycle[i]] = 1'b1;
+    held_checked = 0;
+    bound_checked = 0;
+    gap_checked = 0;
+    if (rx_timing.forces + rx_timing.joins != rx_force_cycles.size()) begin
+      error($sformatf("epoch %0d: %0d pulses applied, the model registered %0d forces and %0d joins", epoch, rx_force_cycles.size(), rx_timing.forces, rx_timing.joins));
+    end
+    if (rx_timing.forced_words != rx_timing.forces - rx_timing.cleared) begin
+      error($sformatf("epoch %0d: %0d forces, %0d cleared, %0d forced words", epoch, rx_timing.forces, rx_timing.cleared, rx_timing.forced_words));
+    end
+    late_words = 0;
+    phases = '{default: 0};
+    foreach (rx_timing.records[i]) begin
+      f = rx_timing.records[i];
+      if (f.cleared) continue;
+      late_words += int'(f.decide_cycle >= f.release_cycle);
+      if (f.release_cycle == f.pulse_cycle + 2) phases[0]++;
+      else phases[1 + (f.steps_before_release - 1) % 2]++;
+      if (f.release_cycle - f.pulse_cycle < 2 || f.release_cycle - f.pulse_cycle > 3) begin
+        error($sformatf("epoch %0d: force at cycle %0d released at %0d", epoch, f.pulse_cycle, f.release_cycle));
+      end
+      if (f.forced_index >= rx_out.size()) begin
+        error($sformatf("epoch %0d: forced word %0d of the force at cycle %0d never left (%0d words out)", epoch, f.forced_index, f.pulse_cycle, rx_out.size()));
+        continue;
+      end
+      bound_checked += int'(ready_over(f.pulse_cycle - 3, f.pulse_cycle + 4));
+      if (ready_over(f.pulse_cycle - 3, f.pulse_cycle + 4) && rx_out_cycle[f.forced_index] > f.pulse_cycle + 4) begin
+        error($sformatf("epoch %0d: forced word %0d of the force at cycle %0d left at %0d, with rx_bits_ready high", epoch, f.forced_index, f.pulse_cycle, rx_out_cycle[f.forced_index]));
+      end
+      flowing = 1'b1;
+      for (int c = f.pulse_cycle - 8; c < f.pulse_cycle; c++) flowing = flowing && taken.exists(c);
+      if (flowing && ready_over(f.pulse_cycle - 3, f.pulse_cycle + 12) && valid_over(f.pulse_cycle - 3, f.pulse_cycle + 12)) begin
+        gap_checked++;
+        gap = 0;
+        longest = 0;
+        for (int c = f.pulse_cycle; c <= f.pulse_cycle + 12; c++) begin
+          gap = taken.exists(c) ? 0 : gap + 1;
+          if (gap > longest) longest = gap;
+        end
+        if (longest > 3) error($sformatf("epoch %0d: rx_amp stopped for %0d cycles after the force at cycle %0d", epoch, longest, f.pulse_cycle));
+      end
+      foreach (held[h]) begin
+        if (held[h] + 1 != f.pulse_cycle || !f.room_at_release) continue;
+        held_checked++;
+        if (!valid_over(f.pulse_cycle, rx_out_cycle[f.forced_index])) begin
+          error($sformatf("epoch %0d: force at cycle %0d: rx_amp_valid fell while its word waited", epoch, f.pulse_cycle));
+        end
+        resumed = 0;
+        for (int c = f.release_cycle + 1; c < rx_out_cycle[f.forced_index]; c++) resumed += int'(taken.exists(c));
+        if (resumed == 0) begin
+          error($sformatf("epoch %0d: force at cycle %0d met a full output, and no rx_amp word moved from its release at %0d to its word at %0d", epoch, f.pulse_cycle, f.release_cycle, rx_out_cycle[f.forced_index]));
+        end
+      end
+    end
+    $display("epoch %0d: %0d forces, %0d joined pulses, %0d cleared, %0d forced words, %0d yields, %0d of %0d forces on a full output with room for steps",
+             epoch, rx_timing.forces, rx_timing.joins, rx_timing.cleared, rx_timing.forced_words, rx_timing.yields, held_checked, held.size());
+    $display("epoch %0d: releases at p + 2 %0d, at p + 3 after a step of stream A %0d, of stream B %0d; %0d pulses joined before the release, %0d after, %0d new forces in a release cycle",
+             epoch, phases[0], phases[1], phases[2], rx_timing.joins_before_release, rx_timing.joins - rx_timing.joins_before_release, rx_timing.chained);
+    $display("epoch %0d: forced bits %0d settled, %0d unsettled, %0d owed; %0d forced words decided after the release; %0d word bounds and %0d input gaps checked",
+             epoch, rx_model.forced_settled, rx_model.forced_unsettled, rx_model.forced_owed, late_words, bound_checked, gap_checked);
+    if (held.size() > 0 && held_checked == 0) error($sformatf("epoch %0d: no force met a full output with room for steps", epoch));
+    if (timing_mismatches > 0) error($sformatf("epoch %0d: the ports left the receive timing model in %0d cycles", epoch, timing_mismatches));
+  endfunction
+
+  task automatic drain_timed(int held[$]);
+    while (rx_source.size() > 0 || rx_amp_valid) @(posedge clk);
+    rx_ready_percent = 100;
+    wait_quiet(60);
+    check_force_records(held);
+    check_epoch(1'b1);
+  endtask
+
+  // forces in every phase of a step pair, around output back-pressure, and second pulses
+  task automatic force_sweep(int k, int n);
+    int held[$];
+    start_timed_epoch(k, n);
+    matcher_source(2600 / (2 * n) + 4);
+    wait_in(40);
+
+    // output ready
+    for (int o = 0; o < 8; o++) begin
+      wait_in(rx_in.size() + 17 + o);
+      rx_pulses('{0});
+    end
+
+    // output full: the release and the steps go on, and the word waits for room
+    for (int hold = 0; hold < 10; hold++) begin
+      wait_in(rx_in.size() + 20 + hold % 2);
+      rx_ready_percent = 0;
+      wait_cycles(6);
+      rx_pulses('{0});
+      if (hold >= 4) held.push_back(rx_force_cycles[$]);
+      wait_cycles(2 + hold);
+      rx_ready_percent = 100;
+    end
+
+    // output ready half the time
+    rx_ready_percent = 50;
+    for (int o = 0; o < 8; o++) begin
+      wait_in(rx_in.size() + 17 + o);
+      rx_pulses('{0});
+    end
+    rx_ready_percent = 100;
+
+    // single words after a quiet input, the pulse from before the word's transfer to after its step
+    for (int o = -3; o <= 5; o++) begin
+      rx_budget = 0;
+      while (rx_amp_valid) @(negedge clk);
+      wait_quiet(12);
+      @(negedge clk);
+      if (o >= 0) begin
+        rx_budget = 1;
+        rx_pulses('{o});
+      end else begin
+        fork
+          rx_pulses('{0});
+          begin
+            repeat (-o) @(negedge clk);
+            rx_budget = 1;
+          end
+        join
+      end
+      wait_cycles(12);
+    end
+    rx_budget = -1;
+
+    // second pulses with the output ready
+    for (int gap = 1; gap <= 6; gap++) begin
+      wait_in(rx_in.size() + 20 + gap % 2);
+      rx_pulses('{0, gap});
+    end
+
+    // second pulses while the forced word waits for room
+    for (int gap = 1; gap <= 10; gap++) begin
+      wait_in(rx_in.size() + 20 + gap % 2);
+      rx_ready_percent = 0;
+      wait_cycles(4);
+      rx_pulses('{0, gap});
+      wait_cycles(12 - gap);
+      rx_ready_percent = 100;
+    end
+    drain_timed(held);
+  endtask
+
+  // Enable fall or reset while the release or the forced word is pending. The fall or reset is seen at
+  // the port 'after' cycles after the pulse is registered, and the tile's own registers add their
+  // latency, so the variants cover both phases. The output is held except in the last variant, so that
+  // no word can be decided while the fall or the reset reaches the tile's registers.
+  task automatic force_cleared(int variant);
+    int limit;
+    bit reset;
+    int after;
+    string what;
+    string phase;
+    int afters[7];
+    afters = '{0, 1, 6, 0, 1, 6, 1};
+    reset = variant >= 3 && variant <= 5;
+    after = afters[variant];
+    start_timed_epoch(120, 68);
+    matcher_source(3);
+    wait_in(100 + variant);
+    if (variant != 6) begin
+      rx_ready_percent = 0;
+      wait_cycles(6);
+    end
+    rx_pulses('{0});
+    repeat (after) @(negedge clk);
+    limit = rx_timing.decided;
+    phase = !rx_timing.word_pending ? "with the pulse" : rx_timing.release_pending ? "while the release waits" : "while the forced word waits";
+    if (!reset) begin
+      traffic = 1'b0;
+      cfg_enable = 1'b0;
+      rx_amp_valid = 1'b0;
+      exempt_until = cycle + 10;
+      wait_cycles(4);
+      rx_ready_percent = 100;
+      wait_cycles(4);
+    end else begin
+      rst_n = 1'b0;
+      in_reset = 1'b1;
+      traffic = 1'b0;
+      rx_amp_valid = 1'b0;
+      apply_reset(4, 1'b0);
+      rx_ready_percent = 100;
+      wait_cycles(4);
+    end
+    what = reset ? "reset" : "enable fall";
+    $display("variant %0d: %s at the port %0d cycles after the registered pulse, %s; %0d words decided, %0d out", variant, what, after, phase, limit, rx_out.size());
+    if (rx_timing.forced_words != 0) error($sformatf("variant %0d: the model sent the forced word", variant));
+    if (rx_out.size() > limit) error($sformatf("variant %0d: %0d words out after the force was cleared, only %0d were decided before it", variant, rx_out.size(), limit));
+    check_epoch(1'b0);
+    drop_enable(6);
+
+    // the next epoch has no trace of the force
+    start_timed_epoch(120, 68);
+    matcher_source(2);
+    wait_in(90);
+    rx_pulses('{0});
+    drain_timed('{});
+  endtask
+
+  // Amplitude codes of one stream's block, found step by step on the model: position 0 and position
+  // 'zero_at' (when above 0) shift out 0, every later position up to 'ones_to' shifts out 1, with no
+  // carry, the last of these steps ends exactly at 'ones_to', and with 'carry' one more step carries.
+  function automatic bit search_codes(int k, int n, int zero_at, int ones_to, bit carry, output bit [1:0] codes[$]);
+    dm_dematcher stack[$];
+    int tried[$];
+    int first[$];
+    int budget;
+    dm_dematcher d;
+    dm_dematcher t;
+    int code;
+    bit carries;
+    int shift;
+    bit [3:0] bits;
+    bit ok;
+    int position;
+    codes.delete();
+    d = new(k, n);
+    stack.push_back(d);
+    tried.push_back(0);
+    first.push_back($urandom_range(0, 3));
+    budget = 400000;
+    while (stack.size() > 0 && budget > 0) begin
+      budget--;
+      d = stack[$];
+      if (tried[$] == 4 || stack.size() > n) begin
+        void'(stack.pop_back());
+        void'(tried.pop_back());
+        void'(first.pop_back());
+        if (codes.size() > 0) void'(codes.pop_back());
+        continue;
+      end
+      code = (first[$] + tried[$]) % 4;
+      tried[$] = tried[$] + 1;
+      d.probe(2'(code), carries, shift, bits);
+      if (carry && d.position == ones_to + 1) begin
+        if (carries) begin
+          codes.push_back(2'(code));
+          return 1'b1;
+        end
+        continue;
+      end
+      if (carries || d.position + shift > ones_to + 1) continue;
+      ok = 1'b1;
+      for (int i = 0; i < shift; i++) begin
+        position = d.position + i;
+        if (position == 0 || position == zero_at) ok = ok && !bits[i];
+        else if (position > zero_at) ok = ok && bits[i];
+      end
+      if (!ok) continue;
+      if (!carry && d.position + shift == ones_to + 1) begin
+        codes.push_back(2'(code));
+        return 1'b1;
+      end
+      t = d.copy();
+      void'(t.next_step(2'(code)));
+      codes.push_back(2'(code));
+      stack.push_back(t);
+      tried.push_back(0);
+      first.push_back($urandom_range(0, 3));
+    end
+    return 1'b0;
+  endfunction
+
+  // a block pair from one stream's codes in every lane, the other stream taking random codes (or the
+  // same codes)
+  function automatic void push_block_pair(bit [1:0] codes[$], int stream, bit both);
+    bit [1:0] code;
+    for (int t = 0; t < epoch_n; t++) begin
+      code = (t < codes.size()) ? codes[t] : 2'($urandom);
+      for (int s = 0; s < 2; s++) begin
+        if (s == stream || both) rx_source.push_back(word_t'({LANES{code}}));
+        else rx_source.push_back(word_t'(TILE_BITS'($urandom)));
+      end
+    end
+  endfunction
+
+  function automatic string held_name(int held);
+    case (held)
+      HELD_NONE: return "none";
+      HELD_ZERO_START: return "zero at 0";
+      HELD_ZERO_BEYOND: return "zero beyond k";
+      default: return "zero inside";
+    endcase
+  endfunction
+
+  // Held runs of ones at k 255, alike in every stream and lane: a 0 at position 1 held inside the
+  // block, then the ones. At this k every step is a flush step, so the codes are the bits.
+  task automatic force_held_runs();
+    bit [1:0] codes[$];
+    int lengths[4];
+    int steps;
+    int least;
+    dm_dematcher stream;
+    lengths = '{8, 176, 254, 254};
+    for (int c = 0; c < 4; c++) begin
+      drop_enable(6);
+      start_timed_epoch(255, 128);
+      if (!search_codes(255, 128, 1, lengths[c] + 1, 1'b0, codes)) begin
+        error($sformatf("no codes found for a run of %0d ones", lengths[c]));
+        continue;
+      end
+      steps = codes.size();
+      push_block_pair(codes, 0, 1'b1);
+      push_block_pair('{}, 0, 1'b1);
+      push_block_pair('{}, 1, 1'b0);
+      if (c == 0) begin
+        rx_budget = 2 * steps;
+        while (rx_budget != 0 || rx_amp_valid) @(negedge clk);
+        wait_quiet(20);
+        @(negedge clk);
+        least = lengths[c] + 1;
+      end else if (c == 3) begin
+        while (rx_model.streams[0].unsettled.size() < 100) @(negedge clk);
+        least = 100;
+      end else begin
+        wait_rx_stall(20);
+        @(negedge clk);
+        least = RX_DEPTH - 3;
+      end
+      stream = rx_model.streams[0];
+      $display("run of %0d ones in %0d steps: at the force lane 0 stream A holds %0d unsettled bits, held %s, %0d settled, %0d words out",
+               lengths[c], steps, stream.unsettled.size(), held_name(stream.held), stream.settled.size(), rx_out.size());
+      if (stream.held != HELD_ZERO_INSIDE || stream.settled.size() != rx_out.size() || stream.unsettled.size() < least) begin
+        error($sformatf("run of %0d ones: the model is not in the state wanted", lengths[c]));
+      end
+      foreach (stream.unsettled[i]) if (stream.unsettled[i] != (i > 0)) error("the held run is not a zero and ones");
+      rx_pulses('{0});
+      rx_budget = -1;
+      drain_timed('{});
+      if (rx_timing.records.size() != 1 || rx_timing.records[0].released_streams != 2 * LANES) begin
+        error($sformatf("run of %0d ones: the release did not take every stream", lengths[c]));
+      end
+    end
+  endtask
+
+  // A carry into a stream whose settled bits have all left, in the step just before or just after
+  // the release. The stream holds a zero at position 6 and ones up to position 40, then carries.
+  task automatic force_carries();
+    bit [1:0] codes[$];
+    int carry_word[12];
+    int offset;
+    dm_rx_force_record f;
+    dm_rx_model plain;
+    drop_enable(6);
+    start_timed_epoch(120, 68);
+    rx_budget = 0;
+    for (int c = 0; c < 12; c++) begin
+      if (!search_codes(120, 68, 6, 40, 1'b1, codes)) begin
+        error("no codes found for a carry into a held run");
+        return;
+      end
+      carry_word[c] = 2 * epoch_n * c + 2 * (codes.size() - 1) + c / 6;
+      push_block_pair(codes, c / 6, 1'b0);
+    end
+    push_block_pair('{}, 0, 1'b1);
+    plain = new(epoch_k, epoch_n, LANES, 1'b0);
+    foreach (rx_source[f]) void'(plain.add_word(rx_source[f]));
+    rx_budget = -1;
+    for (int c = 0; c < 12; c++) begin
+      offset = c % 6 - 3;
+      wait_in(carry_word[c] + offset - 1);
+      rx_pulses('{0});
+      wait_cycles(8);
+      f = rx_timing.records[$];
+      $display("carry at word %0d of stream %s, pulse as word %0d moves: release after %0d steps at cycle %0d, released streams %h",
+               carry_word[c], (c / 6) ? "B" : "A", carry_word[c] + offset, f.steps_before_release, f.release_cycle, f.released_mask[2 * LANES - 1:0]);
+      if ((offset >= 0) != (f.steps_before_release > carry_word[c])) error($sformatf("carry case %0d: the carry is on the wrong side of the release", c));
+      for (int l = 0; l < LANES; l++) begin
+        if (f.released_mask[2 * l + c / 6] != (offset < 0)) error($sformatf("carry case %0d: lane %0d of the stream %s", c, l, (offset < 0) ? "kept its run" : "was released"));
+      end
+    end
+    drain_timed('{});
+    $display("carries: %0d steps with an overflow event, %0d without the forces", rx_model.event_words, plain.event_words);
+    if (rx_model.event_words != plain.event_words + 6) error("the carries after the release did not each give one overflow event");
+  endtask
+
+  // Every stream has given all its bits to words when the pulse comes, at the end of a block pair. With
+  // the output ready the forced word is all zeros and every stream owes a bit. With the output held, the
+  // next block holds a zero at position 1 in every stream before the word is decided, and a carry
+  // settles that zero as a one a few steps later. The word takes the zero as it stands if it is decided
+  // before the carry, and the one if after.
+  task automatic force_empty_streams();
+    bit [1:0] codes[$];
+    int carry_word;
+    word_t want;
+    string names[3];
+    names = '{"output ready", "word before the carry", "word after the carry"};
+    for (int c = 0; c < 3; c++) begin
+      drop_enable(6);
+      start_timed_epoch(120, 68);
+      rx_budget = 0;
+      if (!search_codes(120, 68, 1, 16, 1'b1, codes)) begin
+        error("no codes found for a zero at position 1 and a carry");
+        return;
+      end
+      push_block_pair('{}, 0, 1'b1);
+      push_block_pair(codes, 0, 1'b1);
+      push_block_pair('{}, 0, 1'b1);
+      carry_word = 2 * epoch_n + 2 * (codes.size() - 1);
+      rx_budget = 2 * epoch_n;
+      if (c == 0) begin
+        while (rx_budget != 0 || rx_amp_valid) @(negedge clk);
+        wait_quiet(20);
+        @(negedge clk);
+      end else begin
+        while (rx_out.size() < epoch_k - 3) @(negedge clk);
+        rx_ready_percent = 0;
+        wait_cycles(8);
+        @(negedge clk);
+      end
+      foreach (rx_model.streams[i]) begin
+        if (rx_model.stored_bits(i) != epoch_k || rx_timing.decided != epoch_k) error($sformatf("%s: stream %0d stores %0d bits, %0d words decided, before the force", names[c], i, rx_model.stored_bits(i), rx_timing.decided));
+      end
+      rx_pulses('{0});
+      rx_budget = -1;
+      if (c == 1) wait_in(carry_word - 6);
+      if (c == 2) wait_in(carry_word + 6);
+      rx_ready_percent = 100;
+      drain_timed('{});
+      want = (c == 2) ? word_t'({TILE_BITS{1'b1}}) : '0;
+      $display("%s: forced word %0d is %h, bits %0d settled, %0d unsettled, %0d owed", names[c], rx_timing.records[0].forced_index, rx_out[epoch_k][TILE_BITS-1:0],
+               rx_model.forced_settled, rx_model.forced_unsettled, rx_model.forced_owed);
+      if (rx_timing.records[0].forced_index != epoch_k || rx_out[epoch_k] != want) error($sformatf("%s: forced word %h", names[c], rx_out[epoch_k][TILE_BITS-1:0]));
+      if (c == 0 && rx_model.forced_owed != 2 * LANES) error($sformatf("%s: %0d streams owe a bit", names[c], rx_model.forced_owed));
+      if (c == 1 && (rx_model.forced_unsettled != 2 * LANES || rx_model.streams[0].settled[epoch_k] != 1'b1)) error($sformatf("%s: the word did not take the held zero that a carry settled later", names[c]));
+      if (c == 2 && rx_model.forced_settled != 2 * LANES) error($sformatf("%s: the word did not take settled bits", names[c]));
+    end
+  endtask
+
+  task automatic test_rxforce_order();
+    force_sweep(16, 9);
+    drop_enable(6);
+    force_sweep(120, 68);
+    drop_enable(6);
+    force_sweep(255, 128);
+    for (int variant = 0; variant < 7; variant++) begin
+      drop_enable(6);
+      force_cleared(variant);
+    end
+    force_held_runs();
+    force_carries();
+    force_empty_streams();
+  endtask
+
   initial begin
     if (!SIZES_MATCH) begin
       $display("error: bench sizes LANES %0d TILES %0d TX_DEPTH %0d RX_DEPTH %0d STALL_LIMIT %0d, the RTL has %0d %0d %0d %0d %0d",
@@ -1040,9 +1599,12 @@
     end
     if ($value$plusargs("seed=%d", seed)) begin
     end
+    if ($value$plusargs("timing_compare=%d", timing_compare)) begin
+    end
     void'($urandom(seed));
     tx_model = new(192, 108, LANES, 1'b0);
     rx_model = new(192, 108, LANES, 1'b0);
+    rx_timing = new(rx_model, LANES, RX_DEPTH);
     source_bits = new(192, 108, LANES, 1'b0);
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
@@ -1061,6 +1623,7 @@
       "model": test_model();
       "soak": test_soak();
       "fill": test_fill();
+      "rxforce_order": test_rxforce_order();
       default: error($sformatf("unknown test %s", test_name));
     endcase
 
--- /dev/null
+++ b/tb/dm_cluster_force_monitor.sv
@@ -0,0 +1,32 @@
+module dm_cluster_force_monitor;
+  import dm_pkg::*;
+
+  int forces [TILES];
+  int stepping [TILES];
+
+  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
+    logic held;
+
+    // a second stage in the cycle after the force register holds the pulse delays the release to p + 3
+    always @(posedge dm_cluster_tb.dut.g_tile[tile].u_tile.clk) begin
+      if (held) begin
+        forces[tile]++;
+        if (dm_cluster_tb.dut.g_tile[tile].u_tile.rx_retire) stepping[tile]++;
+      end
+      held <= dm_cluster_tb.dut.g_tile[tile].u_tile.rx_force_port;
+    end
+  end
+
+  final begin
+    int total;
+    int stepped;
+    total = 0;
+    stepped = 0;
+    for (int tile = 0; tile < TILES; tile++) begin
+      $display("force monitor: tile %0d %0d forces, %0d with a second stage in p + 1", tile, forces[tile], stepping[tile]);
+      total += forces[tile];
+      stepped += stepping[tile];
+    end
+    $display("force monitor: %0d tile forces, %0d with a second stage in p + 1", total, stepped);
+  end
+endmodule
