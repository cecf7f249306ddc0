// Slot choice after a ring clear

`timescale 1ns/1ps

module slot_choice_tb;

    localparam bit [11:0] REG_CAPABILITY = 12'h000;
    localparam bit [11:0] REG_CONTROL    = 12'h004;
    localparam bit [11:0] REG_COMMAND    = 12'h008;
    localparam bit [11:0] REG_STATUS     = 12'h00C;
    localparam bit [11:0] REG_ISSUED     = 12'h010;
    localparam bit [11:0] REG_RETRIES    = 12'h014;
    localparam bit [11:0] REG_UNROUTABLE = 12'h018;
    localparam bit [11:0] REG_LATE_ISSUE = 12'h01C;
    localparam bit [11:0] REG_TICKS      = 12'h020;
    localparam bit [11:0] REG_ACCEPTED   = 12'h024;
    localparam bit [11:0] REG_ILLEGAL    = 12'h028;
    localparam bit [11:0] REG_TILE_MAP   = 12'h100;
    localparam bit [11:0] REG_PATCH      = 12'h400;

    // Design under test and its engine count, from the bench defines of the design file
`ifdef LSS_ENGINES
    localparam int ENGINES = `LSS_ENGINES;
`else
    localparam int ENGINES = 0;
`endif
    localparam bit [31:0] CAPABILITY = {8'd64, 8'd128, 8'd16, 8'(ENGINES)};

    localparam int OPERATIONS = 16;

    // Counters in the order they are read
    localparam int ISSUED     = 0;
    localparam int RETRIES    = 1;
    localparam int UNROUTABLE = 2;
    localparam int LATE_ISSUE = 3;
    localparam int TICKS      = 4;
    localparam int ACCEPTED   = 5;
    localparam int ILLEGAL    = 6;
    localparam int COUNTERS   = 7;

    // Search and commit timing
    // A search of k flood steps holds its engine for 2k + 11 cycles up to its commit write. A result can
    // wait behind every other engine, each commit taking 4 cycles and 5 when a tick clear defers it.
    localparam int SEARCH_FIXED = 11;
    localparam int COMMIT_QUEUE = (ENGINES - 1) * 5;

    // Enable crossing, window select, dispatch read and the issue register, beyond the engine budget
    localparam int START_ALLOWANCE = 8;

    // issue_ready held low from the enable, long enough for several commits to find the buffer full
    localparam int READY_LOW = 60;

    localparam int TICK_SPACING = 10;
    localparam int ISSUE_LIMIT  = 3000;
    localparam int POLL_LIMIT   = 400;

    real period_ns = 1.0;

    logic core_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic drive_clk = 1'b0;
    logic cfg_drive = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;

    logic         instr_valid = 1'b0;
    logic [63:0]  instr_data = '0;
    logic         instr_ready;
    logic         issue_valid;
    logic [63:0]  issue_header;
    logic [255:0] issue_path;
    logic         issue_ready = 1'b1;
    logic         tick = 1'b0;

    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = 4'hF;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic [15:0]  scan_out;

`ifdef LSS_DUT
    `LSS_DUT dut (
        .core_clk      (core_clk),
        .cfg_clk       (cfg_clk),
        .core_rst_n    (core_rst_n),
        .cfg_rst_n     (cfg_rst_n),
        .instr_valid   (instr_valid),
        .instr_data    (instr_data),
        .instr_ready   (instr_ready),
        .issue_valid   (issue_valid),
        .issue_header  (issue_header),
        .issue_path    (issue_path),
        .issue_ready   (issue_ready),
        .tick          (tick),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );
`endif

    // Stop a build without the defines, which would otherwise check a default top against a count of its own
