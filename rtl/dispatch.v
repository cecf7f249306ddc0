// Operation dispatch

module dispatch #(
    parameter ENGINES = 4
) (
    input                            clk,
    input                            rst_n,
    input                            scan_en,
    input                            tick,
    input      [6:0]                 head,
    input      [6:0]                 furthest,
    input                            go,
    input                            sel_valid,
    input      [3:0]                 sel_index,
    input      [2:0]                 sel_opcode,
    input      [6:0]                 sel_qubit_a,
    input      [6:0]                 sel_qubit_b,
    input                            sel_basis_a,
    input                            sel_basis_b,
    input      [7:0]                 sel_tile,
    input      [23:0]                sel_tag,
    output                           sel_release,
    output                           command_valid,
    output     [1:0]                 command_kind,
    output     [3:0]                 command_index,
    input      [15:0]                move_pending,
    input      [6:0]                 sb_slot_a,
    input      [6:0]                 sb_slot_b,
    output                           patch_read,
    input                            patch_granted,
    input      [9:0]                 patch_entry_a,
    input      [9:0]                 patch_entry_b,
    input      [255:0]               routable,
    input                            release_full,
    input                            release_pending,
    input                            destination_held,
    output reg [ENGINES-1:0]         start,
    output reg [7:0]                 start_source,
    output reg [7:0]                 start_target,
    output reg [3:0]                 start_source_sides,
    output reg [3:0]                 start_target_sides,
    output reg                       start_no_flood,
    output reg [5:0]                 start_row,
    output reg [ENGINES-1:0]         fail_ack,
    input      [ENGINES-1:0]         done,
    input      [ENGINES-1:0]         found,
    input      [ENGINES-1:0]         row_empty,
    output     [ENGINES-1:0]         searching,
    output     [ENGINES*7-1:0]       slots,
    output reg [ENGINES*ENGINES-1:0] order,
    input      [ENGINES-1:0]         view_select,
    output reg [6:0]                 view_slot,
    output reg [2:0]                 view_opcode,
    output reg [6:0]                 view_qubit_a,
    output reg [6:0]                 view_qubit_b,
    output reg                       view_basis_a,
    output reg                       view_basis_b,
    output reg [7:0]                 view_tile,
    output reg [23:0]                view_tag,
    output reg [3:0]                 view_index,
    output reg [7:0]                 view_source,
    output reg [7:0]                 view_target,
    output reg                       view_orientation,
    input                            commit_result,
    input                            commit_success,
    output reg                       retry_event,
    output reg                       unroutable_event,
    output reg                       illegal_event,
    output reg                       error_valid,
    output reg [63:0]                error_instr,
    output                           idle
);

    localparam OP_MERGE = 3'd0;
    localparam OP_MOVE = 3'd2;
    localparam OP_INJECT = 3'd4;

    localparam FREE = 2'd0;
    localparam SEARCH = 2'd1;
    localparam RETRY = 2'd2;
    localparam PARKED = 2'd3;

    localparam READ = 2'd0;
    localparam DECODE = 2'd1;
    localparam LAUNCH = 2'd2;

    localparam COMMAND_REMOVE = 2'd0;
    localparam COMMAND_RETURN = 2'd1;
    localparam COMMAND_WAIT = 2'd2;

    localparam [3:0] NORTH_SOUTH = 4'b0101;
    localparam [3:0] EAST_WEST = 4'b1010;
    localparam [3:0] ALL_SIDES = 4'b1111;

    localparam FIELDS = 81;

    integer i;
    integer j;
    integer k;

    reg  [1:0]   state [0:ENGINES-1];
    reg  [6:0]   slot [0:ENGINES-1];
    wire [ENGINES*FIELDS-1:0] records;

    wire [6:0]   next_head = head + {6'b0, tick};

    // Expose the busy slots
    genvar g;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : expose
            assign searching[g] = state[g] == SEARCH;
            assign slots[7 * g +: 7] = slot[g];
        end
    endgenerate

    // Step through the patch read and decode
    reg  [1:0]   phase;

    assign patch_read = sel_valid & (phase == READ);

    // Follow the scoreboard every cycle
    // The start slot is rebuilt from live values each cycle, so a tick
    // while the operation waits can only leave it at most two slots stale,
    // which the clamp to the minimum distance absorbs.
    reg  [6:0]   slot_a;
    reg  [6:0]   slot_b;

    always @(posedge clk) begin
        slot_a <= sb_slot_a;
        slot_b <= sb_slot_b;
    end

    // Start far enough ahead to outlast the search
    // A search that sees a tick before it commits would find its slot too
    // close to the head, and its retry two after the head would fail the
    // same way for as long as searches outlast the tick period. The lead
    // holds 2 plus the ticks seen by the last resolved search, and is the
    // minimum distance itself, so no adder follows it.
    // A retry is prepared from the lead that this cycle's commit result sets,
    // so that the retry of the search that commit sends back already starts
    // at the updated distance. New searches keep the registered lead.
    reg  [4:0]   lead;
    wire [4:0]   resolved_lead;
    wire [6:0]   lead_floor = {2'b0, lead};
    wire [6:0]   resolved_floor = {2'b0, resolved_lead};
    wire [6:0]   retry_floor = commit_result ? resolved_floor : lead_floor;

    // Prepare the candidate slots a cycle ahead
    // The candidates are registered so that the slot choice has only equality
    // compares left. Each start is the latest of its bounds, measured from the
    // head that the next cycle sees. The bounds are compared in parallel, and
    // every bound's candidates are summed beside the compares, which then only
    // select. A candidate is in range while its distance stays within 63.
    wire [6:0]   furthest_distance = furthest - next_head;

    // Prepare the new operation's candidates
    // A merge starts after the later operand, a move no earlier than the
    // furthest committed slot. The opcode is taken a cycle before the launch.
    // The window changes it only when it takes a new entry, at least three
    // cycles before that entry can launch.
    reg  [6:0]         slot_new [0:ENGINES-1];
    reg  [ENGINES-1:0] slot_new_in_range;

    wire [6:0]   distance_a = slot_a - next_head;
    wire [6:0]   distance_b = slot_b - next_head;
    wire         new_from_b = (sel_opcode == OP_MERGE) & (distance_b > distance_a);
    wire         new_from_lead = new_from_b ? (distance_b < lead_floor) : (distance_a < lead_floor);
    wire         new_from_furthest = (sel_opcode == OP_MOVE)
                                   & (new_from_lead ? (furthest_distance > lead_floor) : (furthest_distance > distance_a));

    always @(posedge clk) begin
        for (k = 0; k < ENGINES; k = k + 1) begin
            if (new_from_furthest) begin
                slot_new[k] <= furthest + k[6:0];
                slot_new_in_range[k] <= ({1'b0, furthest_distance} + k[7:0]) <= 8'd63;
            end else if (new_from_lead) begin
                slot_new[k] <= next_head + lead_floor + k[6:0];
                slot_new_in_range[k] <= ({1'b0, lead_floor} + k[7:0]) <= 8'd63;
            end else if (new_from_b) begin
                slot_new[k] <= slot_b + k[6:0];
                slot_new_in_range[k] <= ({1'b0, distance_b} + k[7:0]) <= 8'd63;
            end else begin
                slot_new[k] <= slot_a + k[6:0];
                slot_new_in_range[k] <= ({1'b0, distance_a} + k[7:0]) <= 8'd63;
            end
        end
    end

    // Prepare each engine's retry candidates
    // A retry starts one after its failed slot, or at the lead if the head
    // has passed the failed slot or the slot after it is closer than the lead.
    // A move also starts no earlier than the furthest committed slot. The
    // floor is picked first, since the commit result arrives long before the
    // distance from the head.
    reg  [ENGINES*7-1:0] slot_retry [0:ENGINES-1];
    reg  [ENGINES-1:0]   slot_retry_in_range [0:ENGINES-1];

    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : prepare
            wire [6:0] behind = slot[g] - next_head;
            wire [6:0] after = behind + 7'd1;
            wire       mover = records[FIELDS * g + 78 +: 3] == OP_MOVE;
            wire       from_after = ~behind[6] & (after >= retry_floor);
            wire       from_furthest = mover & (from_after ? (furthest_distance > after) : (furthest_distance > retry_floor));

            always @(posedge clk) begin
                for (k = 0; k < ENGINES; k = k + 1) begin
                    if (from_furthest) begin
                        slot_retry[g][7 * k +: 7] <= furthest + k[6:0];
                        slot_retry_in_range[g][k] <= ({1'b0, furthest_distance} + k[7:0]) <= 8'd63;
                    end else if (from_after) begin
                        slot_retry[g][7 * k +: 7] <= slot[g] + 7'd1 + k[6:0];
                        slot_retry_in_range[g][k] <= ({1'b0, after} + k[7:0]) <= 8'd63;
                    end else begin
                        slot_retry[g][7 * k +: 7] <= next_head + retry_floor + k[6:0];
                        slot_retry_in_range[g][k] <= ({1'b0, retry_floor} + k[7:0]) <= 8'd63;
                    end
                end
            end
        end
    endgenerate

    // Decode the operands
    wire [7:0]   tile_a = patch_entry_a[7:0];
    wire [7:0]   tile_b = patch_entry_b[7:0];
    wire [3:0]   sides_a = (sel_basis_a ^ patch_entry_a[8]) ? EAST_WEST : NORTH_SOUTH;
    wire [3:0]   sides_b = (sel_basis_b ^ patch_entry_b[8]) ? EAST_WEST : NORTH_SOUTH;
    wire         is_merge = sel_opcode == OP_MERGE;
    wire         is_move = sel_opcode == OP_MOVE;
    wire         is_inject = sel_opcode == OP_INJECT;
    wire         single = (sel_opcode == 3'd1) | (sel_opcode == 3'd3);

    // Look up the move destination by row, then by column
    wire [15:0]  destination_column = 16'b1 << sel_tile[3:0];
    wire [15:0]  destination_row = 16'b1 << sel_tile[7:4];
    reg          destination_routable;
    always @(*) begin
        destination_routable = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            destination_routable = destination_routable | (destination_row[i] & |(routable[16 * i +: 16] & destination_column));
        end
    end

    // Reject a move onto a patch that stays
    // Every older move has committed by now, so only the release queue can
    // still free a marked destination. Without it the move would retry for
    // ever and hold back every later move.
    wire         illegal = (sel_opcode > OP_INJECT)
                         | (is_merge & (sel_qubit_a == sel_qubit_b))
                         | ~patch_entry_a[9]
                         | (is_merge & ~patch_entry_b[9])
                         | (is_move & ~destination_routable)
                         | (is_move & destination_held);

    reg  [7:0]   new_source;
    reg  [7:0]   new_target;
    reg  [3:0]   new_source_sides;
    reg  [3:0]   new_target_sides;
    reg          new_no_flood;
    reg          new_orientation;
    reg          new_illegal;

    always @(posedge clk) begin
        if (phase == DECODE) begin
            new_source <= is_inject ? sel_tile : tile_a;
            new_target <= is_merge ? tile_b : ((is_move) ? sel_tile : tile_a);
            new_source_sides <= is_merge ? sides_a : ALL_SIDES;
            new_target_sides <= is_merge ? sides_b : (is_inject ? sides_a : ALL_SIDES);
            new_no_flood <= single;
            new_orientation <= patch_entry_a[8];
            new_illegal <= illegal;
        end
    end

    // Choose this cycle's action
    // A finished search that failed comes first, then a waiting retry,
    // then the operation from the window. One action runs each cycle, so
    // the slot finder always sees the slots taken the cycle before.
    reg  [ENGINES-1:0] failed_hot;
    reg  [ENGINES-1:0] retry_hot;
    reg  [ENGINES-1:0] free_hot;
    reg  [ENGINES-1:0] waiting;

    always @(*) begin
        failed_hot = {ENGINES{1'b0}};
        retry_hot = {ENGINES{1'b0}};
        free_hot = {ENGINES{1'b0}};
        for (i = ENGINES - 1; i >= 0; i = i - 1) begin
            if (searching[i] && done[i] && !found[i]) begin
                failed_hot = {ENGINES{1'b0}};
                failed_hot[i] = 1'b1;
            end
            if (state[i] == RETRY) begin
                retry_hot = {ENGINES{1'b0}};
                retry_hot[i] = 1'b1;
            end
            if (state[i] == FREE) begin
                free_hot = {ENGINES{1'b0}};
                free_hot[i] = 1'b1;
            end
            waiting[i] = state[i] == PARKED;
        end
    end

    wire         do_fail = |failed_hot;
    wire         do_retry = ~do_fail & (|retry_hot);
    wire         do_new = ~do_fail & ~do_retry & sel_valid & (phase == LAUNCH);

    // Gather the chosen records
    reg  [FIELDS-1:0] failed_record;
    reg  [FIELDS-1:0] retry_record;
    reg               failed_empty;
    always @(*) begin
        failed_record = {FIELDS{1'b0}};
        retry_record = {FIELDS{1'b0}};
        failed_empty = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            failed_record = failed_record | (records[FIELDS * i +: FIELDS] & {FIELDS{failed_hot[i]}});
            retry_record = retry_record | (records[FIELDS * i +: FIELDS] & {FIELDS{retry_hot[i]}});
            failed_empty = failed_empty | (row_empty[i] & failed_hot[i]);
        end
    end

    // Look up the failed operation's window entry
    wire [3:0]   failed_index = failed_record[4:1];
    wire         failed_pending = move_pending[failed_index] | release_pending;

    // Find a slot
    // The first candidate that no searching engine holds. With at most
    // ENGINES - 1 others, ENGINES candidates always leave one, unless the
    // horizon cuts them off. Every engine's retry candidates are checked
    // before the retrying engine is known, and a retrying engine is not
    // searching, so it is left out of its own check. The action picks the
    // new operation or the retry only at the end.
    reg  [ENGINES-1:0] new_ok;
    reg  [ENGINES-1:0] retry_ok [0:ENGINES-1];
    reg                new_taken;
    reg                retry_taken;
    always @(*) begin
        for (k = 0; k < ENGINES; k = k + 1) begin
            new_taken = 1'b0;
            for (i = 0; i < ENGINES; i = i + 1) begin
                new_taken = new_taken | (searching[i] & (slot[i] == slot_new[k]));
            end
            new_ok[k] = slot_new_in_range[k] & ~new_taken;
        end
        for (j = 0; j < ENGINES; j = j + 1) begin
            for (k = 0; k < ENGINES; k = k + 1) begin
                retry_taken = 1'b0;
                for (i = 0; i < ENGINES; i = i + 1) begin
                    if (i != j) begin
                        retry_taken = retry_taken | (searching[i] & (slot[i] == slot_retry[j][7 * k +: 7]));
                    end
                end
                retry_ok[j][k] = slot_retry_in_range[j][k] & ~retry_taken;
            end
        end
    end

    reg          new_found;
    reg  [6:0]   new_chosen;
    always @(*) begin
        new_found = 1'b0;
        new_chosen = 7'd0;
        for (k = ENGINES - 1; k >= 0; k = k - 1) begin
            if (new_ok[k]) begin
                new_found = 1'b1;
                new_chosen = slot_new[k];
            end
        end
    end

    reg  [ENGINES-1:0] engine_found;
    reg  [6:0]         engine_chosen [0:ENGINES-1];
    reg                retry_found;
    reg  [6:0]         retry_chosen;
    always @(*) begin
        retry_found = 1'b0;
        retry_chosen = 7'd0;
        for (j = 0; j < ENGINES; j = j + 1) begin
            engine_found[j] = 1'b0;
            engine_chosen[j] = 7'd0;
            for (k = ENGINES - 1; k >= 0; k = k - 1) begin
                if (retry_ok[j][k]) begin
                    engine_found[j] = 1'b1;
                    engine_chosen[j] = slot_retry[j][7 * k +: 7];
                end
            end
            retry_found = retry_found | (engine_found[j] & retry_hot[j]);
            retry_chosen = retry_chosen | (engine_chosen[j] & {7{retry_hot[j]}});
        end
    end

    // Decide the fate of the window operation
    wire         new_reject = do_new & new_illegal;
    wire         new_cancel = do_new & ~new_illegal & ~go;
    wire         new_launch = do_new & ~new_illegal & go & (|free_hot) & new_found & ~(is_move & release_full);
    wire         launch_retry = do_retry & retry_found;

    // Decide the fate of a failed search
    wire         fail_retire = do_fail & failed_empty & ~failed_pending;
    wire         fail_return = do_fail & failed_empty & failed_pending;

    // Release the window entry or hand it back
    assign sel_release = new_reject | new_cancel | new_launch;
    assign command_valid = new_reject | new_cancel | fail_retire | fail_return;
    assign command_kind = (new_reject | fail_retire) ? COMMAND_REMOVE : (new_cancel ? COMMAND_RETURN : COMMAND_WAIT);
    assign command_index = do_fail ? failed_index : sel_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= READ;
        end else if (sel_release) begin
            phase <= READ;
        end else if (phase == READ && patch_read && patch_granted) begin
            phase <= DECODE;
        end else if (phase == DECODE) begin
            phase <= LAUNCH;
        end
    end

    // Count the ticks each search sees, as 2 plus the count
    reg  [4:0]   ticks_seen [0:ENGINES-1];
    reg  [4:0]   resolved_ticks;
    always @(*) begin
        resolved_ticks = 5'd0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            resolved_ticks = resolved_ticks | (ticks_seen[i] & {5{view_select[i]}});
        end
    end

    assign resolved_lead = resolved_ticks;

    always @(posedge clk) begin
        if (!rst_n) begin
            lead <= 5'd2;
        end else if (commit_result) begin
            lead <= resolved_ticks;
        end
    end

    // Check that a result names one engine and never comes with a tick
    result_select_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        commit_result |-> ($onehot(view_select) && !tick))
        else $fatal(1, "dispatch check: %m: a commit result without exactly one engine, or in a tick cycle");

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
                    state[g] <= FREE;
                end else if (commit_result && view_select[g]) begin
                    state[g] <= commit_success ? FREE : RETRY;
                end else if (do_fail && failed_hot[g]) begin
                    state[g] <= failed_empty ? FREE : RETRY;
                end else if (do_retry && retry_hot[g]) begin
                    state[g] <= retry_found ? SEARCH : (wake ? RETRY : PARKED);
                end else if (load) begin
                    state[g] <= SEARCH;
                end else if (waiting[g] && wake) begin
                    state[g] <= RETRY;
                end
            end

            // Pick the slot by the engine's state, which settles before the launch
            always @(posedge clk) begin
                if (load || (launch_retry && retry_hot[g])) begin
                    slot[g] <= retry_hot[g] ? retry_chosen : new_chosen;
                end
            end

            // Hold the count at 2 outside a search, or 3 in a tick cycle, so that a
            // launch needs no clear of its own and counts a tick in its own cycle.
            // The start is measured from the head of the launch cycle, so that tick
            // brings the slot one closer too. Commit reads the count only while the
            // engine searches.
            always @(posedge clk) begin
                if (!searching[g]) begin
                    ticks_seen[g] <= 5'd2 + {4'b0, tick};
                end else if (tick && ticks_seen[g] != 5'd31) begin
                    ticks_seen[g] <= ticks_seen[g] + 5'd1;
                end
            end

            result_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                (commit_result && view_select[g]) |-> searching[g])
                else $fatal(1, "dispatch check: %m: a commit result for an engine that does not search");

            // Check that the window never offers an entry that this engine still holds
            // An engine holds the entry in its record from its launch until it is
            // freed, whether it searches, waits to retry or is parked.
            entry_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                new_launch |-> (state[g] == FREE || data[4:1] != sel_index))
                else $fatal(1, "dispatch check: %m: window entry %0d launched again while this engine holds it",
                            $sampled(sel_index));

            clock_gate gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always @(posedge record_clk) begin
                data <= {sel_opcode, sel_qubit_a, sel_qubit_b, sel_basis_a, sel_basis_b, sel_tile, sel_tag,
                         new_source, new_target, new_source_sides, new_target_sides, new_no_flood,
                         sel_index, new_orientation};
            end

            assign records[FIELDS * g +: FIELDS] = data;
        end
    endgenerate

    // Check that no two searches hold one slot
    genvar h;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : search_pair
            for (h = g + 1; h < ENGINES; h = h + 1) begin : other
                slot_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                    !(searching[g] && searching[h] && slot[g] == slot[h]))
                    else $fatal(1, "dispatch check: %m: engines %0d and %0d both search in slot %0d", g, h,
                                $sampled(slot[g]));
            end
        end
    endgenerate

    // Keep the engines in dispatch order
    always @(posedge clk) begin
        if (!rst_n) begin
            order <= {ENGINES*ENGINES{1'b0}};
        end else if (new_launch) begin
            for (i = 0; i < ENGINES; i = i + 1) begin
                for (k = 0; k < ENGINES; k = k + 1) begin
                    if (free_hot[i] && i != k) begin
                        order[ENGINES * i + k] <= 1'b1;
                    end else if (free_hot[k]) begin
                        order[ENGINES * i + k] <= 1'b0;
                    end
                end
            end
        end
    end

    // Start an engine
    always @(posedge clk) begin
        if (!rst_n) begin
            start <= {ENGINES{1'b0}};
        end else begin
            start <= (free_hot & {ENGINES{new_launch}}) | (retry_hot & {ENGINES{launch_retry}});
        end
    end

    // Take the fields by the action, which settles before the launch
    always @(posedge clk) begin
        if (launch_retry || new_launch) begin
            if (do_retry) begin
                start_source <= retry_record[29:22];
                start_target <= retry_record[21:14];
                start_source_sides <= retry_record[13:10];
                start_target_sides <= retry_record[9:6];
                start_no_flood <= retry_record[5];
                start_row <= retry_chosen[5:0];
            end else begin
                start_source <= new_source;
                start_target <= new_target;
                start_source_sides <= new_source_sides;
                start_target_sides <= new_target_sides;
                start_no_flood <= new_no_flood;
                start_row <= new_chosen[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fail_ack <= {ENGINES{1'b0}};
        end else begin
            fail_ack <= failed_hot & {ENGINES{do_fail}};
        end
    end

    // Report events
    always @(posedge clk) begin
        if (!rst_n) begin
            retry_event <= 1'b0;
            unroutable_event <= 1'b0;
            illegal_event <= 1'b0;
            error_valid <= 1'b0;
        end else begin
            retry_event <= do_fail & ~fail_retire;
            unroutable_event <= fail_retire;
            illegal_event <= new_reject;
            error_valid <= fail_retire | new_reject;
        end
    end

    // Keep the rejected instruction
    // The reserved field is not stored, so it reads back as zero.
    wire [50:0]  error_fields = fail_retire ? failed_record[80:30]
                                            : {sel_opcode, sel_qubit_a, sel_qubit_b, sel_basis_a, sel_basis_b, sel_tile, sel_tag};

    always @(posedge clk) begin
        if (fail_retire || new_reject) begin
            error_instr <= {error_fields[50:24], 13'b0, error_fields[23:0]};
        end
    end

    // Show the record the commit unit holds
    always @(*) begin
        view_slot = 7'd0;
        view_opcode = 3'd0;
        view_qubit_a = 7'd0;
        view_qubit_b = 7'd0;
        view_basis_a = 1'b0;
        view_basis_b = 1'b0;
        view_tile = 8'd0;
        view_tag = 24'd0;
        view_source = 8'd0;
        view_target = 8'd0;
        view_index = 4'd0;
        view_orientation = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            if (view_select[i]) begin
                view_slot = view_slot | slot[i];
                view_opcode = view_opcode | records[FIELDS * i + 78 +: 3];
                view_qubit_a = view_qubit_a | records[FIELDS * i + 71 +: 7];
                view_qubit_b = view_qubit_b | records[FIELDS * i + 64 +: 7];
                view_basis_a = view_basis_a | records[FIELDS * i + 63];
                view_basis_b = view_basis_b | records[FIELDS * i + 62];
                view_tile = view_tile | records[FIELDS * i + 54 +: 8];
                view_tag = view_tag | records[FIELDS * i + 30 +: 24];
                view_source = view_source | records[FIELDS * i + 22 +: 8];
                view_target = view_target | records[FIELDS * i + 14 +: 8];
                view_index = view_index | records[FIELDS * i + 1 +: 4];
                view_orientation = view_orientation | records[FIELDS * i];
            end
        end
    end

    // Report when nothing is held
    reg          any_busy;
    always @(*) begin
        any_busy = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            any_busy = any_busy | (state[i] != FREE);
        end
    end

    assign idle = ~any_busy & ~sel_valid;

endmodule
