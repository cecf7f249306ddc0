--- a/tb/lss_tb.sv
+++ b/tb/lss_tb.sv
@@ -182,6 +182,9 @@
 
   localparam int MIN_TICK_SPACING = 8;
 
+  // L is 2 plus the ticks that the last resolved search saw, and stops at 31
+  localparam int LEAD_LIMIT = 31;
+
   bit           instr_taken;
   longint       last_tick_cycle;
   int           tick_spacing;
@@ -1838,6 +1841,10 @@
   // ---------------------------------------------------------------------------
   // Lead rules around the commit result
 
+  function automatic int lead_after(int ticks);
+    return (2 + ticks < LEAD_LIMIT) ? 2 + ticks : LEAD_LIMIT;
+  endfunction
+
   // Send a split on qubit 50 with no tick and return its distance from the head, which is L
   task automatic probe_lead(output longint distance);
     bit [63:0] probe = op(OP_SPLIT, 50);
@@ -1857,8 +1864,8 @@
   endtask
 
   // The first tick offset that sends merge 0-36 back puts the tick in its launch cycle. The slot was chosen
-  // against the old head and the search does not count that tick, so the retry starts at L = 2 in H + 3.
-  // One cycle later the tick is the first one the search sees, and the retry starts at L = 3 in H + 4.
+  // against the head before that tick, which the search counts, so the retry starts at L = 3 in H + 4.
+  // One cycle later the tick is the first one the search sees, and the retry starts at L = 3 in H + 4 too.
   task automatic test_launch_tick();
     longint slot, latency;
     int retries;
@@ -1883,10 +1890,10 @@
     merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{launch + 1}, slot_next, retries_next, latency);
     $display("%0.1f ns: launch tick: tick at %0d cycles: slot H + %0d after %0d retries", $realtime, launch + 1,
              slot_next, retries_next);
