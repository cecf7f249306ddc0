--- a/rtl/dispatch.v
+++ b/rtl/dispatch.v
@@ -123,47 +123,52 @@
     // while the operation waits can only leave it at most two slots stale,
     // which the clamp to the minimum distance absorbs.
     reg  [6:0]   slot_a;
     reg  [6:0]   slot_b;
     reg  [6:0]   base_distance;
     reg  [6:0]   furthest_distance;
 
     // Start far enough ahead to outlast the search
     // A search that sees a tick before it commits would find its slot too
     // close to the head, and its retry two after the head would fail the
     // same way for as long as searches outlast the tick period. The ticks
     // seen by the last resolved search are added to the minimum distance.
+    // A retry is prepared from the lead that this cycle's commit result sets,
+    // so that the retry of the search that commit sends back already starts
+    // at the updated distance. New searches keep the registered lead.
     reg  [1:0]   lead;
+    wire [1:0]   next_lead;
     wire [6:0]   lead_floor = 7'd2 + {5'b0, lead};
+    wire [6:0]   retry_floor = 7'd2 + {5'b0, next_lead};
 
     wire [6:0]   distance_a = slot_a - next_head;
     wire [6:0]   distance_b = slot_b - next_head;
     wire         use_b = (sel_opcode == OP_MERGE) & (distance_b > distance_a);
     wire [6:0]   later = use_b ? distance_b : distance_a;
 
     always @(posedge clk) begin
         slot_a <= sb_slot_a;
         slot_b <= sb_slot_b;
         base_distance <= (later < lead_floor) ? lead_floor : later;
         furthest_distance <= furthest - next_head;
     end
 
     // Prepare each engine's retry distance
     generate
         for (g = 0; g < ENGINES; g = g + 1) begin : prepare
             wire [6:0] behind = slot[g] - next_head;
             wire [6:0] after = behind + 7'd1;
             always @(posedge clk) begin
-                if (behind[6] || after < lead_floor) begin
-                    retry_distance[g] <= lead_floor;
+                if (behind[6] || after < retry_floor) begin
+                    retry_distance[g] <= retry_floor;
                 end else begin
                     retry_distance[g] <= after;
                 end
             end
         end
     endgenerate
 
     // Decode the operands
     wire [7:0]   tile_a = patch_entry_a[7:0];
     wire [7:0]   tile_b = patch_entry_b[7:0];
     wire [3:0]   sides_a = (sel_basis_a ^ patch_entry_a[8]) ? EAST_WEST : NORTH_SOUTH;
     wire [3:0]   sides_b = (sel_basis_b ^ patch_entry_b[8]) ? EAST_WEST : NORTH_SOUTH;
@@ -346,24 +351,26 @@
             resolved_ticks = resolved_ticks | (ticks_seen[i] & {2{view_select[i]}});
         end
     end
 
     always @(posedge clk) begin
         if (!rst_n) begin
             lead <= 2'd0;
         end else if (commit_result) begin
             lead <= resolved_ticks;
         end
     end
 
+    assign next_lead = commit_result ? resolved_ticks : lead;
+
     // Wake parked retries on anything that can free a slot
     wire         wake = tick | commit_result | do_fail;
 
     // Update the records
     generate
         for (g = 0; g < ENGINES; g = g + 1) begin : record
             wire       record_clk;
             wire       load = new_launch & free_hot[g];
             reg  [FIELDS-1:0] data;
 
             always @(posedge clk) begin
                 if (!rst_n) begin
