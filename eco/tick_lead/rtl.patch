--- a/rtl/dispatch.v
+++ b/rtl/dispatch.v
@@ -130,15 +130,16 @@
     // Start far enough ahead to outlast the search
     // A search that sees a tick before it commits would find its slot too
     // close to the head, and its retry two after the head would fail the
-    // same way for as long as searches outlast the tick period. The ticks
-    // seen by the last resolved search are added to the minimum distance.
+    // same way for as long as searches outlast the tick period. The lead
+    // holds 2 plus the ticks seen by the last resolved search, and is the
+    // minimum distance itself, so no adder follows it.
     // A retry is prepared from the lead that this cycle's commit result sets,
     // so that the retry of the search that commit sends back already starts
     // at the updated distance. New searches keep the registered lead.
-    reg  [1:0]   lead;
-    wire [1:0]   next_lead;
-    wire [6:0]   lead_floor = 7'd2 + {5'b0, lead};
-    wire [6:0]   retry_floor = 7'd2 + {5'b0, next_lead};
+    reg  [4:0]   lead;
+    wire [4:0]   resolved_lead;
+    wire [6:0]   lead_floor = {2'b0, lead};
+    wire [6:0]   resolved_floor = {2'b0, resolved_lead};
 
     wire [6:0]   distance_a = slot_a - next_head;
     wire [6:0]   distance_b = slot_b - next_head;
@@ -153,6 +154,10 @@
     end
 
     // Prepare each engine's retry distance
+    // The floor is picked first, since the commit result arrives long before
+    // the distance from the head, and one compare then serves both leads.
+    wire [6:0]   retry_floor = commit_result ? resolved_floor : lead_floor;
+
     generate
         for (g = 0; g < ENGINES; g = g + 1) begin : prepare
             wire [6:0] behind = slot[g] - next_head;
@@ -342,25 +347,30 @@
         end
     end
 
-    // Count the ticks each search sees
-    reg  [1:0]   ticks_seen [0:ENGINES-1];
-    reg  [1:0]   resolved_ticks;
+    // Count the ticks each search sees, as 2 plus the count
+    reg  [4:0]   ticks_seen [0:ENGINES-1];
+    reg  [4:0]   resolved_ticks;
     always @(*) begin
-        resolved_ticks = 2'd0;
+        resolved_ticks = 5'd0;
         for (i = 0; i < ENGINES; i = i + 1) begin
-            resolved_ticks = resolved_ticks | (ticks_seen[i] & {2{view_select[i]}});
+            resolved_ticks = resolved_ticks | (ticks_seen[i] & {5{view_select[i]}});
         end
     end
 
+    assign resolved_lead = resolved_ticks;
+
     always @(posedge clk) begin
         if (!rst_n) begin
-            lead <= 2'd0;
+            lead <= 5'd2;
         end else if (commit_result) begin
             lead <= resolved_ticks;
         end
     end
 
-    assign next_lead = commit_result ? resolved_ticks : lead;
+    // Check that a result names one engine and never comes with a tick
+    result_select_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+        commit_result |-> ($onehot(view_select) && !tick))
+        else $fatal(1, "dispatch check: %m: a commit result without exactly one engine, or in a tick cycle");
 
     // Wake parked retries on anything that can free a slot
     wire         wake = tick | commit_result | do_fail;
@@ -394,14 +404,23 @@
                 end
             end
 
+            // Hold the count at 2 outside a search, or 3 in a tick cycle, so that a
+            // launch needs no clear of its own and counts a tick in its own cycle.
+            // The start is measured from the head of the launch cycle, so that tick
+            // brings the slot one closer too. Commit reads the count only while the
+            // engine searches.
             always @(posedge clk) begin
-                if (load || (launch_retry && retry_hot[g])) begin
-                    ticks_seen[g] <= 2'd0;
-                end else if (searching[g] && tick && ticks_seen[g] != 2'd3) begin
-                    ticks_seen[g] <= ticks_seen[g] + 2'd1;
+                if (!searching[g]) begin
+                    ticks_seen[g] <= 5'd2 + {4'b0, tick};
+                end else if (tick && ticks_seen[g] != 5'd31) begin
+                    ticks_seen[g] <= ticks_seen[g] + 5'd1;
                 end
             end
 
+            result_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+                (commit_result && view_select[g]) |-> searching[g])
+                else $fatal(1, "dispatch check: %m: a commit result for an engine that does not search");
+
             clock_gate gate (
                 .clk         (clk),
                 .enable      (load),
