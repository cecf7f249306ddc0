--- a/tb/lss_tb.sv
+++ b/tb/lss_tb.sv
@@ -968,6 +968,7 @@
     longint start_cycle, end_cycle;
     longint tile_sum = 0;
     bit [31:0] capability;
+    bit [31:0] retries;
 
     bring_up();
     model.quiet = 1'b1;
@@ -1013,6 +1014,8 @@
       $display("FIGURE path_tiles %0.2f", real'(tile_sum) / window);
       $display("FIGURE cycles %0d", end_cycle - start_cycle);
     end
+    read_reg(REG_RETRIES, retries);
+    $display("workload: RETRIES %0d", retries);
     wait_drained(40000);
     tick_period = 0;
     core_cycles(40);
@@ -1536,6 +1539,8 @@
     bit seen;
     int tag;
     bit [31:0] status;
+    bit [31:0] retries_before, retries_after;
+    int sent_back = 0;
 
     bring_up();
 
@@ -1550,8 +1555,14 @@
       $display("%0.1f ns: instruction to issue %0d cycles", $realtime, latency);
     end
     send_ticks(3);
+    test_retry_lead();
 
+    // A merge that the tick sends back retries once. Its retry is prepared from the lead that its own result
+    // sets, so it starts at L = 3 from the new head, which is H + 4. The first offset that sends it back puts
+    // the tick in the launch cycle, after the start was prepared. The search does not count that tick, so
+    // this one retry may start at L = 2, in H + 3.
     $display("%0.1f ns: a tick at each offset across the search and commit", $realtime);
+    read_reg(REG_RETRIES, retries_before);
     for (int offset = 0; offset <= latency + 3; offset++) begin
       bit [63:0] instr = op(OP_MERGE, 0, 36, 0, 1);
       longint head_before = model.head;
@@ -1561,13 +1572,26 @@
       while (cycle < accept_cycle + offset) @(posedge drive_clk);
       tick_requests = 1;
       wait_issued(tag, 3000, seen);
+      read_reg(REG_RETRIES, retries_after);
       if (!seen) fail($sformatf("offset %0d: merge not issued", offset));
-      else if (model.issue_slot_of[tag] != head_before + 2 && model.issue_slot_of[tag] != head_before + 3)
-        fail($sformatf("offset %0d: slot %0d, expected %0d or %0d", offset, model.issue_slot_of[tag],
-                       head_before + 2, head_before + 3));
+      else if (retries_after == retries_before) begin
+        if (model.issue_slot_of[tag] != head_before + 2 && model.issue_slot_of[tag] != head_before + 3)
+          fail($sformatf("offset %0d: slot %0d, expected %0d or %0d", offset, model.issue_slot_of[tag],
+                         head_before + 2, head_before + 3));
+      end else if (retries_after == retries_before + 1) begin
+        sent_back++;
+        $display("%0.1f ns: offset %0d: sent back once, retry in slot H + %0d", $realtime, offset,
+                 model.issue_slot_of[tag] - head_before);
+        if (!(sent_back == 1 && model.issue_slot_of[tag] == head_before + 3) && model.issue_slot_of[tag] != head_before + 4)
+          fail($sformatf("offset %0d: sent back once, retry in slot %0d, expected %0d", offset,
+                         model.issue_slot_of[tag], head_before + 4));
+      end else fail($sformatf("offset %0d: %0d retries, expected at most 1", offset, retries_after - retries_before));
+      retries_before = retries_after;
       while (tick_requests > 0 || tick) @(posedge drive_clk);
       send_ticks(1);
     end
+    $display("%0.1f ns: tick sweep sent %0d merges back", $realtime, sent_back);
+    if (sent_back == 0) fail("tick sweep sent no merge back");
     check_counters("after the tick sweep");
 
     $display("%0.1f ns: ticks %0d cycles apart at each offset across the search and commit", $realtime,
@@ -1678,6 +1702,8 @@
     check_counters("after random back-pressure");
 
     test_burst();
+    test_horizon_retry();
+    test_reset_at_result(latency, reset_offset);
   endtask
 
   // Merges of 10 or more tiles on the lattice, sorted by length, on distinct qubits
@@ -1702,6 +1728,387 @@
           end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Retries prepared in the cycle of a commit result
+
+  // Let the scoreboard fall back to H + 2 and end with a search that sees no tick, so the lead is 0
+  task automatic settle_lead();
+    send_ticks(8);
+    send(op(OP_MEASURE, 40));
+    wait_drained();
+  endtask
+
+  // Pulse tick once, at the given cycle
+  task automatic tick_at(input longint when);
+    while (cycle < when) @(posedge drive_clk);
+    tick_requests = 1;
+    while (tick_requests > 0 || tick) @(posedge drive_clk);
+  endtask
+
+  // Send a merge alone and tick at the given cycles after its transfer
+  task automatic merge_with_ticks(input bit [63:0] instr, input int offsets [$], output longint slot,
+                                  output int retries, output longint latency);
+    int tag = instr[23:0];
+    longint head_before = model.head;
+    bit [31:0] count_before, count_after;
+    bit seen;
+    read_reg(REG_RETRIES, count_before);
+    send(instr);
+    wait_sent();
+    foreach (offsets[i]) tick_at(accept_cycle_of[tag] + offsets[i]);
+    wait_issued(tag, 3000, seen);
+    if (!seen) fail($sformatf("merge %h not issued", instr));
+    read_reg(REG_RETRIES, count_after);
+    slot = model.issue_slot_of[tag] - head_before;
+    retries = count_after - count_before;
+    latency = issue_cycle_of[tag] - accept_cycle_of[tag];
+  endtask
+
+  int reset_offset;
+
+  task automatic test_retry_lead();
+    bit [63:0] probe = op(OP_MERGE, 0, 36, 0, 1);
+    longint slot, latency, base;
+    int retries;
+    int none [$];
+    int last;
+    longint slot_of [$];
+    int retries_of [$];
+    longint latency_of [$];
+
+    // Measure merge 0-36 with no tick
+    settle_lead();
+    merge_with_ticks(probe, none, slot, retries, base);
+    $display("%0.1f ns: merge 0-36 issued %0d cycles after its transfer with no tick", $realtime, base);
+
+    // A tick in the middle of the search sends it back and raises the lead to 1. Its retry starts at L = 3 from
+    // the new head, so a second tick in the middle of the retry leaves it at distance 2 and it commits in H + 4
+    // after 1 retry. Release 1.0 started the retry at L = 2, which the second tick sent back once more, and
+    // gave H + 5 after 2 retries.
+    $display("%0.1f ns: lead raised by a search that commit sends back", $realtime);
+    settle_lead();
+    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{base / 2, base + base / 2 - 6}, slot, retries, latency);
+    $display("%0.1f ns: ticks at %0d and %0d cycles: slot H + %0d after %0d retries", $realtime, base / 2,
+             base + base / 2 - 6, slot, retries);
+    if (slot != 4 || retries != 1)
+      fail($sformatf("lead raised by a returned search: slot H + %0d after %0d retries, expected H + 4 after 1 (1.0: H + 5 after 2)",
+                     slot, retries));
+    else $display("%0.1f ns: lead raised by a returned search: H + 4 after 1 retry, one fewer than 1.0, pass", $realtime);
+
+    // A tick in the cycle of the commit result moves the result one cycle later and counts as seen, so the
+    // retry starts at L = 3. It is the last tick offset that sends the merge back, and its issue comes one
+    // cycle later than that of the offset before.
+    $display("%0.1f ns: a tick at the end of the search and in the cycle of the commit result", $realtime);
+    for (int offset = base - 16; offset <= base - 1; offset++) begin
+      settle_lead();
+      merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{offset}, slot, retries, latency);
+      $display("%0.1f ns: tick at %0d cycles: slot H + %0d after %0d retries, issue after %0d cycles", $realtime,
+               offset, slot, retries, latency);
+      slot_of.push_back(slot);
+      retries_of.push_back(retries);
+      latency_of.push_back(latency);
+    end
+    last = -1;
+    foreach (retries_of[i]) if (retries_of[i] != 0) last = i;
+    if (last < 1 || last == retries_of.size() - 1 || retries_of[last - 1] != 1)
+      fail("tick at the commit result: the sweep does not end the sent-back offsets inside its range");
+    else begin
+      if (latency_of[last] != latency_of[last - 1] + 1)
+        fail($sformatf("tick at the commit result: issue after %0d cycles, expected %0d", latency_of[last],
+                       latency_of[last - 1] + 1));
+      if (retries_of[last] != 1 || slot_of[last] != 4)
+        fail($sformatf("tick at the commit result: slot H + %0d after %0d retries, expected H + 4 after 1",
+                       slot_of[last], retries_of[last]));
+      else $display("%0.1f ns: tick at the commit result: retry in H + 4, pass", $realtime);
+    end
+    foreach (retries_of[i])
+      if ((retries_of[i] == 1 && slot_of[i] != 4) || (retries_of[i] == 0 && slot_of[i] != 2) || retries_of[i] > 1)
+        fail($sformatf("tick at %0d cycles: slot H + %0d after %0d retries", base - 16 + i, slot_of[i], retries_of[i]));
+
+    reset_offset = base - 16 + last;
+    test_launch_tick();
+    test_deferred_result(base, base - 16 + last);
+    test_new_at_result(base, base - 16 + last);
+    test_lead_pair(1'b0);
+    test_lead_pair(1'b1);
+    send_ticks(8);
+    check_counters("after the retries at the commit result");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Lead rules around the commit result
+
+  // Send a split on qubit 50 with no tick and return its distance from the head, which is L
+  task automatic probe_lead(output longint distance);
+    bit [63:0] probe = op(OP_SPLIT, 50);
+    longint head_before = model.head;
+    bit seen;
+    send(probe);
+    wait_issued(probe[23:0], 1000, seen);
+    if (!seen) fail("lead probe not issued");
+    distance = model.issue_slot_of[int'(probe[23:0])] - head_before;
+    wait_drained();
+  endtask
+
+  // A split on qubit 0 leaves sb[0] at H + 3, so the next merge 0-36 starts one slot further out than L
+  task automatic hold_qubit_zero();
+    send(op(OP_SPLIT, 0));
+    wait_drained();
+  endtask
+
+  // The first tick offset that sends merge 0-36 back puts the tick in its launch cycle. The slot was chosen
+  // against the old head and the search does not count that tick, so the retry starts at L = 2 in H + 3.
+  // One cycle later the tick is the first one the search sees, and the retry starts at L = 3 in H + 4.
+  task automatic test_launch_tick();
+    longint slot, latency;
+    int retries;
+    int launch = -1;
+    longint slot_next;
+    int retries_next;
+
+    $display("%0.1f ns: a tick in the launch cycle of a search", $realtime);
+    for (int offset = 0; offset <= 20 && launch < 0; offset++) begin
+      settle_lead();
+      merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{offset}, slot, retries, latency);
+      $display("%0.1f ns: launch tick: tick at %0d cycles: slot H + %0d after %0d retries", $realtime, offset, slot,
+               retries);
+      if (retries != 0) launch = offset;
+      else if (slot != 3) fail($sformatf("launch tick: tick at %0d cycles: slot H + %0d, expected H + 3", offset, slot));
+    end
+    if (launch < 1) begin
+      fail("launch tick: no tick offset from 1 to 20 cycles sends the merge back");
+      return;
+    end
+    settle_lead();
+    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{launch + 1}, slot_next, retries_next, latency);
+    $display("%0.1f ns: launch tick: tick at %0d cycles: slot H + %0d after %0d retries", $realtime, launch + 1,
+             slot_next, retries_next);
+    if (slot != 3 || retries != 1)
+      fail($sformatf("launch tick: tick in the launch cycle (%0d cycles): H + %0d after %0d retries, expected H + 3 after 1",
+                     launch, slot, retries));
+    else $display("%0.1f ns: launch tick: tick in the launch cycle not counted, H + 3 after 1 retry, pass", $realtime);
+    if (slot_next != 4 || retries_next != 1)
+      fail($sformatf("launch tick: tick one cycle after launch: H + %0d after %0d retries, expected H + 4 after 1",
+                     slot_next, retries_next));
+    else $display("%0.1f ns: launch tick: tick one cycle after launch counted, H + 4 after 1 retry, pass", $realtime);
+  endtask
+
+  // Merge 0-36 starts in H + 3 and a tick falls where commit would resolve. Commit waits a cycle, writes the
+  // slot at distance 2 and counts the tick, so the lead is 1 and the next new search starts at L = 3.
+  task automatic test_deferred_result(input longint base, input int deferred);
+    longint slot, latency, distance;
+    int retries;
+    int none [$];
+
+    $display("%0.1f ns: a tick in the result cycle of a search that commits", $realtime);
+    settle_lead();
+    hold_qubit_zero();
+    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), '{deferred}, slot, retries, latency);
+    probe_lead(distance);
+    $display("%0.1f ns: deferred result: slot H + %0d after %0d retries, issue after %0d cycles, next search at H + %0d",
+             $realtime, slot, retries, latency, distance);
+    if (slot != 3 || retries != 0 || latency != base + 1 || distance != 3)
+      fail($sformatf("deferred result: H + %0d after %0d retries in %0d cycles, next search H + %0d, expected H + 3 after 0 in %0d, next H + 3",
+                     slot, retries, latency, distance, base + 1));
+    else $display("%0.1f ns: deferred result: result one cycle later, tick counted, next search at L = 3, pass", $realtime);
+
+    // the same search with no tick leaves the lead at 0
+    settle_lead();
+    hold_qubit_zero();
+    merge_with_ticks(op(OP_MERGE, 0, 36, 0, 1), none, slot, retries, latency);
+    probe_lead(distance);
+    if (slot != 3 || retries != 0 || distance != 2)
+      fail($sformatf("no tick: H + %0d after %0d retries, next search H + %0d, expected H + 3 after 0, next H + 2",
+                     slot, retries, distance));
+    else $display("%0.1f ns: no tick: next search at L = 2, pass", $realtime);
+  endtask
+
+  // Merge 0-36 starts in H + 3, sees one tick and commits, which raises the lead from 0 to 1. A split sent
+  // at each offset around the result starts at H + 4 while the merge holds H + 3, then at H + 3 once, when
+  // it is prepared in the result cycle and takes the lead before the update, and at H + 4 from the new lead.
+  task automatic test_new_at_result(input longint base, input int deferred);
+    longint distance_of [$];
+    int first = deferred - 10;
+    int found = -1;
+    int count = 0;
+
+    $display("%0.1f ns: a new search prepared in the cycle of a commit result", $realtime);
+    for (int offset = first; offset <= deferred + 4; offset++) begin
+      bit [63:0] merge = op(OP_MERGE, 0, 36, 0, 1);
+      bit [63:0] split = op(OP_SPLIT, 50);
+      longint head_before;
+      longint accept;
+      bit seen_merge, seen_split;
+      settle_lead();
+      hold_qubit_zero();
+      head_before = model.head;
+      send(merge);
+      wait_sent();
+      accept = accept_cycle_of[int'(merge[23:0])];
+      fork
+        tick_at(accept + base / 2);
+        begin
+          while (cycle < accept + offset) @(posedge drive_clk);
+          send(split);
+        end
+      join
+      wait_issued(merge[23:0], 2000, seen_merge);
+      wait_issued(split[23:0], 2000, seen_split);
+      if (!seen_merge || !seen_split) fail($sformatf("result cycle: offset %0d: merge or split not issued", offset));
+      distance_of.push_back(model.issue_slot_of[int'(split[23:0])] - head_before);
+      $display("%0.1f ns: result cycle: split sent at %0d cycles: merge in H + %0d, split in H + %0d", $realtime,
+               offset, model.issue_slot_of[int'(merge[23:0])] - head_before, distance_of[$]);
+      if (model.issue_slot_of[int'(merge[23:0])] != head_before + 3)
+        fail($sformatf("result cycle: offset %0d: merge in H + %0d, expected H + 3", offset,
+                       model.issue_slot_of[int'(merge[23:0])] - head_before));
+      wait_drained();
+    end
+    foreach (distance_of[i])
+      if (distance_of[i] == 3) begin
+        found = i;
+        count++;
+      end else if (distance_of[i] != 4)
+        fail($sformatf("result cycle: split sent at %0d cycles in H + %0d, expected H + 3 or H + 4", first + i,
+                       distance_of[i]));
+    if (count != 1 || found == 0 || found == distance_of.size() - 1)
+      fail($sformatf("result cycle: %0d offsets with the split in H + 3, expected exactly 1 inside the sweep", count));
+    else $display("%0.1f ns: result cycle: split prepared in the result cycle in H + 3 (old lead 0), the next in H + %0d (new lead 1), pass",
+                  $realtime, distance_of[found + 1]);
+  endtask
+
+  // A core reset at each cycle around the result of a merge that commit sends back after raising the lead.
+  // The merge is never issued, RETRIES restarts at 0 and the first new search starts at L = 2.
+  task automatic test_reset_at_result(input longint base, input int deferred);
+    int passed = 0;
+
+    $display("%0.1f ns: a core reset around the result of a returned search", $realtime);
+    for (int offset = deferred - 3; offset <= deferred + 3; offset++) begin
+      bit [63:0] merge = op(OP_MERGE, 0, 36, 0, 1);
+      int tag = merge[23:0];
+      bit [63:0] probe;
+      longint accept, head_before;
+      bit [31:0] retries_reset, retries_after;
+      int issued_at_reset;
+      bit stale = 1'b0;
+      bit seen;
+      settle_lead();
+      send(merge);
+      wait_sent();
+      accept = accept_cycle_of[tag];
+      tick_at(accept + base / 2);
+      while (cycle < accept + offset) @(posedge drive_clk);
+      issued_at_reset = issue_order.size();
+      pulse_core_reset(1);
+      wait_init();
+      disable_and_wait_idle();
+      write_reg(REG_COMMAND, 32'h1);
+      model.ring_clear();
+      enable_scheduler();
+      read_reg(REG_RETRIES, retries_reset);
+      probe = op(OP_MERGE, 0, 36, 0, 1);
+      head_before = model.head;
+      send(probe);
+      wait_issued(probe[23:0], 2000, seen);
+      read_reg(REG_RETRIES, retries_after);
+      for (int i = issued_at_reset; i < issue_order.size(); i++) if (issue_order[i] == tag) stale = 1'b1;
+      $display("%0.1f ns: reset at result: reset at %0d cycles: RETRIES %0d after reset, next merge in H + %0d after %0d retries%s",
+               $realtime, offset, retries_reset, seen ? model.issue_slot_of[int'(probe[23:0])] - head_before : -1,
+               retries_after - retries_reset, stale ? ", stale merge issued" : "");
+      if (stale || !seen || retries_reset != 0 || retries_after != 0 ||
+          model.issue_slot_of[int'(probe[23:0])] != head_before + 2)
+        fail($sformatf("reset at result: reset at %0d cycles: expected no stale issue, RETRIES 0 and H + 2 after 0 retries",
+                       offset));
+      else passed++;
+      send_ticks(4);
+    end
+    if (passed == 7) $display("%0.1f ns: reset at result: 7 reset cycles, pass", $realtime);
+    check_counters("after the resets at the commit result");
+  endtask
+
+  // Merge A starts at H + 2. One tick later merge B starts at H + 3, and two more ticks follow while both
+  // search. A saw 3 ticks and B 2, and commit sends both back. Each retry takes L from the lead of its own
+  // result: A starts at L = 5 and B at L = 4 from the final head, in either order of the results. When A
+  // resolves first, B's result lowers the lead from 3 to 2. Release 1.0 gave A H + 2 and B H + 5. With a
+  // shorter B the two results follow each other in back-to-back commits.
+  task automatic test_lead_pair(input bit back_to_back);
+    bit [63:0] merges [$];
+    bit [63:0] skip = '0;
+    bit [63:0] first, second;
+    longint accept, head_after;
+    longint slot_first, slot_second;
+    bit seen;
+    bit [31:0] count_before, count_after;
+
+    $display("%0.1f ns: two returned searches, %s", $realtime,
+             back_to_back ? "results in back-to-back commits" : "the second result lowers the lead");
+    skip[40] = 1'b1;
+    long_merges(1, skip, merges);
+    first = merges[0];
+    skip[first[60:54]] = 1'b1;
+    skip[first[53:47]] = 1'b1;
+    long_merges(1, skip, merges, back_to_back ? 16 : 26);
+    second = merges[0];
+    first[23:0] = 24'(++next_tag);
+    second[23:0] = 24'(++next_tag);
+    settle_lead();
+    read_reg(REG_RETRIES, count_before);
+    send(first);
+    wait_sent();
+    accept = accept_cycle_of[int'(first[23:0])];
+    tick_at(accept + 14);
+    send(second);
+    tick_at(accept + 34);
+    tick_at(accept + 44);
+    head_after = model.head;
+    wait_issued(first[23:0], 3000, seen);
+    wait_issued(second[23:0], 3000, seen);
+    read_reg(REG_RETRIES, count_after);
+    slot_first = model.issue_slot_of[int'(first[23:0])] - head_after;
+    slot_second = model.issue_slot_of[int'(second[23:0])] - head_after;
+    $display("%0.1f ns: A in H + %0d, B in H + %0d after %0d retries, expected H + 5, H + 4 after 2", $realtime,
+             slot_first, slot_second, count_after - count_before);
+    if (slot_first != 5 || slot_second != 4 || count_after - count_before != 2)
+      fail($sformatf("two returned searches: A in H + %0d, B in H + %0d after %0d retries, expected H + 5, H + 4 after 2",
+                     slot_first, slot_second, count_after - count_before));
+    else $display("%0.1f ns: two returned searches: pass", $realtime);
+  endtask
+
+  // After a core reset every row is occupied, so a measure fails in each and parks at the horizon. A tick
+  // frees the row at distance 63, and the parked retry takes it after 62 retries.
+  task automatic test_horizon_retry();
+    bit [63:0] instr = op(OP_MEASURE, 6);
+    int tag = instr[23:0];
+    longint head_before;
+    bit [31:0] count_before, count_after;
+    bit seen;
+
+    $display("%0.1f ns: a retry at the horizon, distance 63", $realtime);
+    send_ticks(70);
+    pulse_core_reset(4);
+    wait_init();
+    disable_and_wait_idle();
+    enable_scheduler();
+    head_before = model.head;
+    read_reg(REG_RETRIES, count_before);
+    send(instr);
+    wait_sent();
+    while (cycle < accept_cycle_of[tag] + PARK_OFFSET + 40) @(posedge drive_clk);
+    read_reg(REG_RETRIES, count_after);
+    if (was_issued(tag) || count_after - count_before != 62)
+      fail($sformatf("horizon: %0d retries before the tick, expected 62 and no issue", count_after - count_before));
+    send_ticks(1);
+    wait_issued(tag, 1000, seen);
+    read_reg(REG_RETRIES, count_after);
+    $display("%0.1f ns: horizon: slot H + %0d after %0d retries, expected H + 64 after 62", $realtime,
+             model.issue_slot_of[tag] - head_before, count_after - count_before);
+    if (!seen || model.issue_slot_of[tag] != head_before + 64 || count_after - count_before != 62)
+      fail($sformatf("horizon: slot H + %0d after %0d retries, expected H + 64 after 62",
+                     model.issue_slot_of[tag] - head_before, count_after - count_before));
+    else $display("%0.1f ns: horizon: pass", $realtime);
+    send_ticks(66);
+    check_counters("after the retry at the horizon");
+  endtask
+
   // Concurrent searches take the first slots that no other search holds, so four merges sent together
   // land in H + 2 to H + 5 in order. The first is the shortest, and a fifth merge takes its engine while
   // the others still search. Its qubit holds it to H + 5, H + 3 or H + 4, so it passes one, three or two
@@ -1770,9 +2177,9 @@
     check_counters("after the disable in a burst");
 
     // Four ticks at the minimum spacing while four merges search, so every commit finds its slot at the
-    // head or behind it. The retry of the first resolved search takes the lead before its own result and
-    // starts at L = 2. The others follow a search that saw at least 3 ticks and start at L = 5. In the
-    // second round the merge in engine 3 is the shortest and resolves first.
+    // head or behind it. Every search saw at least 3 ticks, so each retry starts at L = 5, the first resolved
+    // in H + 5 and the others after it in order. In the second round the merge in engine 3 is the shortest
+    // and resolves first.
     for (int round = 0; round < 2; round++) begin
       int first_resolved = (round == 0) ? 0 : 3;
       int rank = 0;
@@ -1801,10 +2208,10 @@
       wait_drained();
       foreach (merges[i]) begin
         longint distance = model.issue_slot_of[int'(merges[i][23:0])] - model.head;
-        longint expected = 2;
+        longint expected = 5;
         if (i != first_resolved) begin
-          expected = 5 + rank;
           rank++;
+          expected = 5 + rank;
         end
         $display("%0.1f ns: merge %0d of the burst in slot H + %0d", $realtime, i, distance);
         if (distance != expected)
@@ -2701,6 +3108,93 @@
       wait_drained();
     end
     check_counters("after the moves onto released tiles");
+
+    test_longest_search();
+  endtask
+
+  // A corridor that snakes over rows 0 to 6, walled by defects, so an inject from (0, 1) into the patch at
+  // (6, 2) floods for 63 steps, the longest search the step store allows
+  function automatic void snake_layout();
+    clear_layout();
+    for (int t = 16 * 7; t < 256; t++) layout_code[t] = 2'd3;
+    for (int c = 0; c < 16; c++) begin
+      if (c != 15) layout_code[16 + c] = 2'd3;
+      if (c != 0) layout_code[48 + c] = 2'd3;
+      if (c != 15) layout_code[80 + c] = 2'd3;
+    end
+    place(0, 6, 2, 1'b1);
+  endfunction
+
+  // At the specification's tick period for the longest search every search sees at most 3 ticks. Each
+  // send-back then raises the lead by at least one, so the operation issues after at most 3 retries.
+  localparam int LONGEST_TICK_PERIOD = 46;
+  localparam int LONGEST_RETRY_BOUND = 3;
+
+  task automatic test_longest_search();
+    bit [1:0] old_code [256];
+    bit [9:0] old_patch [128];
+    tiles_t path;
+    bit [63:0] probe = make_instr(OP_INJECT, 7'd0, 7'd0, 1'b0, 1'b0, 8'd1, 24'd0);
+    int worst = 0;
+    int passed = 0;
+
+    $display("%0.1f ns: the longest search at a tick period of %0d cycles", $realtime, LONGEST_TICK_PERIOD);
+    old_code = layout_code;
+    old_patch = layout_patch;
+    snake_layout();
+    disable_and_wait_idle();
+    send_ticks(6);
+    write_layout_changes(old_code, old_patch);
+    write_reg(REG_COMMAND, 32'h1);
+    model.ring_clear();
+    enable_scheduler();
+    if (!model.expected_path(probe, model.head + 2, '0, path) || popcount(path) != 64) begin
+      fail($sformatf("longest search: the snake gives a path of %0d tiles, expected 64", popcount(path)));
+      return;
+    end
+
+    // the search alone with no tick
+    begin
+      bit [63:0] inject = probe;
+      bit seen;
+      inject[23:0] = 24'(++next_tag);
+      send(inject);
+      wait_sent();
+      wait_issued(inject[23:0], 2000, seen);
+      if (!seen) fail("longest search: not issued with no tick");
+      else $display("%0.1f ns: longest search: 63 steps, issued %0d cycles after its transfer with no tick", $realtime,
+                    issue_cycle_of[int'(inject[23:0])] - accept_cycle_of[int'(inject[23:0])]);
+      wait_drained();
+    end
+
+    // periodic ticks at five phases of the transfer
+    tick_period = LONGEST_TICK_PERIOD;
+    for (int phase = 0; phase < 5; phase++) begin
+      bit [63:0] inject = probe;
+      bit [31:0] count_before, count_after;
+      bit seen;
+      inject[23:0] = 24'(++next_tag);
+      while (tick_phase != (9 * phase) % LONGEST_TICK_PERIOD) @(posedge drive_clk);
+      read_reg(REG_RETRIES, count_before);
+      send(inject);
+      wait_sent();
+      wait_issued(inject[23:0], 3000, seen);
+      read_reg(REG_RETRIES, count_after);
+      $display("%0.1f ns: longest search: phase %0d: %s after %0d retries, expected at most %0d", $realtime, phase,
+               seen ? "issued" : "not issued", count_after - count_before, LONGEST_RETRY_BOUND);
+      if (!seen || count_after - count_before > LONGEST_RETRY_BOUND)
+        fail($sformatf("longest search: phase %0d: %s after %0d retries, expected an issue after at most %0d", phase,
+                       seen ? "issued" : "not issued", count_after - count_before, LONGEST_RETRY_BOUND));
+      else passed++;
+      if (count_after - count_before > worst) worst = count_after - count_before;
+      wait_drained();
+    end
+    tick_period = 0;
+    core_cycles(50);
+    if (passed == 5)
+      $display("%0.1f ns: longest search: issued at every phase, at most %0d retries, bound %0d, pass", $realtime, worst,
+               LONGEST_RETRY_BOUND);
+    check_counters("after the longest search");
   endtask
 
   // Groups of four sent together after the engines drained, rotated so each starts once in each engine
