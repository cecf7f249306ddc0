// Patch occupancy map and release queue

module patch_map (
    input              clk,
    input              scan_en,
    input              rst_n,
    input      [6:0]   head,
    input              rebuild_start,
    output reg         rebuild_busy,
    output             sweep_read,
    output     [6:0]   sweep_qubit,
    input              sweep_granted,
    input              entry_valid,
    input      [7:0]   entry_tile,
    input              mark_valid,
    input      [7:0]   mark_tile,
    input              release_push,
    input      [6:0]   release_slot,
    input      [7:0]   release_tile,
    output             release_full,
    output             release_pending,
    input      [7:0]   check_tile,
    output             check_held,
    output reg [255:0] map
);

    integer i;

    // Sweep the patch table
    // Reset starts the sweep as well, since the table keeps its contents
    // through a core reset. An entry whose read lost copy A's port to a
    // write or a configuration read is read again in the next cycle.
    reg  [7:0]  sweep_index;
    reg         sweep_data;

    always @(posedge clk) begin
        if (!rst_n || rebuild_start) begin
            rebuild_busy <= 1'b1;
            sweep_index <= 8'd0;
            sweep_data <= 1'b0;
        end else if (rebuild_busy) begin
            sweep_index <= sweep_index + {7'b0, sweep_granted};
            sweep_data <= sweep_granted;
            rebuild_busy <= ~sweep_index[7] | sweep_data;
        end
    end

    assign sweep_read = rebuild_busy & ~sweep_index[7];
    assign sweep_qubit = sweep_index[6:0];

    // Hold pending source releases
    reg  [14:0] queue [0:7];
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    reg  [3:0]  queue_count;

    wire [6:0]  front_slot = queue[queue_head][14:8];
    wire [7:0]  front_tile = queue[queue_head][7:0];
    wire [6:0]  front_distance = front_slot - head;
    wire        front_passed = (queue_count != 4'd0) & (front_distance >= 7'd64);

    // Update one tile a cycle
    // A mark wins over a release, which waits in the queue.
    wire        rebuild_set = sweep_data & entry_valid;
    wire        release_now = front_passed & ~mark_valid & ~rebuild_busy;
    wire        update = rebuild_set | mark_valid | release_now;
    wire        update_set = rebuild_set | mark_valid;

    reg  [7:0]  update_tile;
    always @(*) begin
        if (rebuild_set) begin
            update_tile = entry_tile;
        end else if (mark_valid) begin
            update_tile = mark_tile;
        end else begin
            update_tile = front_tile;
        end
    end

    // Decode the tile by row and column
    wire [15:0]  column_hot = 16'b1 << update_tile[3:0];
    wire [15:0]  row_hot = 16'b1 << update_tile[7:4];
    wire [15:0]  row_set = row_hot & {16{update & update_set}};
    wire [15:0]  row_clear = row_hot & {16{update & ~update_set}};
    wire         clear_all = ~rst_n | rebuild_start;

    // Clock the map only in cycles that can change it
    // A bit changes only on an update or a clear. The enable is wider than
    // update and leaves out the patch table's read data: every rebuild cycle
    // with sweep data (a superset of rebuild_set), every mark, every cycle in
    // which the queue's front has passed (a superset of release_now), and
    // every clear. In the other cycles every bit would load its own value.
    wire        map_clk;

    clock_gate map_gate (
        .clk         (clk),
        .enable      (sweep_data | mark_valid | front_passed | clear_all),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
    );

    always @(posedge map_clk) begin
        for (i = 0; i < 256; i = i + 1) begin
            map[i] <= (row_set[i / 16] & column_hot[i % 16])
                    | (map[i] & ~((row_clear[i / 16] & column_hot[i % 16]) | clear_all));
        end
    end

    // Step the queue
    // A rebuild empties it, because the rewritten table is taken as the
    // whole truth about where patches stand.
    always @(posedge clk) begin
        if (!rst_n || rebuild_start) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (release_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (release_now) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {3'b0, release_push} - {3'b0, release_now};
        end
    end

    always @(posedge clk) begin
        if (release_push) begin
            queue[queue_tail] <= {release_slot, release_tile};
        end
    end

    assign release_full = queue_count[3];
    assign release_pending = queue_count != 4'd0;

    // Look up the checked tile by row, then by column
    wire [15:0]  check_column = 16'b1 << check_tile[3:0];
    wire [15:0]  check_row = 16'b1 << check_tile[7:4];
    reg          check_marked;
    always @(*) begin
        check_marked = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            check_marked = check_marked | (check_row[i] & |(map[16 * i +: 16] & check_column));
        end
    end

    // Match it against the queued sources
    reg  [2:0]   check_offset;
    reg          check_queued;
    always @(*) begin
        check_queued = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            check_offset = i[2:0] - queue_head;
            check_queued = check_queued | (({1'b0, check_offset} < queue_count) & (queue[i][7:0] == check_tile));
        end
    end

    // Report a patch that no queued release will remove
    assign check_held = check_marked & ~check_queued;

endmodule