`ifndef LSS_DUT
    initial $fatal(1, "slot_choice_tb: LSS_DUT is not defined, build the bench with the bench defines of the design file");
`endif
`ifndef LSS_ENGINES
    initial $fatal(1, "slot_choice_tb: LSS_ENGINES is not defined, build the bench with the bench defines of the design file");
`endif

    // Clocks
    // Inputs change a quarter period after each rising edge and are sampled on the falling edge, so the
    // bench never races the design. cfg_clk rises with every second core_clk edge.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(period_ns / 4.0);
            drive_clk = 1'b1;
            cfg_drive = cfg_clk;
            #(period_ns / 4.0);
            core_clk = 1'b0;
            drive_clk = 1'b0;
            cfg_drive = 1'b0;
        end
    end

    // Layout and operations
    bit [1:0]  tile_code [256];
    bit [9:0]  patch_entry [128];
    bit [6:0]  qubit_a_of [OPERATIONS];
    bit [6:0]  qubit_b_of [OPERATIONS];
    bit [255:0] patch_tiles;

    // Bench state
    longint       cycle = 0;
    int           errors = 0;
    int           head = 0;
    int           ticks_sent = 0;
    longint       tick_cycle = -1;
    longint       last_tick_cycle = -100;
    int           tick_requests = 0;
    longint       tick_next = 0;
    bit           toggle_ready = 1'b0;
    longint       ready_low_until = -1;
    bit [63:0]    instr_queue [$];
    bit           instr_taken;
    int           run_index = 0;
    longint       address_cycle;
    longint       data_cycle;
    longint       response_cycle;
    event         sampled;

    // Issue record of the current run
    int           issue_count [OPERATIONS];
    bit [6:0]     issue_slot [OPERATIONS];
    bit [255:0]   issue_tiles [OPERATIONS];
    int           issued_total = 0;
    longint       first_issue_cycle;
    longint       last_issue_cycle;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, text);
    endfunction

    function automatic int tile_at(int row, int column);
        return 16 * row + column;
    endfunction

    function automatic int distance(int slot);
        return (slot - head) & 127;
    endfunction

    function automatic bit [63:0] merge_instr(int index);
        bit [23:0] tag = 24'((run_index << 8) | index);
        return {3'd0, qubit_a_of[index], qubit_b_of[index], 1'b0, 1'b1, 8'd0, 13'd0, tag};
    endfunction

    // Sample the ports before each core_clk edge
    always @(negedge core_clk) begin
        cycle = cycle + 1;
        instr_taken = 1'b0;
        if (core_rst_n && instr_valid && instr_ready === 1'b1) instr_taken = 1'b1;

        // count a tick before an issue on the same edge, so the bench head is never behind the design's
        if (core_rst_n && tick) begin
            if (cycle - last_tick_cycle < 8) fail("stimulus: ticks closer than 8 cycles");
            last_tick_cycle = cycle;
            head = (head + 1) & 127;
        end

        if (core_rst_n && issue_valid === 1'b1 && issue_ready) record_issue();
        -> sampled;
    end

    function automatic void record_issue();
        int index = int'(issue_header[7:0]);
        int slot = int'(issue_header[36:30]);
        issued_total++;
        if (issue_header[23:8] != 16'(run_index) || index >= OPERATIONS) begin
            fail($sformatf("issue of unknown tag %h", issue_header[23:0]));
            return;
        end
        if (issue_header[63:37] != merge_instr(index) >> 37 || issue_header[29:24] != 6'd0)
            fail($sformatf("operation %0d: header %h does not carry its instruction", index, issue_header));
        if (distance(slot) < 1 || distance(slot) > 63)
            fail($sformatf("operation %0d issued for slot %0d at head %0d", index, slot, head));
        if (issue_count[index] == 0) begin
            issue_slot[index] = 7'(slot);
            issue_tiles[index] = issue_path;
        end
        if (issued_total == 1) first_issue_cycle = cycle;
        last_issue_cycle = cycle;
        issue_count[index]++;
    endfunction

    // Drive the core_clk inputs for the next edge
    always @(posedge drive_clk) begin
        if (instr_taken) void'(instr_queue.pop_front());
        instr_valid = instr_queue.size() > 0;
        if (instr_valid) instr_data = instr_queue[0];

        if (cycle + 1 < ready_low_until) issue_ready = 1'b0;
        else issue_ready = toggle_ready ? !issue_ready : 1'b1;

        if (tick) tick = 1'b0;
        else if (tick_cycle == cycle + 1) tick = 1'b1;
        else if (tick_requests > 0 && cycle + 1 >= tick_next) begin
            tick = 1'b1;
            tick_requests--;
            tick_next = cycle + 1 + TICK_SPACING;
        end
        if (tick) ticks_sent++;
    end

    // AXI4-Lite master
    // Each step waits for the sample just before a cfg_clk edge, notes the handshakes that edge will take and
    // drops a valid after its edge. Waiting on the sample rather than the falling edge keeps the cycle
    // count in step with the port monitor.
    task automatic cfg_sample();
        do @(sampled); while (cfg_clk !== 1'b0);
    endtask

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] resp);
        bit address_taken = 1'b0;
        bit data_taken = 1'b0;
        bit response_taken = 1'b0;
        int waited = 0;
        @(posedge cfg_drive);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        resp = 2'b11;
        do begin
            cfg_sample();
            if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                address_taken = 1'b1;
                address_cycle = cycle;
            end
            if (s_axi_wvalid && s_axi_wready === 1'b1) begin
                data_taken = 1'b1;
                data_cycle = cycle;
            end
            if (s_axi_bvalid === 1'b1) begin
                response_taken = 1'b1;
                resp = s_axi_bresp;
                response_cycle = cycle;
            end
            @(posedge cfg_drive);
            if (address_taken) s_axi_awvalid = 1'b0;
            if (data_taken) s_axi_wvalid = 1'b0;
            waited++;
        end while (!response_taken && waited < POLL_LIMIT);
        s_axi_bready = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (!response_taken) fail($sformatf("AXI write to %h got no response", address));
    endtask

    task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
        bit address_taken = 1'b0;
        bit response_taken = 1'b0;
        int waited = 0;
        @(posedge cfg_drive);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        data = '0;
        resp = 2'b11;
        do begin
            cfg_sample();
            if (s_axi_arvalid && s_axi_arready === 1'b1) address_taken = 1'b1;
            if (s_axi_rvalid === 1'b1) begin
                response_taken = 1'b1;
                data = s_axi_rdata;
                resp = s_axi_rresp;
            end
            @(posedge cfg_drive);
            if (address_taken) s_axi_arvalid = 1'b0;
            waited++;
        end while (!response_taken && waited < POLL_LIMIT);
        s_axi_rready = 1'b0;
        s_axi_arvalid = 1'b0;
        if (!response_taken) fail($sformatf("AXI read of %h got no response", address));
    endtask

    // The simulator expands a task at every call, so one process serves all register accesses
    typedef struct {
        bit        write;
        bit [11:0] address;
        bit [31:0] data;
    } access_t;

    access_t    access_queue [$];
    bit [31:0]  access_data;
    bit [1:0]   access_resp;
    int         accesses_done = 0;

    initial begin
        access_t access;
        forever begin
            while (access_queue.size() == 0) @(posedge drive_clk);
            access = access_queue[0];
            if (access.write) axi_write(access.address, access.data, access_resp);
            else axi_read(access.address, access_data, access_resp);
            void'(access_queue.pop_front());
            accesses_done++;
        end
    end

    task automatic register_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                                   output bit [31:0] value);
        int done = accesses_done + access_queue.size() + 1;
        access_queue.push_back('{write, address, data});
        while (accesses_done < done) @(posedge drive_clk);
        value = access_data;
        if (access_resp != 2'b00)
            fail($sformatf("%s of %h: response %b", write ? "write" : "read", address, access_resp));
    endtask

    task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
        bit [31:0] unused;
        register_access(1'b1, address, data, unused);
    endtask

    task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
        register_access(1'b0, address, '0, data);
    endtask

    // Poll STATUS until the masked bits match
    task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input string what);
        bit [31:0] status;
        int polls = 0;
        do begin
            read_reg(REG_STATUS, status);
            polls++;
        end while ((status & mask) != value && polls < POLL_LIMIT);
        if ((status & mask) != value) fail($sformatf("STATUS %h never showed %s", status, what));
    endtask

    task automatic read_counters(output bit [31:0] values [COUNTERS]);
        bit [11:0] addresses [COUNTERS] = '{REG_ISSUED, REG_RETRIES, REG_UNROUTABLE, REG_LATE_ISSUE, REG_TICKS,
                                            REG_ACCEPTED, REG_ILLEGAL};
        foreach (addresses[i]) read_reg(addresses[i], values[i]);
    endtask

    task automatic send_ticks(input int count);
        tick_requests += count;
        while (tick_requests > 0 || tick) @(posedge drive_clk);
    endtask

    // Build the layout
    // Each quadrant holds four merges laid out as a '#': two across and two down, each straight path crossing
    // the two of the other direction. A wall of defective tiles on row 7 and column 7 keeps every detour
    // inside its quadrant, so any set of these paths in one slot leaves a path for the rest.
    function automatic void build_layout();
        patch_tiles = '0;
        for (int t = 0; t < 256; t++) tile_code[t] = (t / 16 == 7 || t % 16 == 7) ? 2'd3 : 2'd0;
        for (int q = 0; q < 128; q++) patch_entry[q] = '0;
        for (int quad = 0; quad < 4; quad++) begin
            int top = (quad / 2) * 8 + 1;
            int left = (quad % 2) * 8 + 1;
            bit mirror = (quad == 1 || quad == 2);
            for (int k = 0; k < 4; k++) begin
                int index = 4 * quad + k;
                int line = (k < 2) ? 1 : 3;
                int first;
                int second;
                bit first_orientation;
                if (k % 2 == 0) begin
                    first = tile_at(top + line, left);
                    second = tile_at(top + line, left + 4);
                    first_orientation = 1'b1;
                end else begin
                    first = tile_at(top, left + line);
                    second = tile_at(top + 4, left + line);
                    first_orientation = 1'b0;
                end
                if (mirror) begin
                    int swap = first;
                    first = second;
                    second = swap;
                end

                // basis 0 on qubit_a and 1 on qubit_b, so both ends face the path
                qubit_a_of[index] = 7'(2 * index);
                qubit_b_of[index] = 7'(2 * index + 1);
                patch_entry[2 * index] = {1'b1, first_orientation, 8'(first)};
                patch_entry[2 * index + 1] = {1'b1, !first_orientation, 8'(second)};
                patch_tiles[first] = 1'b1;
                patch_tiles[second] = 1'b1;
            end
        end
    endfunction

    // Check that a path joins its two patches through routable tiles
    function automatic void check_path(int index);
        bit [255:0] path = issue_tiles[index];
        bit [255:0] reached = '0;
        bit [255:0] next;
        int source = int'(patch_entry[qubit_a_of[index]][7:0]);
        int target = int'(patch_entry[qubit_b_of[index]][7:0]);
        bit [255:0] ends = '0;
        ends[source] = 1'b1;
        ends[target] = 1'b1;
        if ((path & ends) != ends) begin
            fail($sformatf("operation %0d: path misses an end tile", index));
            return;
        end
        for (int t = 0; t < 256; t++)
            if (path[t] && (tile_code[t] != 2'd0 || (patch_tiles[t] && !ends[t])))
                fail($sformatf("operation %0d: path crosses tile %0d, which is not free", index, t));
        reached[source] = 1'b1;
        do begin
            next = reached;
            for (int t = 0; t < 256; t++)
                if (reached[t]) begin
                    if (t >= 16) next[t - 16] = 1'b1;
                    if (t < 240) next[t + 16] = 1'b1;
                    if (t % 16 != 15) next[t + 1] = 1'b1;
                    if (t % 16 != 0) next[t - 1] = 1'b1;
                end
            next &= path;
            if (next == reached) break;
            reached = next;
        end while (1);
        if (reached != path) fail($sformatf("operation %0d: path is not connected", index));
    endfunction

    // One burst: ring clear, 16 merges in the window, enable, tick at an offset from the enable write
    task automatic run_burst(input string label, input int tick_offset, input bit toggled, input int ready_low,
                             output longint last_issue_offset);
        bit [31:0] opening [COUNTERS];
        bit [31:0] closing [COUNTERS];
        bit [31:0] status;
        longint enable_start;
        longint enable_taken;
        longint enable_done;
        int waited = 0;
        int ticks_before;
        int retries;
        int retry_limit;
        int steps;
        int longest = 0;
        int bound;
        int burst;
        int furthest = 0;
        bit tick_in_searches;
        longint tick_edge;
        int start_head;
        string first_slots;

        run_index++;
        foreach (issue_count[i]) issue_count[i] = 0;
        issued_total = 0;
        toggle_ready = toggled;

        // clear the ring while disabled and idle
        ticks_before = ticks_sent;
        read_counters(opening);
        write_reg(REG_COMMAND, 32'h1);
        wait_status(32'h4, 32'h0, "the ring clear ending");

        // fill the window before the enable
        for (int i = 0; i < OPERATIONS; i++) instr_queue.push_back(merge_instr(i));
        wait_status(32'h1F_0000, 32'(OPERATIONS) << 16, "a full window");

        // Enable, with the tick placed from the start of the write. Offsets count from the second edge ahead,
        // because the inputs for the next edge may already have been driven in this time step.
        @(posedge cfg_drive);
        enable_start = cycle + 2;
        start_head = head;
        tick_edge = enable_start + tick_offset;
        tick_cycle = (tick_offset >= 0) ? tick_edge : -1;
        ready_low_until = (ready_low > 0) ? enable_start + ready_low : -1;
        write_reg(REG_CONTROL, 32'h1);
        enable_taken = (address_cycle > data_cycle) ? address_cycle : data_cycle;
        enable_done = response_cycle;

        // wait for the burst
        while (issued_total < OPERATIONS && waited < ISSUE_LIMIT) begin
            @(posedge drive_clk);
            waited++;
        end
        core_cycles(4);
        tick_cycle = -1;
        toggle_ready = 1'b0;
        ready_low_until = -1;
        write_reg(REG_CONTROL, 32'h0);
        wait_status(32'h1, 32'h1, "idle after the disable");
        read_counters(closing);

        // every merge once, in a slot of its own or beside paths it does not touch
        for (int i = 0; i < OPERATIONS; i++) begin
            if (issue_count[i] != 1) begin
                fail($sformatf("%s: operation %0d issued %0d times", label, i, issue_count[i]));
                continue;
            end
            check_path(i);
            steps = $countones(issue_tiles[i]) - 1;
            if (steps > longest) longest = steps;
            if (distance(issue_slot[i]) > furthest) furthest = distance(issue_slot[i]);
            for (int j = 0; j < i; j++)
                if (issue_count[j] == 1 && issue_slot[j] == issue_slot[i] && (issue_tiles[j] & issue_tiles[i]) != '0)
                    fail($sformatf("%s: operations %0d and %0d share slot %0d and a tile", label, j, i, issue_slot[i]));
        end

        // the first searches, one in each engine, overlap, so without a retry they must hold different slots
        retries = closing[RETRIES] - opening[RETRIES];
        if (retries == 0)
            for (int i = 0; i < ENGINES; i++)
                for (int j = 0; j < i; j++)
                    if (issue_count[i] == 1 && issue_count[j] == 1 && issue_slot[i] == issue_slot[j])
                        fail($sformatf("%s: operations %0d and %0d of the first hand-overs both in slot %0d", label,
                                       j, i, issue_slot[i]));

        // A tick no later than the edge that takes the enable write comes before any search, and one at or
        // after the last issue comes after every commit. Any other sends back at most the one search whose
        // slot is 2 ahead of the head.
        tick_in_searches = tick_offset >= 0 && tick_edge > enable_taken && tick_edge < last_issue_cycle;
        retry_limit = tick_in_searches ? 1 : 0;
        if (retries > retry_limit)
            fail($sformatf("%s: RETRIES rose by %0d, at most %0d expected", label, retries, retry_limit));
        if (closing[ISSUED] - opening[ISSUED] != OPERATIONS)
            fail($sformatf("%s: ISSUED rose by %0d", label, closing[ISSUED] - opening[ISSUED]));
        if (closing[ACCEPTED] - opening[ACCEPTED] != OPERATIONS)
            fail($sformatf("%s: ACCEPTED rose by %0d", label, closing[ACCEPTED] - opening[ACCEPTED]));
        if (closing[UNROUTABLE] != opening[UNROUTABLE] || closing[ILLEGAL] != opening[ILLEGAL])
            fail($sformatf("%s: UNROUTABLE rose by %0d, ILLEGAL by %0d", label, closing[UNROUTABLE] - opening[UNROUTABLE],
                           closing[ILLEGAL] - opening[ILLEGAL]));
        if (closing[LATE_ISSUE] != opening[LATE_ISSUE])
            fail($sformatf("%s: LATE_ISSUE rose by %0d", label, closing[LATE_ISSUE] - opening[LATE_ISSUE]));

        // the one tick of the burst, on its edge, and counted
        if (ticks_sent - ticks_before != (tick_offset >= 0 ? 1 : 0) || (tick_offset >= 0 && last_tick_cycle != tick_edge))
            fail($sformatf("%s: %0d ticks sent, the last on cycle %0d for %0d", label, ticks_sent - ticks_before,
                           last_tick_cycle, tick_edge));
        if (closing[TICKS] - opening[TICKS] != ticks_sent - ticks_before)
            fail($sformatf("%s: TICKS rose by %0d for %0d ticks", label, closing[TICKS] - opening[TICKS],
                           ticks_sent - ticks_before));
        read_reg(REG_STATUS, status);
        if (status[14:8] != 7'(head)) fail($sformatf("%s: STATUS.head %0d, bench head %0d", label, status[14:8], head));

        // Bound the burst by list scheduling of the searches on the engines, one round more for the imbalance
        // and one search for each retry
        bound = ((OPERATIONS + ENGINES - 1) / ENGINES + 1 + retries) * (2 * longest + SEARCH_FIXED + COMMIT_QUEUE)
              + START_ALLOWANCE + ready_low;
        burst = int'(last_issue_cycle - enable_done);
        if (issued_total >= OPERATIONS && burst > bound)
            fail($sformatf("%s: burst of %0d cycles, bound %0d", label, burst, bound));
        last_issue_offset = last_issue_cycle - enable_start;
        if (tick_offset < 0)
            $display("%0.1f ns: %s: enable write taken at +%0d, answered at +%0d, first issue at +%0d, last at +%0d",
                     $realtime, label, enable_taken - enable_start, enable_done - enable_start,
                     first_issue_cycle - enable_start, last_issue_offset);
        first_slots = "";
        for (int i = 0; i < ENGINES; i++)
            first_slots = {first_slots, $sformatf(" H+%0d", (issue_slot[i] - start_head) & 127)};
        $display("%0.1f ns: %s: first slots%s, retries %0d, longest path %0d steps, burst %0d cycles (bound %0d), %0.2f cycles per operation",
                 $realtime, label, first_slots, retries, longest, burst, bound, real'(burst) / OPERATIONS);

        // Tick until every scoreboard entry is back at the head plus 2, so the next burst starts the same way
        send_ticks(furthest);
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge drive_clk);
    endtask

    // Sequence
    initial begin
        longint last_issue_offset;
        longint unused;
        bit [31:0] word;

        $display("%0.1f ns: slot choice bench, %0d engines, core_clk period %0.3f ns", $realtime, ENGINES, period_ns);
        build_layout();

        // reset both domains
        core_cycles(8);
        @(posedge cfg_drive);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        while (instr_ready !== 1'b1 && cycle < 2000) core_cycles(1);
        if (instr_ready !== 1'b1) fail("intake never ready after reset");
        $display("%0.1f ns: initialisation done after %0d cycles", $realtime, cycle);

        // the engine count the bench is built for
        read_reg(REG_CAPABILITY, word);
        if (word != CAPABILITY)
            fail($sformatf("CAPABILITY reads %h, expected %h for %0d engines", word, CAPABILITY, ENGINES));

        // load the tile map and all 128 patch entries
        for (int w = 0; w < 16; w++) begin
            word = '0;
            for (int i = 0; i < 16; i++) word[2 * i +: 2] = tile_code[16 * w + i];
            write_reg(REG_TILE_MAP + 12'(4 * w), word);
        end
        for (int q = 0; q < 128; q++) write_reg(REG_PATCH + 12'(4 * q), {22'd0, patch_entry[q]});

        // enable once to copy the tile map and rebuild the patch map, then stop
        write_reg(REG_CONTROL, 32'h1);
        wait_status(32'h6, 32'h2, "running after the rebuild");
        write_reg(REG_CONTROL, 32'h0);
        wait_status(32'h1, 32'h1, "idle");
        $display("%0.1f ns: layout loaded, 32 patches, head %0d", $realtime, head);

        run_burst("no tick", -1, 1'b0, 0, last_issue_offset);
        run_burst("no tick, issue_ready toggled", -1, 1'b1, 0, unused);

        // Hold issue_ready low until both buffer entries are full and commit has to wait
        run_burst($sformatf("no tick, issue_ready low for %0d cycles", READY_LOW), -1, 1'b0, READY_LOW, unused);

        // one run for each tick offset from the enable write to the last issue
        $display("%0.1f ns: tick offsets 0 to %0d from the enable write", $realtime, last_issue_offset);
        for (int offset = 0; offset <= last_issue_offset && errors < 40; offset++)
            run_burst($sformatf("tick at +%0d", offset), offset, 1'b0, 0, unused);
        if (errors >= 40) $display("%0.1f ns: offsets left out after %0d check failures", $realtime, errors);

        finish_run();
    end

    task automatic finish_run();
        $display("%0.1f ns: %0d bursts, %0d core cycles, %0d check failures", $realtime, run_index, cycle, errors);
        if (errors == 0) $display("BENCH PASS");
        else begin
            $error("%0d check failures", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Stop a run that hangs
    initial begin
        longint limit;
        if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 200000;
        wait (cycle >= limit);
        fail($sformatf("watchdog: still running after %0d core cycles", limit));
        finish_run();
    end

endmodule
