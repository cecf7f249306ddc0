// Wavefront engine unit bench

`timescale 1ns / 1ps

module wavefront_engine_tb;

    localparam int SEARCHES = 600;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         start = 1'b0;
    logic [7:0]   src_tile = 8'd0;
    logic [7:0]   tgt_tile = 8'd0;
    logic [3:0]   src_sides = 4'd0;
    logic [3:0]   tgt_sides = 4'd0;
    logic         no_flood = 1'b0;
    logic [5:0]   row_index = 6'd0;
    logic         row_req;
    logic [5:0]   row_req_index;
    logic         row_grant = 1'b0;
    logic [255:0] row_bus = '0;
    logic         row_bus_valid = 1'b0;
    logic [255:0] routable = '0;
    logic [255:0] patch_map = '0;
    logic         done;
    logic         found;
    logic         row_empty;
    logic [255:0] path;
    logic         busy;
    logic         ack = 1'b0;

    always #0.625 clk = ~clk;

    wavefront_engine dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (start),
        .src_tile      (src_tile),
        .tgt_tile      (tgt_tile),
        .src_sides     (src_sides),
        .tgt_sides     (tgt_sides),
        .no_flood      (no_flood),
        .row_index     (row_index),
        .row_req       (row_req),
        .row_req_index (row_req_index),
        .row_grant     (row_grant),
        .row_bus       (row_bus),
        .row_bus_valid (row_bus_valid),
        .routable      (routable),
        .patch_map     (patch_map),
        .done          (done),
        .found         (found),
        .row_empty     (row_empty),
        .path          (path),
        .busy          (busy),
        .ack           (ack)
    );

    // Track the search under test
    logic [255:0] ring_row;
    logic [255:0] search_routable;
    logic [255:0] search_patches;
    int           passed = 0;
    int           failed = 0;
    int           found_count = 0;
    int           long_count = 0;
    int           limit_count = 0;
    int           edge_count = 0;
    longint       cycle = 0;
    longint       valid_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic logic [255:0] random_map(int percent);
        logic [255:0] map = '0;
        for (int t = 0; t < 256; t++) begin
            map[t] = ($urandom_range(99) < percent);
        end
        return map;
    endfunction

    function automatic int neighbour(int t, int side);
        int row = t / 16;
        int column = t % 16;
        case (side)
            0: return (row > 0) ? t - 16 : -1;
            1: return (column < 15) ? t + 1 : -1;
            2: return (row < 15) ? t + 16 : -1;
            default: return (column > 0) ? t - 1 : -1;
        endcase
    endfunction

    // Flood and trace one search behaviourally
    function automatic void reference(input int source, input int target, input logic [3:0] exits,
                                      input logic [3:0] entries, input logic [255:0] free,
                                      output logic success, output int steps, output logic [255:0] mask);
        logic [255:0] fronts [64];
        logic [255:0] reached;
        logic [255:0] next;
        logic         arrived;
        int           current;
        int           pick;
        int           v;
        success = 1'b0;
        steps = 0;
        mask = '0;
        fronts[0] = '0;
        fronts[0][source] = 1'b1;
        reached = fronts[0];
        if (source == target) begin
            success = 1'b1;
            mask = fronts[0];
            return;
        end
        for (int k = 1; k <= 63; k++) begin
            next = '0;
            arrived = 1'b0;
            for (int t = 0; t < 256; t++) begin
                if (fronts[k - 1][t]) begin
                    for (int d = 0; d < 4; d++) begin
                        v = neighbour(t, d);
                        if (v < 0 || (k == 1 && !exits[d])) begin
                            continue;
                        end
                        if (v == target) begin
                            arrived |= entries[(d + 2) % 4];
                        end else if (free[v] && !reached[v]) begin
                            next[v] = 1'b1;
                        end
                    end
                end
            end
            fronts[k] = next;
            reached |= next;
            if (arrived) begin
                success = 1'b1;
                steps = k;
                break;
            end
            if (next == '0) begin
                steps = k;
                return;
            end
        end
        if (!success) begin
            steps = 63;
            return;
        end
        mask[target] = 1'b1;
        current = target;
        for (int j = steps - 1; j >= 0; j--) begin
            pick = -1;
            for (int d = 0; d < 4 && pick < 0; d++) begin
                v = neighbour(current, d);
                if (v >= 0 && fronts[j][v] && (j != steps - 1 || entries[d])) begin
                    pick = v;
                end
            end
            if (pick < 0 || (j == 0 && pick != source)) begin
                $display("reference trace broke at row %0d", j);
                $fatal(1);
            end
            current = pick;
            mask[current] = 1'b1;
        end
    endfunction

    // Find a tile along the serpentine maze
    function automatic int snake_tile(int distance);
        int lap = distance / 34;
        int offset = distance % 34;
        int row;
        int column;
        if (offset < 16) begin
            row = 4 * lap;
            column = offset;
        end else if (offset == 16) begin
            row = 4 * lap + 1;
            column = 15;
        end else if (offset < 33) begin
            row = 4 * lap + 2;
            column = 32 - offset;
        end else begin
            row = 4 * lap + 3;
            column = 0;
        end
        return 16 * row + column;
    endfunction

    function automatic logic [3:0] random_sides();
        case ($urandom_range(9))
            0, 1, 2: return 4'b0101;
            3, 4, 5: return 4'b1010;
            6, 7: return 4'b1111;
            8: return 4'($urandom_range(15));
            default: return 4'b0000;
        endcase
    endfunction

    // Model ring copy A and its arbiter
    logic [5:0] expected_row = 6'd0;
    logic       search_bad = 1'b0;
    logic       read_stage = 1'b0;

    always @(negedge clk) begin
        row_grant <= 1'b0;
        if (row_req && !row_grant && $urandom_range(2) != 0) begin
            row_grant <= 1'b1;
            if (row_req_index != expected_row) begin
                $display("row request index %0d, expected %0d", row_req_index, expected_row);
                search_bad = 1'b1;
            end
        end
        read_stage <= row_grant;
        row_bus_valid <= read_stage;
        row_bus <= read_stage ? ring_row : random_map(50);
        if (row_bus_valid) begin
            valid_cycle <= cycle;
        end
    end

    // Scramble the maps once the engine has them
    always @(negedge clk) begin
        if (row_bus_valid) begin
            routable <= random_map(50);
            patch_map <= random_map(50);
        end
    end

    task automatic run_search(int number);
        int           source;
        int           target;
        int           kind;
        int           steps;
        int           latency;
        int           expected_latency;
        logic [3:0]   exits;
        logic [3:0]   entries;
        logic         single;
        logic         success;
        logic [255:0] free;
        logic [255:0] mask;

        // Draw a search
        search_bad = 1'b0;
        kind = $urandom_range(99);
        single = 1'b0;
        exits = random_sides();
        entries = random_sides();
        search_routable = ~random_map(5);
        search_patches = random_map(12);
        ring_row = ($urandom_range(3) == 0) ? '0 : random_map($urandom_range(35));
        source = $urandom_range(255);
        target = $urandom_range(255);
        while (target == source) begin
            target = $urandom_range(255);
        end
        if (kind < 12) begin
            single = 1'b1;
        end else if (kind < 27) begin
            search_routable = '1;
            search_patches = '0;
            for (int r = 1; r < 16; r += 2) begin
                for (int c = 0; c < 16; c++) begin
                    search_routable[16 * r + c] = (r % 4 == 1) ? (c == 15) : (c == 0);
                end
            end
            ring_row = '0;
            source = 0;
            target = snake_tile(($urandom_range(2) == 0) ? 63 + $urandom_range(1) : $urandom_range(40, 70));
            exits = 4'b1111;
            entries = 4'b1111;
        end else if (kind < 29) begin
            target = source;
        end
        search_patches[source] = 1'b1;
        if (kind % 2 == 0) begin
            search_patches[target] = 1'b1;
        end
        free = search_routable & ~search_patches & ~ring_row;
        free[target] = 1'b0;

        // Predict the result
        // Latency counts edges from the free-map load to the rise of done.
        if (single) begin
            success = ~ring_row[source];
            steps = 0;
            mask = '0;
            mask[source] = 1'b1;
            expected_latency = 1;
        end else begin
            reference(source, target, exits, entries, free, success, steps, mask);
            if (source == target) begin
                expected_latency = 2;
            end else if (success) begin
                expected_latency = 2 * steps + 2;
            end else begin
                expected_latency = steps + 1;
            end
        end

        // Start the engine
        routable = search_routable;
        patch_map = search_patches;
        src_tile = 8'(source);
        tgt_tile = 8'(target);
        src_sides = exits;
        tgt_sides = entries;
        no_flood = single;
        expected_row = 6'($urandom_range(63));
        row_index = expected_row;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        row_index = 6'($urandom_range(63));
        src_tile = 8'($urandom_range(255));
        tgt_tile = 8'($urandom_range(255));
        src_sides = 4'($urandom_range(15));
        tgt_sides = 4'($urandom_range(15));
        no_flood = 1'($urandom_range(1));

        // Wait for the result
        for (int wait_cycles = 0; !done; wait_cycles++) begin
            @(negedge clk);
            if (!busy) begin
                $display("search %0d: engine dropped busy before done", number);
                search_bad = 1'b1;
            end
            if (wait_cycles > 400) begin
                $display("search %0d: no done after 400 cycles", number);
                $display("%0d passed, %0d failed", passed, failed + 1);
                $fatal(1);
            end
        end
        latency = int'(cycle - valid_cycle);

        // Check the result
        if (found !== success || ((success || single) && path !== mask) || row_empty !== (ring_row == '0)
            || latency != expected_latency) begin
            search_bad = 1'b1;
            if (failed < 10) begin
                $display("search %0d: src %0d tgt %0d exits %b entries %b single %0d", number, source, target,
                         exits, entries, single);
                $display("  found %0d/%0d row_empty %0d/%0d latency %0d/%0d tiles %0d/%0d", found, success,
                         row_empty, ring_row == '0, latency, expected_latency, $countones(path),
                         $countones(mask));
            end
        end
        if (success) begin
            found_count++;
        end
        if (success && steps >= 40) begin
            long_count++;
        end
        if (!single && steps == 63) begin
            limit_count++;
        end
        if (success && steps == 63) begin
            edge_count++;
        end

        // Hold the result for a while, then take it
        repeat ($urandom_range(3)) begin
            @(negedge clk);
            if (!done || found !== success || ((success || single) && path !== mask)) begin
                $display("search %0d: result changed before ack", number);
                search_bad = 1'b1;
            end
        end
        ack = 1'b1;
        @(negedge clk);
        ack = 1'b0;
        if (busy || done) begin
            $display("search %0d: engine not idle after ack", number);
            search_bad = 1'b1;
        end

        // Count the search once
        if (search_bad) begin
            failed++;
        end else begin
            passed++;
        end
    endtask

    initial begin
        $display("wavefront engine bench: %0d searches", SEARCHES);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (busy || done || row_req) begin
            $display("engine not idle after reset");
            failed++;
        end
        for (int n = 1; n <= SEARCHES; n++) begin
            run_search(n);
            if ($urandom_range(1) == 1) begin
                repeat ($urandom_range(1, 3)) @(negedge clk);
            end
            if (n % 100 == 0) begin
                $display("  %0d searches run, %0d found, %0d of 40 steps or more, %0d ended at step 63 (%0d found), %0d failed",
                         n, found_count, long_count, limit_count, edge_count, failed);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1);
        end
        $finish;
    end

endmodule
