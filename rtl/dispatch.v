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
    integer k;

    reg  [1:0]   state [0:ENGINES-1];
    reg  [6:0]   slot [0:ENGINES-1];
    reg  [6:0]   retry_distance [0:ENGINES-1];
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
    reg  [6:0]   base_distance;
    reg  [6:0]   furthest_distance;

    // Start far enough ahead to outlast the search
    // A search that sees a tick before it commits would find its slot too
    // close to the head, and its retry two after the head would fail the
    // same way for as long as searches outlast the tick period. The ticks
    // seen by the last resolved search are added to the minimum distance.
    reg  [1:0]   lead;
    wire [6:0]   lead_floor = 7'd2 + {5'b0, lead};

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
                if (behind[6] || after < lead_floor) begin
                    retry_distance[g] <= lead_floor;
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

    wire         illegal = (sel_opcode > OP_INJECT)
                         | (is_merge & (sel_qubit_a == sel_qubit_b))
                         | ~patch_entry_a[9]
                         | (is_merge & ~patch_entry_b[9])
                         | (is_move & ~destination_routable);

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
    reg  [6:0]        retry_base;
    reg               failed_empty;
    always @(*) begin
        failed_record = {FIELDS{1'b0}};
        retry_record = {FIELDS{1'b0}};
        retry_base = 7'd0;
        failed_empty = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            failed_record = failed_record | (records[FIELDS * i +: FIELDS] & {FIELDS{failed_hot[i]}});
            retry_record = retry_record | (records[FIELDS * i +: FIELDS] & {FIELDS{retry_hot[i]}});
            retry_base = retry_base | (retry_distance[i] & {7{retry_hot[i]}});
            failed_empty = failed_empty | (row_empty[i] & failed_hot[i]);
        end
    end

    // Look up the failed operation's window entry
    wire [3:0]   failed_index = failed_record[4:1];
    wire         failed_pending = move_pending[failed_index] | release_pending;
    wire         retry_move = retry_record[80:78] == OP_MOVE;

    // Find a slot
    // The first slot at or after the minimum that no other searching
    // engine holds. With at most ENGINES - 1 others, ENGINES candidates
    // always leave one, unless the horizon cuts them off.
    wire [6:0]   floor = do_retry ? retry_base : base_distance;
    wire         mover = do_retry ? retry_move : is_move;
    wire [6:0]   minimum = (mover && furthest_distance > floor) ? furthest_distance : floor;
    wire [ENGINES-1:0] exclude = retry_hot & {ENGINES{do_retry}};

    reg  [ENGINES-1:0] candidate_ok;
    reg  [6:0]         candidate_slot [0:ENGINES-1];
    reg  [7:0]         candidate_distance;
    reg                taken;
    always @(*) begin
        for (k = 0; k < ENGINES; k = k + 1) begin
            candidate_distance = {1'b0, minimum} + k[7:0];
            candidate_slot[k] = head + candidate_distance[6:0];
            taken = 1'b0;
            for (i = 0; i < ENGINES; i = i + 1) begin
                taken = taken | (searching[i] & ~exclude[i] & (slot[i] == candidate_slot[k]));
            end
            candidate_ok[k] = (candidate_distance <= 8'd63) & ~taken;
        end
    end

    reg          slot_found;
    reg  [6:0]   slot_chosen;
    always @(*) begin
        slot_found = 1'b0;
        slot_chosen = 7'd0;
        for (k = ENGINES - 1; k >= 0; k = k - 1) begin
            if (candidate_ok[k]) begin
                slot_found = 1'b1;
                slot_chosen = candidate_slot[k];
            end
        end
    end

    // Decide the fate of the window operation
    wire         new_reject = do_new & new_illegal;
    wire         new_cancel = do_new & ~new_illegal & ~go;
    wire         new_launch = do_new & ~new_illegal & go & (|free_hot) & slot_found & ~(is_move & release_full);
    wire         launch_retry = do_retry & slot_found;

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

    // Count the ticks each search sees
    reg  [1:0]   ticks_seen [0:ENGINES-1];
    reg  [1:0]   resolved_ticks;
    always @(*) begin
        resolved_ticks = 2'd0;
        for (i = 0; i < ENGINES; i = i + 1) begin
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
                    state[g] <= slot_found ? SEARCH : (wake ? RETRY : PARKED);
                end else if (load) begin
                    state[g] <= SEARCH;
                end else if (waiting[g] && wake) begin
                    state[g] <= RETRY;
                end
            end

            always @(posedge clk) begin
                if (load || (launch_retry && retry_hot[g])) begin
                    slot[g] <= slot_chosen;
                end
            end

            always @(posedge clk) begin
                if (load || (launch_retry && retry_hot[g])) begin
                    ticks_seen[g] <= 2'd0;
                end else if (searching[g] && tick && ticks_seen[g] != 2'd3) begin
                    ticks_seen[g] <= ticks_seen[g] + 2'd1;
                end
            end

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

    always @(posedge clk) begin
        if (launch_retry) begin
            start_source <= retry_record[29:22];
            start_target <= retry_record[21:14];
            start_source_sides <= retry_record[13:10];
            start_target_sides <= retry_record[9:6];
            start_no_flood <= retry_record[5];
            start_row <= slot_chosen[5:0];
        end else if (new_launch) begin
            start_source <= new_source;
            start_target <= new_target;
            start_source_sides <= new_source_sides;
            start_target_sides <= new_target_sides;
            start_no_flood <= new_no_flood;
            start_row <= slot_chosen[5:0];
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
