// Move retry behind the furthest committed slot

`timescale 1ns/1ps

module move_retry_tb;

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

    // Counters in the order they are read
    localparam int ISSUED     = 0;
    localparam int RETRIES    = 1;
    localparam int UNROUTABLE = 2;
    localparam int LATE_ISSUE = 3;
    localparam int TICKS      = 4;
    localparam int ACCEPTED   = 5;
    localparam int ILLEGAL    = 6;
    localparam int COUNTERS   = 7;

    // Design under test and its engine count, from the bench defines of the design file
`ifdef LSS_ENGINES
    localparam int ENGINES = `LSS_ENGINES;
`else
    localparam int ENGINES = 0;
`endif
    localparam bit [31:0] CAPABILITY = {8'd64, 8'd128, 8'd16, 8'(ENGINES)};

    // One move, then three merges that do not touch its qubit
    localparam int OPERATIONS = 4;
    localparam int MERGES     = OPERATIONS - 1;
    localparam int MOVER      = 0;
    localparam int NEAR_TILE  = 0;
    localparam int FAR_TILE   = 64;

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
    initial $fatal(1, "move_retry_tb: LSS_DUT is not defined, build the bench with the bench defines of the design file");
`endif
`ifndef LSS_ENGINES
    initial $fatal(1, "move_retry_tb: LSS_ENGINES is not defined, build the bench with the bench defines of the design file");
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
    bit [1:0]   tile_code [256];
    bit [9:0]   patch_entry [128];
    bit [255:0] patch_tiles;
    bit [63:0]  instr_of [OPERATIONS];
    int         source_of [OPERATIONS];
    int         target_of [OPERATIONS];

    // Bench state
    longint     cycle = 0;
    int         errors = 0;
    int         head = 0;
    int         ticks_sent = 0;
    longint     last_tick_cycle = -100;
    longint     tick_edge = -1;
    int         tick_requests = 0;
    longint     tick_next = 0;
    bit         tick_armed = 1'b0;
    bit [63:0]  instr_queue [$];
    bit         instr_taken;
    int         case_index = 0;
    int         start_head = 0;
    longint     address_cycle;
    longint     data_cycle;
    longint     response_cycle;
    longint     read_address_cycle;
    event       sampled;

    // Issue record of the current case
    int         issue_count [OPERATIONS];
    bit [6:0]   issue_slot [OPERATIONS];
    bit [255:0] issue_tiles [OPERATIONS];
    longint     issue_cycle [OPERATIONS];
    int         merges_issued = 0;

    // Every issue of the run, for the move order check
    bit [6:0]   issued_slots [$];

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

    function automatic int after_start(int slot);
        return (slot - start_head) & 127;
    endfunction

    function automatic bit [23:0] tag_of(int index);
        return 24'((case_index << 8) | index);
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
        if (issue_header[23:8] != 16'(case_index) || index >= OPERATIONS) begin
            fail($sformatf("issue of unknown tag %h", issue_header[23:0]));
            return;
        end
        if (issue_header[63:37] != instr_of[index][63:37] || issue_header[29:24] != 6'd0)
            fail($sformatf("operation %0d: header %h does not carry its instruction", index, issue_header));
        if (distance(slot) < 1 || distance(slot) > 63)
            fail($sformatf("operation %0d issued for slot %0d at head %0d", index, slot, head));

        // a move lies at or after every slot issued before it that the head has not passed
        if (instr_of[index][63:61] == 3'd2)
            foreach (issued_slots[i])
                if (distance(issued_slots[i]) <= 63 && distance(slot) < distance(issued_slots[i]))
                    fail($sformatf("move %0d issued for slot %0d, before slot %0d issued earlier (head %0d)",
                                   index, slot, issued_slots[i], head));
        issued_slots.push_back(7'(slot));

        if (issue_count[index] == 0) begin
            issue_slot[index] = 7'(slot);
            issue_tiles[index] = issue_path;
            issue_cycle[index] = cycle;
            if (index != MOVER) merges_issued++;
        end
        issue_count[index]++;
    endfunction

    // Drive the core_clk inputs for the next edge
    // An armed tick goes out once all the merges have left, while the move still searches.
    always @(posedge drive_clk) begin
        if (instr_taken) void'(instr_queue.pop_front());
        instr_valid = instr_queue.size() > 0;
        if (instr_valid) instr_data = instr_queue[0];

        if (tick) tick = 1'b0;
        else if (tick_armed && merges_issued == MERGES && cycle + 1 - last_tick_cycle >= TICK_SPACING) begin
            tick = 1'b1;
            tick_armed = 1'b0;
            tick_edge = cycle + 1;
        end else if (tick_requests > 0 && cycle + 1 >= tick_next) begin
            tick = 1'b1;
            tick_requests--;
        end
        if (tick) begin
            ticks_sent++;
            tick_next = cycle + 1 + TICK_SPACING;
        end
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
            if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                address_taken = 1'b1;
                read_address_cycle = cycle;
            end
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

    task automatic core_cycles(input int count);
        repeat (count) @(posedge drive_clk);
    endtask

    // Build the layout
    // Walls of defective tiles on row 1, open at its east end, and on row 3, open at its west end, leave the
    // move a single route of 34 steps, so its search outlasts the three short merges below.
    function automatic void build_layout();
        patch_tiles = '0;
        for (int t = 0; t < 256; t++) begin
            int row = t / 16;
            int column = t % 16;
            tile_code[t] = ((row == 1 && column != 15) || (row == 3 && column != 0)) ? 2'd3 : 2'd0;
        end
        for (int q = 0; q < 128; q++) patch_entry[q] = '0;

        // the move's qubit starts at the north-west corner
        patch_entry[0] = {1'b1, 1'b0, 8'(NEAR_TILE)};
        patch_tiles[NEAR_TILE] = 1'b1;

        // Merges run across rows 8, 10 and 12 over six steps. With basis 0 on qubit_a and 1 on qubit_b and
        // the orientations below, both ends face east and west.
        for (int k = 1; k <= MERGES; k++) begin
            int row = 6 + 2 * k;
            int first = tile_at(row, 2);
            int second = tile_at(row, 8);
            patch_entry[2 * k - 1] = {1'b1, 1'b1, 8'(first)};
            patch_entry[2 * k] = {1'b1, 1'b0, 8'(second)};
            patch_tiles[first] = 1'b1;
            patch_tiles[second] = 1'b1;
            source_of[k] = first;
            target_of[k] = second;
        end
    endfunction

    // Check that a path joins its ends through free tiles
    function automatic void check_path(int index, input bit [255:0] blocked);
        bit [255:0] path = issue_tiles[index];
        bit [255:0] reached = '0;
        bit [255:0] next;
        bit [255:0] ends = '0;
        ends[source_of[index]] = 1'b1;
        ends[target_of[index]] = 1'b1;
        if ((path & ends) != ends) begin
            fail($sformatf("operation %0d: path misses an end tile", index));
            return;
        end
        for (int t = 0; t < 256; t++)
            if (path[t] && !ends[t] && (tile_code[t] != 2'd0 || blocked[t]))
                fail($sformatf("operation %0d: path crosses tile %0d, which is not free", index, t));
        reached[source_of[index]] = 1'b1;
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

    // Run one case with the move and three merges after a ring clear
    // Without a tick the move is sent back because the merges commit later slots while it searches. With
    // the tick, which goes out once the merges have left, its slot is also within 1 of the head at commit.
    task automatic run_case(input string label, input bit with_tick, input int from_tile, input int to_tile);
        bit [31:0] opening [COUNTERS];
        bit [31:0] closing [COUNTERS];
        bit [31:0] value;
        bit [31:0] status;
        bit [255:0] blocked;
        int ticks_before;
        int retries;
        int failed;
        int furthest_seen = 0;
        int furthest_slot;
        int polls = 0;
        longint enable_start;
        longint quiet_address = -1;
        longint rise_response = -1;
        bit retry_seen = 1'b0;
        bit merges_ok = 1'b1;

        case_index++;
        foreach (issue_count[i]) issue_count[i] = 0;
        merges_issued = 0;
        tick_edge = -1;

        // the move's own patch sits at its source, the merges' patches stay
        patch_tiles[from_tile] = 1'b1;
        patch_tiles[to_tile] = 1'b0;
        source_of[MOVER] = from_tile;
        target_of[MOVER] = to_tile;
        instr_of[MOVER] = {3'd2, 7'd0, 7'd0, 1'b0, 1'b0, 8'(to_tile), 13'd0, tag_of(MOVER)};
        for (int k = 1; k <= MERGES; k++)
            instr_of[k] = {3'd0, 7'(2 * k - 1), 7'(2 * k), 1'b0, 1'b1, 8'd0, 13'd0, tag_of(k)};

        // clear the ring while disabled and idle
        ticks_before = ticks_sent;
        read_counters(opening);
        write_reg(REG_COMMAND, 32'h1);
        wait_status(32'h4, 32'h0, "the ring clear ending");

        // fill the window, the move first
        for (int i = 0; i < OPERATIONS; i++) instr_queue.push_back(instr_of[i]);
        wait_status(32'h1F_0000, 32'(OPERATIONS) << 16, "a full window");

        // enable, with the tick armed for the case that needs it
        start_head = head;
        enable_start = cycle;
        tick_armed = with_tick;
        write_reg(REG_CONTROL, 32'h1);
        $display("%0.1f ns: %s: window full, enabled at head %0d", $realtime, label, start_head);

        // Poll RETRIES until the move leaves. The last read that still shows the old count had its address
        // taken before the send-back, so every issue seen by then was committed before it.
        while (issue_count[MOVER] == 0 && cycle - enable_start < ISSUE_LIMIT) begin
            read_reg(REG_RETRIES, value);
            polls++;
            if (value == opening[RETRIES]) quiet_address = read_address_cycle;
            else if (!retry_seen) begin
                retry_seen = 1'b1;
                rise_response = cycle;
            end
        end
        while (merges_issued < MERGES && cycle - enable_start < ISSUE_LIMIT) core_cycles(1);
        tick_armed = 1'b0;

        // tick past every slot of the case, which also frees the move's source tile
        write_reg(REG_CONTROL, 32'h0);
        foreach (issue_slot[i])
            if (issue_count[i] > 0 && distance(issue_slot[i]) > furthest_seen) furthest_seen = distance(issue_slot[i]);
        send_ticks(furthest_seen + 1);
        wait_status(32'h1, 32'h1, "idle after the disable");
        read_counters(closing);
        retries = closing[RETRIES] - opening[RETRIES];

        // every operation once, on a path of its own within its slot
        for (int i = 0; i < OPERATIONS; i++)
            if (issue_count[i] != 1) fail($sformatf("%s: operation %0d issued %0d times", label, i, issue_count[i]));
        for (int i = 0; i < OPERATIONS; i++) begin
            if (issue_count[i] != 1) continue;
            blocked = patch_tiles;
            for (int j = 0; j < OPERATIONS; j++)
                if (j != i && issue_count[j] == 1 && issue_slot[j] == issue_slot[i]) blocked |= issue_tiles[j];
            check_path(i, blocked);
        end

        // The move took the start head plus 2, because the scoreboard, the lead of 2 and F after a ring clear
        // all give that slot. The merges skip it, which shows that the move held it.
        failed = (start_head + 2) & 127;
        for (int k = 1; k <= MERGES; k++)
            if (issue_count[k] == 1 && after_start(issue_slot[k]) != 2 + k) merges_ok = 1'b0;
        if (!merges_ok)
            fail($sformatf("%s: case not reached, merges in H+%0d H+%0d H+%0d, expected H+3 H+4 H+5 beside the move in H+2",
                           label, after_start(issue_slot[1]), after_start(issue_slot[2]),
                           after_start(issue_slot[3])));

        // F at the send-back is at least the furthest slot issued before the last quiet RETRIES read
        furthest_slot = -1;
        for (int k = 1; k <= MERGES; k++)
            if (issue_count[k] == 1 && issue_cycle[k] < quiet_address
                    && after_start(issue_slot[k]) > furthest_slot)
                furthest_slot = after_start(issue_slot[k]);
        if (!retry_seen || retries < 1)
            fail($sformatf("%s: case not reached, the move was never sent back", label));
        else if (furthest_slot <= after_start(failed + 1))
            fail($sformatf("%s: case not reached, F at least H+%0d at the send-back, failed slot H+2", label,
                           furthest_slot));
        if (with_tick && (tick_edge < 0 || tick_edge >= quiet_address || issue_cycle[MOVER] < tick_edge))
            fail($sformatf("%s: case not reached, tick on cycle %0d, last quiet RETRIES read on cycle %0d", label,
                           tick_edge, quiet_address));

        // The retry starts at F and no other engine holds it, so the move takes F. Nothing commits and
        // no tick comes while it searches, so it meets no collision and the case costs one retry.
        if (issue_count[MOVER] == 1 && after_start(issue_slot[MOVER]) != furthest_slot)
            fail($sformatf("%s: move issued in H+%0d, F was H+%0d", label, after_start(issue_slot[MOVER]),
                           furthest_slot));
        if (retries != 1)
            fail($sformatf("%s: RETRIES rose by %0d, exactly 1 expected", label, retries));

        // counters and the patch's new tile
        if (closing[ISSUED] - opening[ISSUED] != OPERATIONS)
            fail($sformatf("%s: ISSUED rose by %0d", label, closing[ISSUED] - opening[ISSUED]));
        if (closing[ACCEPTED] - opening[ACCEPTED] != OPERATIONS)
            fail($sformatf("%s: ACCEPTED rose by %0d", label, closing[ACCEPTED] - opening[ACCEPTED]));
        if (closing[UNROUTABLE] != opening[UNROUTABLE] || closing[ILLEGAL] != opening[ILLEGAL])
            fail($sformatf("%s: UNROUTABLE rose by %0d, ILLEGAL by %0d", label, closing[UNROUTABLE] - opening[UNROUTABLE],
                           closing[ILLEGAL] - opening[ILLEGAL]));
        if (closing[LATE_ISSUE] != opening[LATE_ISSUE])
            fail($sformatf("%s: LATE_ISSUE rose by %0d", label, closing[LATE_ISSUE] - opening[LATE_ISSUE]));
        if (closing[TICKS] - opening[TICKS] != ticks_sent - ticks_before)
            fail($sformatf("%s: TICKS rose by %0d for %0d ticks", label, closing[TICKS] - opening[TICKS],
                           ticks_sent - ticks_before));
        read_reg(REG_STATUS, status);
        if (status[14:8] != 7'(head)) fail($sformatf("%s: STATUS.head %0d, bench head %0d", label, status[14:8], head));
        read_reg(REG_PATCH, value);
        if (value[9:0] != {1'b1, 1'b0, 8'(to_tile)})
            fail($sformatf("%s: PATCH[0] reads %h after the move to tile %0d", label, value, to_tile));

        $display("%0.1f ns: %s: move in H+2 sent back with F at H+%0d or later%s, retried into H+%0d, merges H+%0d H+%0d H+%0d",
                 $realtime, label, furthest_slot, with_tick ? " and the head at H+1" : "",
                 after_start(issue_slot[MOVER]), after_start(issue_slot[1]),
                 after_start(issue_slot[2]), after_start(issue_slot[3]));
        $display("%0.1f ns: %s: RETRIES rose by %0d (seen by cycle %0d), move path %0d steps, issued %0d cycles after the enable, %0d polls",
                 $realtime, label, retries, rise_response - enable_start, $countones(issue_tiles[MOVER]) - 1,
                 issue_cycle[MOVER] - enable_start, polls);
    endtask

    // Sequence
    initial begin
        bit [31:0] word;

        $display("%0.1f ns: move retry bench, %0d engines, core_clk period %0.3f ns", $realtime, ENGINES, period_ns);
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
        $display("%0.1f ns: layout loaded, 7 patches, head %0d", $realtime, head);

        // out along the serpentine and back
        run_case("no tick", 1'b0, NEAR_TILE, FAR_TILE);
        run_case("tick in the move's search", 1'b1, FAR_TILE, NEAR_TILE);

        finish_run();
    end

    task automatic finish_run();
        $display("%0.1f ns: %0d cases, %0d core cycles, %0d check failures", $realtime, case_index, cycle, errors);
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
        if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 100000;
        wait (cycle >= limit);
        fail($sformatf("watchdog: still running after %0d core cycles", limit));
        finish_run();
    end

endmodule