-    if (slot != 3 || retries != 1)
-      fail($sformatf("launch tick: tick in the launch cycle (%0d cycles): H + %0d after %0d retries, expected H + 3 after 1",
+    if (slot != 4 || retries != 1)
+      fail($sformatf("launch tick: tick in the launch cycle (%0d cycles): H + %0d after %0d retries, expected H + 4 after 1",
                      launch, slot, retries));
-    else $display("%0.1f ns: launch tick: tick in the launch cycle not counted, H + 3 after 1 retry, pass", $realtime);
+    else $display("%0.1f ns: launch tick: tick in the launch cycle counted, H + 4 after 1 retry, pass", $realtime);
     if (slot_next != 4 || retries_next != 1)
       fail($sformatf("launch tick: tick one cycle after launch: H + %0d after %0d retries, expected H + 4 after 1",
                      slot_next, retries_next));
@@ -2177,9 +2184,9 @@
     check_counters("after the disable in a burst");
 
     // Four ticks at the minimum spacing while four merges search, so every commit finds its slot at the
-    // head or behind it. Every search saw at least 3 ticks, so each retry starts at L = 5, the first resolved
-    // in H + 5 and the others after it in order. In the second round the merge in engine 3 is the shortest
-    // and resolves first.
+    // head or behind it. Every search saw the four ticks, so each retry starts at L = 2 + 4 = 6, the first
+    // resolved in H + 6 and the others after it in order. In the second round the merge in engine 3 is the
+    // shortest and resolves first.
     for (int round = 0; round < 2; round++) begin
       int first_resolved = (round == 0) ? 0 : 3;
       int rank = 0;
@@ -2208,10 +2215,10 @@
       wait_drained();
       foreach (merges[i]) begin
         longint distance = model.issue_slot_of[int'(merges[i][23:0])] - model.head;
-        longint expected = 5;
+        longint expected = lead_after(4);
         if (i != first_resolved) begin
           rank++;
-          expected = 5 + rank;
+          expected = lead_after(4) + rank;
         end
         $display("%0.1f ns: merge %0d of the burst in slot H + %0d", $realtime, i, distance);
         if (distance != expected)
@@ -3197,6 +3204,380 @@
     check_counters("after the longest search");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Lead at the minimum tick spacing
+
+  // The snake over rows 0 to 6 behind the wall of row 7, and a patch at each end of rows 8 to 15
+  function automatic void tick_lead_layout();
+    snake_layout();
+    for (int t = 16 * 8; t < 256; t++) layout_code[t] = 2'd0;
+    for (int r = 8; r < 16; r++) begin
+      place(r - 7, r, 0, 1'b0);
+      place(r + 1, r, 15, 1'b0);
+    end
+  endfunction
+
+  // Merge from the west patch of a row to the east patch four rows away, 20 tiles across the grid
+  function automatic bit [63:0] edge_merge(int index);
+    int row = index % 8;
+    return make_instr(OP_MERGE, 7'(1 + row), 7'(9 + (row + 4) % 8), 1'b1, 1'b1, 8'd0, 24'd0);
+  endfunction
+
+  // Send one operation with nothing else in flight and no tick, and return its latency
+  task automatic lone_latency(input bit [63:0] instr, output longint latency);
+    int tag;
+    bit seen;
+    instr[23:0] = 24'(++next_tag);
+    tag = instr[23:0];
+    send(instr);
+    wait_sent();
+    wait_issued(tag, 2000, seen);
+    latency = seen ? issue_cycle_of[tag] - accept_cycle_of[tag] : 0;
+    if (!seen) fail($sformatf("tick lead: operation %h not issued with no tick", instr));
+    wait_drained();
+  endtask
+
+  // The design registers tick at the pin and the issue port shows a commit a cycle after it, so a slot
+  // committed at distance 2 reaches the bench at distance 1 when a tick came up to 2 cycles before the
+  // transfer.
+  localparam int TRANSFER_TICK_WINDOW = 2;
+
+  function automatic void check_transfer_slot(string what, int tag);
+    longint distance = model.issue_slot_of[tag] - model.head;
+    longint since_tick = issue_cycle_of[tag] - last_tick_cycle;
+    if (distance > 63 || distance < 1 || (distance == 1 && since_tick > TRANSFER_TICK_WINDOW))
+      fail($sformatf("%s: tag %0d transferred in H + %0d, %0d cycles after a tick, expected 2 <= d <= 63", what, tag,
+                     distance, since_tick));
+  endfunction
+
+  // Ticks at the minimum spacing while the longest search runs in one engine and merges of 20 tiles
+  // stream through the other three. A merge sees 6 or 7 ticks and sets L to 8 or 9 before each result of
+  // the long search. The long search sees 17 or 18 ticks and is sent back, and its retry starts at the L of
+  // its own result. That retry is sent back once more only when it sees one tick more than the search
+  // before it, so the long search issues after at most 2 retries. A retry that took the L of the last merge
+  // instead would be sent back for as long as the stream runs, and releases up to 3.2 stop L at 5.
+  localparam int TICK_LEAD_RETRIES = 2;
+  localparam int TICK_LEAD_ROUNDS = 8;
+  localparam int TICK_LEAD_IN_FLIGHT = 8;
+  localparam int TICK_LEAD_BESIDE = 6;
+  localparam int TICK_LEAD_DRAIN = 2000;
+
+  task automatic test_tick_lead();
+    bit [63:0] probe = make_instr(OP_INJECT, 7'd0, 7'd0, 1'b0, 1'b0, 8'd1, 24'd0);
+    tiles_t path;
+    bit [31:0] status;
+    int polls = 0;
+    longint long_alone, merge_alone, split_alone, search, bound;
+
+    tick_lead_layout();
+    bring_up();
+
+    // wait for the ring clear, which would add to the first latency
+    do begin
+      read_reg(REG_STATUS, status);
+      polls++;
+    end while (status[2] && polls < 100);
+    if (status[2]) fail("tick lead: ring clear still busy");
+
+    // check the layout
+    if (!model.expected_path(probe, model.head + 2, '0, path) || popcount(path) != 64) begin
+      fail($sformatf("tick lead: the snake gives a path of %0d tiles, expected 64", popcount(path)));
+      return;
+    end
+    for (int i = 0; i < 8; i++)
+      if (!model.expected_path(edge_merge(i), model.head + 2, '0, path) || popcount(path) != 20) begin
+        fail($sformatf("tick lead: edge merge %0d has a path of %0d tiles, expected 20", i, popcount(path)));
+        return;
+      end
+
+    // time each kind with no tick
+    lone_latency(probe, long_alone);
+    lone_latency(edge_merge(0), merge_alone);
+    lone_latency(make_instr(OP_SPLIT, 7'd1, 7'd0, 1'b0, 1'b0, 8'd0, 24'd0), split_alone);
+    $display("%0.1f ns: tick lead: with no tick the long search issues after %0d cycles, a merge after %0d, a split after %0d",
+             $realtime, long_alone, merge_alone, split_alone);
+    if (long_alone <= split_alone) begin
+      fail("tick lead: the long search is no slower than a split");
+      return;
+    end
+
+    // A split floods nothing, so the difference is one long search. RETRIES also counts the retries of the
+    // merges, so the retries of the long search are judged from its latency, with half a search of margin.
+    search = long_alone - split_alone;
+    bound = long_alone + TICK_LEAD_RETRIES * search + search / 2;
+    $display("%0.1f ns: tick lead: one long search takes %0d cycles, issue expected within %0d cycles", $realtime,
+             search, bound);
+
+    for (int round = 0; round < TICK_LEAD_ROUNDS; round++) tick_lead_round(probe, round, long_alone, search, bound);
+    check_counters("after the tick lead rounds");
+  endtask
+
+  task automatic tick_lead_round(input bit [63:0] probe, input int round, input longint long_alone,
+                                 input longint search, input longint bound);
+    bit [63:0] inject = probe;
+    int long_tag;
+    int watched [$];
+    int sent = 0;
+    int left = 0;
+    int beside = 0;
+    longint accept, deadline, latency;
+    bit [31:0] retries_before, retries_after;
+
+    // a split with no tick sets L back to 2
+    send(op(OP_SPLIT, 1));
+    wait_drained();
+    read_reg(REG_RETRIES, retries_before);
+
+    // start the ticks, then the long search at a phase of the round
+    tick_period = MIN_TICK_SPACING;
+    while (tick_phase != round % MIN_TICK_SPACING) @(posedge drive_clk);
+    inject[23:0] = 24'(++next_tag);
+    long_tag = inject[23:0];
+    send(inject);
+    wait_sent();
+    accept = accept_cycle_of[long_tag];
+    deadline = accept + bound;
+    watched.push_back(long_tag);
+    $display("%0.1f ns: tick lead: round %0d, long search sent at tick phase %0d", $realtime, round,
+             round % MIN_TICK_SPACING);
+
+    // feed merges while the long search waits, and check each transfer against the head it meets
+    while ((left > 0 || (!was_issued(long_tag) && cycle < deadline)) && cycle < deadline + TICK_LEAD_DRAIN) begin
+      if (!was_issued(long_tag) && cycle < deadline &&
+          model.pending_count() + instr_queue.size() < TICK_LEAD_IN_FLIGHT) begin
+        bit [63:0] merge = edge_merge(sent);
+        merge[23:0] = 24'(++next_tag);
+        sent++;
+        send(merge);
+        watched.push_back(merge[23:0]);
+        left++;
+      end
+      @(posedge drive_clk);
+      for (int i = watched.size() - 1; i >= 0; i--)
+        if (was_issued(watched[i])) begin
+          check_transfer_slot($sformatf("tick lead: round %0d", round), watched[i]);
+          if (watched[i] != long_tag) begin
+            left--;
+            if (!was_issued(long_tag)) beside++;
+          end
+          watched.delete(i);
+        end
+    end
+    read_reg(REG_RETRIES, retries_after);
+
+    // the long search
+    if (!was_issued(long_tag))
+      fail($sformatf("tick lead: round %0d: long search not issued within %0d cycles, so retried more than %0d times",
+                     round, cycle - accept, TICK_LEAD_RETRIES));
+    else begin
+      latency = issue_cycle_of[long_tag] - accept;
+      $display("%0.1f ns: tick lead: round %0d: long search issued %0d cycles after its transfer, retried about %0d times",
+               $realtime, round, latency, (latency - long_alone + search / 2) / search);
+      if (latency > bound)
+        fail($sformatf("tick lead: round %0d: long search issued after %0d cycles, bound %0d, so retried more than %0d times",
+                       round, latency, bound, TICK_LEAD_RETRIES));
+    end
+
+    // the stream
+    $display("%0.1f ns: tick lead: round %0d: %0d merges sent, %0d committed beside the long search, %0d not committed, RETRIES rose by %0d",
+             $realtime, round, sent, beside, left, retries_after - retries_before);
+    if (left > 0)
+      fail($sformatf("tick lead: round %0d: %0d of %0d merges not committed with ticks %0d cycles apart", round, left,
+                     sent, MIN_TICK_SPACING));
+    if (beside < TICK_LEAD_BESIDE)
+      fail($sformatf("tick lead: round %0d: %0d merges committed beside the long search, expected at least %0d", round,
+                     beside, TICK_LEAD_BESIDE));
+
+    // stop the ticks and let the rest issue
+    tick_period = 0;
+    wait_drained();
+    check_counters($sformatf("after tick lead round %0d", round));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Retries that launch on a tick
+
+  typedef struct {
+    bit [63:0] instr;
+    int        steps;
+    longint    latency;
+    int        tick_offset;
+    longint    launch;
+    longint    period;
+  } timed_search_t;
+
+  localparam int TICK_LAUNCH_RETRIES = 2;
+  localparam int TICK_LAUNCH_OLD_PERIOD = 46;
+
+  // Inject into the snake's patch from the corridor tile that gives a search of the given steps
+  function automatic bit [63:0] snake_inject(int steps);
+    tiles_t path;
+    for (int t = 0; t < 16 * 7; t++) begin
+      bit [63:0] instr = make_instr(OP_INJECT, 7'd0, 7'd0, 1'b0, 1'b0, 8'(t), 24'd0);
+      if (layout_code[t] == 2'd0 && model.expected_path(instr, model.head + 2, '0, path) &&
+          popcount(path) == steps + 1)
+        return instr;
+    end
+    return '0;
+  endfunction
+
+  // Let qubit 0 fall back to H + 2 and set L to 2 with a split that sees no tick
+  task automatic settle_snake();
+    tick_period = 0;
+    send_ticks(8);
+    send(op(OP_SPLIT, 1));
+    wait_drained();
+  endtask
+
+  // Time an inject alone: its latency with no tick, the tick that falls in its launch cycle and its retry
+  // period, which is the search time plus one cycle to the launch of the retry
+  task automatic time_search(input int steps, output timed_search_t timed);
+    bit [63:0] attempt;
+    longint slot, retried;
+    int retries;
+
+    timed.steps = steps;
+    timed.instr = snake_inject(steps);
+    timed.launch = -1;
+    timed.period = 0;
+    if (timed.instr == '0) begin
+      fail($sformatf("tick launch: no corridor tile gives a search of %0d steps", steps));
+      return;
+    end
+    settle_snake();
+    lone_latency(timed.instr, timed.latency);
+
+    // the first tick offset that sends the search back is in its launch cycle
+    for (int offset = 0; offset <= 20 && timed.launch < 0; offset++) begin
+      attempt = timed.instr;
+      attempt[23:0] = 24'(++next_tag);
+      settle_snake();
+      merge_with_ticks(attempt, '{offset}, slot, retries, retried);
+      if (retries > 0) begin
+        timed.tick_offset = offset;
+        timed.launch = last_tick_cycle - accept_cycle_of[int'(attempt[23:0])];
+      end
+    end
+    if (timed.launch < 0) begin
+      fail($sformatf("tick launch: %0d steps: no tick offset from 0 to 20 cycles sends the search back", steps));
+      return;
+    end
+
+    // one tick half way through the search sends it back once
+    attempt = timed.instr;
+    attempt[23:0] = 24'(++next_tag);
+    settle_snake();
+    merge_with_ticks(attempt, '{timed.tick_offset + int'(timed.latency - timed.launch) / 2}, slot, retries, retried);
+    timed.period = retried - timed.latency;
+    $display("%0.1f ns: tick launch: %0d steps: issued %0d cycles after the transfer with no tick, launch %0d cycles after it, retry period %0d cycles (D = %0d)",
+             $realtime, steps, timed.latency, timed.launch, timed.period, timed.period - 1);
+    if (retries != 1) begin
+      fail($sformatf("tick launch: %0d steps: a tick half way through the search gave %0d retries, expected 1", steps,
+                     retries));
+      timed.period = 0;
+    end
+  endtask
+
+  // Tick from the launch cycle of the first search on, every given number of cycles. When that divides the
+  // retry period, a retry that is sent back launches on a tick as well.
+  task automatic launch_on_tick(input timed_search_t timed, input int every);
+    bit [63:0] attempt = timed.instr;
+    int tag;
+    bit [31:0] retries_before, retries_after;
+    longint accept, first_tick, bound, distance;
+    string what = $sformatf("tick launch: %0d steps, ticks %0d cycles apart", timed.steps, every);
+
+    if (timed.launch < 0 || timed.period < every || every < MIN_TICK_SPACING) begin
+      fail($sformatf("%s: not run, the search was not timed", what));
+      return;
+    end
+    settle_snake();
+    read_reg(REG_RETRIES, retries_before);
+
+    // tick in the launch cycle, then periodically
+    attempt[23:0] = 24'(++next_tag);
+    tag = attempt[23:0];
+    send(attempt);
+    wait_sent();
+    accept = accept_cycle_of[tag];
+    tick_at(accept + timed.tick_offset);
+    tick_period = every;
+    first_tick = last_tick_cycle;
+    if (first_tick - accept != timed.launch)
+      fail($sformatf("%s: stimulus error: first tick %0d cycles after the transfer, launch at %0d", what,
+                     first_tick - accept, timed.launch));
+
+    // wait for the issue
+    bound = timed.latency + TICK_LAUNCH_RETRIES * timed.period + timed.period / 2;
+    while (!was_issued(tag) && cycle < accept + bound) @(posedge drive_clk);
+    if (was_issued(tag)) begin
+      distance = model.issue_slot_of[tag] - model.head;
+      check_transfer_slot(what, tag);
+    end
+    read_reg(REG_RETRIES, retries_after);
+    if (!was_issued(tag))
+      fail($sformatf("%s: not issued within %0d cycles, RETRIES rose by %0d, so retried more than %0d times", what,
+                     bound, retries_after - retries_before, TICK_LAUNCH_RETRIES));
+    else begin
+      $display("%0.1f ns: %s: issued in H + %0d after %0d retries, %0d cycles after the transfer", $realtime, what,
+               distance, retries_after - retries_before, issue_cycle_of[tag] - accept);
+      if (retries_after - retries_before > TICK_LAUNCH_RETRIES)
+        fail($sformatf("%s: %0d retries, expected at most %0d", what, retries_after - retries_before,
+                       TICK_LAUNCH_RETRIES));
+      if (retries_after == retries_before)
+        fail($sformatf("%s: stimulus error: the first search was not sent back", what));
+      if ((last_tick_cycle - first_tick) % every != 0)
+        fail($sformatf("%s: stimulus error: a tick off the period", what));
+    end
+
+    // stop the ticks and let it issue
+    tick_period = 0;
+    wait_drained();
+  endtask
+
+  // Take the period nearest the wanted one among those that divide the retry period of a search, the longer
+  // search on a tie. A lone search of k steps retries every 2k + 11 cycles, an odd number, so neither 8 nor 46
+  // divides it.
+  task automatic launch_near(input timed_search_t searches [$], input int wanted);
+    int chosen = -1;
+    int every = 0;
+    foreach (searches[i])
+      for (int candidate = MIN_TICK_SPACING; candidate <= searches[i].period; candidate++)
+        if (searches[i].period % candidate == 0 &&
+            (chosen < 0 || (candidate - wanted) ** 2 < (every - wanted) ** 2)) begin
+          chosen = i;
+          every = candidate;
+        end
+    if (chosen < 0) begin
+      fail($sformatf("tick launch: no timed search for a period near %0d cycles", wanted));
+      return;
+    end
+    if (every != wanted)
+      $display("%0.1f ns: tick launch: no retry period is a multiple of %0d cycles, the nearest divisor is %0d, of %0d steps",
+               $realtime, wanted, every, searches[chosen].steps);
+    launch_on_tick(searches[chosen], every);
+  endtask
+
+  task automatic test_tick_launch();
+    timed_search_t searches [$];
+
+    tick_lead_layout();
+    bring_up();
+
+    // time the longest searches
+    for (int steps = 63; steps > 55; steps--) begin
+      timed_search_t timed;
+      time_search(steps, timed);
+      searches.push_back(timed);
+    end
+
+    // one tick per retry period, then periods near 8 and 46 cycles
+    launch_on_tick(searches[0], int'(searches[0].period));
+    launch_near(searches, MIN_TICK_SPACING);
+    launch_near(searches, TICK_LAUNCH_OLD_PERIOD);
+    check_counters("after the launch ticks");
+  endtask
+
   // Groups of four sent together after the engines drained, rotated so each starts once in each engine
   task automatic run_in_every_engine(input bit [63:0] sites [$]);
     for (int round = 0; round < 4; round++)
@@ -3396,6 +3777,8 @@
     if (test_name == "commit_tick") begin
       lattice_layout();
       test_commit_tick();
+      test_tick_lead();
+      test_tick_launch();
       finish_run();
     end
   end
