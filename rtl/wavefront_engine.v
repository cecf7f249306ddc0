// Wavefront engine

module wavefront_engine (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          start,
    input  [7:0]   src_tile,
    input  [7:0]   tgt_tile,
    input  [3:0]   src_sides,
    input  [3:0]   tgt_sides,
    input          no_flood,
    input  [5:0]   row_index,
    output         row_req,
    output [5:0]   row_req_index,
    input          row_grant,
    input  [255:0] row_bus,
    input          row_bus_valid,
    input  [255:0] routable,
    input  [255:0] patch_map,
    output         done,
    output reg     found,
    output reg     row_empty,
    output [255:0] path,
    output         busy,
    input          ack
);

    // Name the one-hot state bits
    localparam IDLE    = 0;
    localparam REQUEST = 1;
    localparam WAIT    = 2;
    localparam CHECK   = 3;
    localparam FLOOD   = 4;
    localparam TRACE   = 5;
    localparam TAIL    = 6;
    localparam DONE    = 7;

    // Mark the edge columns
    localparam [255:0] WEST_COLUMN = {16{16'h0001}};
    localparam [255:0] EAST_COLUMN = {16{16'h8000}};

    reg  [7:0]   state;
    reg  [7:0]   state_next;

    reg  [7:0]   target;
    reg          same_tile;
    reg  [3:0]   exit_sides;
    reg  [3:0]   entry_sides;
    reg          single_tile;
    reg  [5:0]   ring_row;

    reg  [7:0]   current;
    reg  [7:0]   current_next;
    reg  [5:0]   step;
    reg          spreading;
    reg  [3:0]   moves;
    reg          first_pick;
    reg          hit;
    reg          empty;
    reg          loaded;
    reg  [15:0]  row_groups;

    reg  [255:0] front;
    reg  [255:0] open;

    wire         load = state[WAIT] & row_bus_valid;
    wire         last_step = &step;
    wire         step_zero = ~|step;
    wire         advance = spreading & ~empty & ~last_step;
    wire         tracing = state[TRACE] | state[TAIL];

    // Decode the current tile
    // The decode is held at zero while the flood spreads, so the front
    // register needs no select between its flood and path inputs.
    wire [15:0]  row_select = 16'b1 << current[7:4];
    wire [15:0]  column_select = 16'b1 << current[3:0];
    wire [15:0]  row_mark = row_select & {16{~spreading}};
    wire [255:0] current_hot;

    genvar r;
    genvar c;
    generate
        for (r = 0; r < 16; r = r + 1) begin : decode_row
            for (c = 0; c < 16; c = c + 1) begin : decode_column
                assign current_hot[16 * r + c] = row_mark[r] & column_select[c];
            end
        end
    endgenerate

    // Expand the front by one tile
    wire         move_north = moves[0];
    wire         move_east = moves[1];
    wire         move_south = moves[2];
    wire         move_west = moves[3];

    wire [255:0] from_south = {16'b0, front[255:16]};
    wire [255:0] from_north = {front[239:0], 16'b0};
    wire [255:0] from_west = {front[254:0], 1'b0} & ~WEST_COLUMN;
    wire [255:0] from_east = {1'b0, front[255:1]} & ~EAST_COLUMN;

    wire [255:0] entered = (from_south & {256{move_north}})
                         | (from_north & {256{move_south}})
                         | (from_west & {256{move_east}})
                         | (from_east & {256{move_west}});

    wire [255:0] front_next = entered & open;

    // Select the neighbours of the current tile
    // The flood looks around the target in the front and the trace looks
    // around the current tile in the store row, so one selector serves both.
    wire [255:0] store_data;
    wire [255:0] search_data = (front & {256{state[FLOOD]}}) | (store_data & {256{state[TRACE]}});
    wire [15:0]  column_bits;
    wire [15:0]  row_bits;

    generate
        for (r = 0; r < 16; r = r + 1) begin : select_column
            assign column_bits[r] = |(search_data[16 * r +: 16] & column_select);
        end

        for (c = 0; c < 16; c = c + 1) begin : select_row
            wire [15:0] slice;
            for (r = 0; r < 16; r = r + 1) begin : gather
                assign slice[r] = search_data[16 * r + c];
            end
            assign row_bits[c] = |(slice & row_select);
        end
    endgenerate

    wire [15:0]  row_above = row_select >> 1;
    wire [15:0]  row_below = row_select << 1;
    wire [15:0]  column_right = column_select << 1;
    wire [15:0]  column_left = column_select >> 1;

    wire [3:0]   neighbours;
    assign neighbours[0] = |(column_bits & row_above);
    assign neighbours[1] = |(row_bits & column_right);
    assign neighbours[2] = |(column_bits & row_below);
    assign neighbours[3] = |(row_bits & column_left);

    // Mask the sides in use
    // A front tile north of the target moves south into it, so in the
    // flood each entry side pairs with the opposite move direction.
    reg  [3:0]   side_mask;
    always @(*) begin
        if (state[FLOOD]) begin
            side_mask = entry_sides & {move_east, move_north, move_west, move_south};
        end else if (first_pick) begin
            side_mask = entry_sides;
        end else begin
            side_mask = 4'b1111;
        end
    end

    wire [3:0]   candidates = neighbours & side_mask;
    wire         hit_next = |candidates;

    // Pick in north, east, south, west order
    always @(*) begin
        if (candidates[0]) begin
            current_next = {current[7:4] - 4'd1, current[3:0]};
        end else if (candidates[1]) begin
            current_next = {current[7:4], current[3:0] + 4'd1};
        end else if (candidates[2]) begin
            current_next = {current[7:4] + 4'd1, current[3:0]};
        end else if (candidates[3]) begin
            current_next = {current[7:4], current[3:0] - 4'd1};
        end else begin
            current_next = current;
        end
    end

    // Sequence the search
    always @(*) begin
        state_next = state;
        if (state[IDLE] && start) begin
            state_next = 8'b0;
            state_next[REQUEST] = 1'b1;
        end
        if (state[REQUEST] && row_grant) begin
            state_next = 8'b0;
            state_next[WAIT] = 1'b1;
        end
        if (load) begin
            state_next = 8'b0;
            state_next[CHECK] = single_tile;
            state_next[FLOOD] = ~single_tile;
        end
        if (state[CHECK]) begin
            state_next = 8'b0;
            state_next[DONE] = 1'b1;
        end
        if (state[FLOOD] && hit) begin
            state_next = 8'b0;
            state_next[TRACE] = ~step_zero;
            state_next[TAIL] = step_zero;
        end
        if (state[FLOOD] && !hit && (empty || last_step)) begin
            state_next = 8'b0;
            state_next[DONE] = 1'b1;
        end
        if (state[TRACE] && step_zero) begin
            state_next = 8'b0;
            state_next[TAIL] = 1'b1;
        end
        if (state[TAIL]) begin
            state_next = 8'b0;
            state_next[DONE] = 1'b1;
        end
        if (state[DONE] && ack) begin
            state_next = 8'b0;
            state_next[IDLE] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= 8'b1;
        end else begin
            state <= state_next;
        end
    end

    // Capture the request
    always @(posedge clk) begin
        if (state[IDLE] && start) begin
            target <= tgt_tile;
            same_tile <= (src_tile == tgt_tile);
            exit_sides <= src_sides;
            entry_sides <= tgt_sides;
            single_tile <= no_flood;
            ring_row <= row_index;
        end
    end

    // Track the current tile
    // The current tile holds the source until the row read is granted, so
    // the front can load it, and the target after that, so one decoder
    // serves the front, the open tiles and the path. A single-tile search
    // keeps its source.
    always @(posedge clk) begin
        if (state[IDLE] && start) begin
            current <= src_tile;
        end else if (state[REQUEST] && row_grant && !single_tile) begin
            current <= target;
        end else if (state[TRACE]) begin
            current <= current_next;
        end
    end

    // Count flood steps and trace rows
    always @(posedge clk) begin
        if (load) begin
            step <= 6'd0;
        end else if (advance) begin
            step <= step + 6'd1;
        end else if ((state[FLOOD] && hit) || state[TRACE]) begin
            step <= step - 6'd1;
        end
    end

    // Register the flood enables
    // These fan out to every tile, so they come straight from flops rather
    // than from the state and hit decode.
    always @(posedge clk) begin
        if (!rst_n) begin
            spreading <= 1'b0;
            moves <= 4'b0;
        end else if (load) begin
            spreading <= ~single_tile & ~same_tile;
            moves <= exit_sides & {4{~single_tile & ~same_tile}};
        end else if (advance && !hit_next) begin
            spreading <= 1'b1;
            moves <= 4'b1111;
        end else begin
            spreading <= 1'b0;
            moves <= 4'b0;
        end
    end

    // Flag the first pick
    always @(posedge clk) begin
        if (state[FLOOD] && hit) begin
            first_pick <= 1'b1;
        end else if (state[TRACE]) begin
            first_pick <= 1'b0;
        end
    end

    // Register the hit and empty flags
    always @(posedge clk) begin
        if (load) begin
            hit <= same_tile;
            empty <= 1'b0;
        end else if (advance) begin
            hit <= hit_next;
            empty <= ~|front_next;
        end
    end

    // Reduce the ring row in two stages
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : reduce_row
            always @(posedge clk) begin
                if (load) begin
                    row_groups[g] <= |row_bus[16 * g +: 16];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else begin
            loaded <= load;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            row_empty <= 1'b0;
        end else if (loaded) begin
            row_empty <= ~|row_groups;
        end
    end

    // Report the result
    always @(posedge clk) begin
        if (!rst_n) begin
            found <= 1'b0;
        end else if (state[CHECK]) begin
            found <= |open;
        end else if (state[FLOOD] && hit) begin
            found <= 1'b1;
        end else if (state[FLOOD] && (empty || last_step)) begin
            found <= 1'b0;
        end
    end

    // Gate the tile arrays
    wire open_clk;
    wire front_clk;

    clock_gate open_gate (
        .clk         (clk),
        .enable      (load | advance),
        .test_enable (scan_en),
        .gated_clk   (open_clk)
    );

    clock_gate front_gate (
        .clk         (clk),
        .enable      (state[REQUEST] | advance | (state[FLOOD] & hit) | tracing),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    // Load the open tiles
    // Keep the target out, because it may only be entered through its entry
    // sides, which the hit check handles. A single-tile search keeps only its
    // own tile, so that its patch does not block it.
    wire [255:0] open_start = single_tile ? ~row_bus & current_hot
                                          : routable & ~patch_map & ~row_bus & ~current_hot;

    // Remove reached tiles
    // Select with the spread flag, not the load, to keep the far
    // row_bus_valid net off the 256 selects.
    always @(posedge open_clk) begin
        if (spreading) begin
            open <= open & ~entered;
        end else begin
            open <= open_start;
        end
    end

    // Step the front, then collect the path in it
    // The front is free once the target is hit, so it holds the path from
    // then on. Each tile enters from the registered current tile, one cycle
    // after its pick, to keep the decode off the trace loop.
    always @(posedge front_clk) begin
        front <= front_next | (front & {256{tracing}}) | current_hot;
    end

    // Drive the step store
    wire         store_write = advance;
    wire         store_read = ((state[FLOOD] & hit) | state[TRACE]) & ~step_zero;
    wire [5:0]   store_address = store_write ? step : step - 6'd1;

    sram_64x256 step_store (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (store_write | store_read),
        .we    (store_write),
        .addr  (store_address),
        .wdata (front),
        .rdata (store_data)
    );

    // Drive the outputs
    assign row_req = state[REQUEST];
    assign row_req_index = ring_row;
    assign done = state[DONE];
    assign busy = ~state[IDLE];
    assign path = front;

endmodule
