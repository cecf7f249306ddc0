// Patch occupancy map and release queue

module patch_map (
    input              clk,
    input              rst_n,
    input      [6:0]   head,
    input              rebuild_start,
    output reg         rebuild_busy,
    output             sweep_read,
    output     [6:0]   sweep_qubit,
    input              entry_valid,
    input      [7:0]   entry_tile,
    input              mark_valid,
    input      [7:0]   mark_tile,
    input              release_push,
    input      [6:0]   release_slot,
    input      [7:0]   release_tile,
    output             release_full,
    output             release_pending,
    output reg [255:0] map
);

    integer i;

    // Sweep the patch table
    // Reset starts the sweep as well, since the table keeps its contents
    // through a core reset.
    reg  [7:0]  sweep_index;
    reg         sweep_data;

    always @(posedge clk) begin
        if (!rst_n || rebuild_start) begin
            rebuild_busy <= 1'b1;
            sweep_index <= 8'd0;
            sweep_data <= 1'b0;
        end else if (rebuild_busy) begin
            sweep_index <= sweep_index + {7'b0, ~sweep_index[7]};
            sweep_data <= ~sweep_index[7];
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

    always @(posedge clk) begin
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

endmodule
