// Commit unit

module commit_unit #(
    parameter ENGINES = 4
) (
    input                            clk,
    input                            rst_n,
    input                            scan_en,
    input                            tick,
    input      [6:0]                 head,
    input                            ring_clear,
    input                            sweep_busy,
    input      [ENGINES-1:0]         done,
    input      [ENGINES-1:0]         found,
    input      [ENGINES-1:0]         searching,
    input      [ENGINES*ENGINES-1:0] order,
    input      [ENGINES*7-1:0]       slots,
    input      [ENGINES*256-1:0]     paths,
    input                            issue_space,
    output reg [ENGINES-1:0]         view_select,
    input      [6:0]                 view_slot,
    input      [2:0]                 view_opcode,
    input      [6:0]                 view_qubit_a,
    input      [6:0]                 view_qubit_b,
    input                            view_basis_a,
    input                            view_basis_b,
    input      [7:0]                 view_tile,
    input      [23:0]                view_tag,
    input      [7:0]                 view_source,
    input      [7:0]                 view_target,
    input                            view_orientation,
    output                           ring_read,
    output     [5:0]                 ring_read_row,
    input      [255:0]               ring_data,
    output                           ring_write,
    output     [5:0]                 ring_write_row,
    output     [255:0]               ring_write_data,
    input      [255:0]               patch_map,
    output reg [ENGINES-1:0]         ack,
    output                           result_valid,
    output                           result_success,
    output                           issue_push,
    output     [63:0]                issue_header,
    output     [255:0]               issue_path,
    output                           update,
    output                           update_both,
    output     [6:0]                 update_slot,
    output                           mark_valid,
    output     [7:0]                 mark_tile,
    output                           release_push,
    output     [6:0]                 release_slot,
    output     [7:0]                 release_tile,
    output                           issue_move,
    output     [8:0]                 issue_move_entry,
    output reg [6:0]                 furthest,
    output                           idle
);

    localparam OP_MERGE = 3'd0;
    localparam OP_MOVE = 3'd2;
    localparam OP_INJECT = 3'd4;

    localparam IDLE = 2'd0;
    localparam LOAD = 2'd1;
    localparam CHECK = 2'd2;
    localparam DECIDE = 2'd3;

    integer i;

    reg  [1:0]   state;
    reg  [255:0] row;
    reg  [255:0] path;
    reg          collision;
    reg          in_range;

    wire         is_move = view_opcode == OP_MOVE;
    wire [6:0]   next_head = head + {6'b0, tick};

    // Pick the oldest finished engine
    wire [ENGINES-1:0] ready = done & found & searching;
    reg  [ENGINES-1:0] oldest;
    reg  [6:0]         grant_slot;
    always @(*) begin
        grant_slot = 7'd0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            oldest[i] = ready[i] & ~|(order[ENGINES * i +: ENGINES] & ready);
            grant_slot = grant_slot | (slots[7 * i +: 7] & {7{oldest[i]}});
        end
    end

    // Grant when copy B is free and the issue buffer has room
    wire         grant = (state == IDLE) & (|ready) & issue_space & ~tick & ~sweep_busy;

    assign ring_read = grant;
    assign ring_read_row = grant_slot[5:0];

    // Resolve in the first cycle without a tick
    wire         resolve = (state == DECIDE) & ~tick;
    wire         success = resolve & ~collision & in_range;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (grant) begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    state <= CHECK;
                end
                CHECK: begin
                    state <= DECIDE;
                end
                default: begin
                    if (resolve) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            view_select <= {ENGINES{1'b0}};
            ack <= {ENGINES{1'b0}};
        end else begin
            if (grant) begin
                view_select <= oldest;
            end
            ack <= oldest & {ENGINES{grant}};
        end
    end

    // Take the row and the path
    reg  [255:0] chosen_path;
    always @(*) begin
        chosen_path = 256'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            chosen_path = chosen_path | (paths[256 * i +: 256] & {256{view_select[i]}});
        end
    end

    wire         path_clk;

    clock_gate path_gate (
        .clk         (clk),
        .enable      (state == LOAD),
        .test_enable (scan_en),
        .gated_clk   (path_clk)
    );

    always @(posedge path_clk) begin
        path <= chosen_path;
    end

    // The row loads in LOAD and CHECK alone, two cycles of each commit, so its
    // clock is gated by the state register.
    wire         row_clk;

    clock_gate row_gate (
        .clk         (clk),
        .enable      ((state == LOAD) | (state == CHECK)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        if (state == LOAD) begin
            row <= ring_data;
        end else if (state == CHECK) begin
            row <= row | path;
        end
    end

    // Exclude the operation's own patches
    // A move's destination stays in the check, so a move onto a tile that
    // still waits for its release fails as a collision does.
    wire [15:0]  source_row = (16'b1 << view_source[7:4]) & {16{view_opcode != OP_INJECT}};
    wire [15:0]  source_column = 16'b1 << view_source[3:0];
    wire [15:0]  target_row = (16'b1 << view_target[7:4]) & {16{view_opcode != OP_MOVE}};
    wire [15:0]  target_column = 16'b1 << view_target[3:0];
    reg  [255:0] own_tiles;
    always @(*) begin
        for (i = 0; i < 256; i = i + 1) begin
            own_tiles[i] = (source_row[i / 16] & source_column[i % 16]) | (target_row[i / 16] & target_column[i % 16]);
        end
    end

    // Check the path
    wire [6:0]   slot_distance = view_slot - head;
    wire [6:0]   furthest_distance = furthest - head;
    wire         before_furthest = is_move & (slot_distance < furthest_distance);
    wire         overlap = |(row & path);
    wire         crosses_patch = |(path & patch_map & ~own_tiles);

    // Compare the slot with the head of the next cycle
    wire [6:0]   next_distance = view_slot - next_head;
    wire         next_in_range = (next_distance >= 7'd2) & (next_distance <= 7'd63);

    always @(posedge clk) begin
        if (state == CHECK) begin
            collision <= overlap | crosses_patch | before_furthest;
        end
    end

    always @(posedge clk) begin
        if (state == CHECK || state == DECIDE) begin
            in_range <= next_in_range;
        end
    end

    // Write the row and release the operation
    assign result_valid = resolve;
    assign result_success = success;

    assign ring_write = success;
    assign ring_write_row = view_slot[5:0];
    assign ring_write_data = row;

    assign issue_push = success;
    assign issue_header = {view_opcode, view_qubit_a, view_qubit_b, view_basis_a, view_basis_b,
                           view_tile, view_slot, 6'b0, view_tag};
    assign issue_path = path;

    assign update = success;
    assign update_both = view_opcode == OP_MERGE;
    assign update_slot = view_slot + 7'd1;

    assign mark_valid = success & is_move;
    assign mark_tile = view_target;
    assign release_push = success & is_move;
    assign release_slot = view_slot;
    assign release_tile = view_source;

    // Hand the moved patch to the issue buffer
    // The patch table takes the new tile only when the move leaves through
    // the port, so a core reset that empties the buffer leaves the patch on
    // its old tile in the table, as on the fabric.
    assign issue_move = success & is_move;
    assign issue_move_entry = {view_orientation, view_target};

    // Track the furthest committed slot
    always @(posedge clk) begin
        if (!rst_n) begin
            furthest <= 7'd63;
        end else if (ring_clear) begin
            furthest <= next_head + 7'd1;
        end else if (success) begin
            if (slot_distance > furthest_distance) begin
                furthest <= view_slot;
            end
        end else if (tick && furthest == next_head) begin
            furthest <= next_head + 7'd1;
        end
    end

    assign idle = state == IDLE;

    // Check the commit latency
    // The count starts in a cycle in which an engine shows a found path, no
    // older engine does, commit is idle, the issue buffer has room and no
    // tick arrives (cycle 0). It ends in the cycle whose edge writes the row
    // or sends the engine to retry, which is cycle 3, or cycle 4 after a
    // tick clear, so the row is written within 5 cycles. The check looks
    // back from cycle 4 and skips starts that a reset cut short. It is one
    // check over all engines, because the simulator mixes up the history of
    // a past value taken inside a generate loop.
    wire [ENGINES-1:0] latency_start = oldest & {ENGINES{(state == IDLE) & issue_space & ~tick}};
    wire [ENGINES-1:0] latency_end = view_select & {ENGINES{result_valid}};

    commit_latency: assert property (
        @(posedge clk) disable iff (!rst_n)
        ($past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n))
        |-> ~|($past(latency_start, 4) & ~(latency_end | $past(latency_end) | $past(latency_end, 2) | $past(latency_end, 3)))
    ) else $error("commit took more than 5 cycles for engines %b", $past(latency_start, 4));

endmodule
