// Instruction window

module window (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             tick,
    input             fill_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [63:0] fill_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output     [4:0]  free_count,
    output     [4:0]  occupancy,
    input             select_go,
    output reg        sel_valid,
    output reg [3:0]  sel_index,
    output reg [2:0]  sel_opcode,
    output reg [6:0]  sel_qubit_a,
    output reg [6:0]  sel_qubit_b,
    output reg        sel_basis_a,
    output reg        sel_basis_b,
    output reg [7:0]  sel_tile,
    output reg [23:0] sel_tag,
    input             sel_release,
    input             command_valid,
    input      [1:0]  command_kind,
    input      [3:0]  command_index,
    input             commit_remove,
    input      [3:0]  commit_index,
    input             landed_remove,
    input      [3:0]  landed_index,
    output     [15:0] move_pending
);

    localparam OP_MERGE = 3'd0;
    localparam OP_MOVE = 3'd2;

    localparam COMMAND_REMOVE = 2'd0;
    localparam COMMAND_WAIT = 2'd2;

    reg  [15:0]  valid;
    reg  [15:0]  dispatched;
    reg  [15:0]  waiting;
    wire [255:0] shared;
    wire [255:0] older;

    wire [16*51-1:0] fields;
    wire [15:0]  is_merge;
    wire [15:0]  is_move;
    wire [15:0]  write_entry;
    wire [15:0]  remove;
    wire [15:0]  returned;
    wire [15:0]  parked;
    wire [15:0]  match;
    wire [15:0]  ready;
    wire [15:0]  oldest;

    integer i;

    // Split the incoming instruction
    wire [2:0]  new_opcode = fill_data[63:61];
    wire [6:0]  new_qubit_a = fill_data[60:54];
    wire [6:0]  new_qubit_b = fill_data[53:47];
    wire        new_merge = new_opcode == OP_MERGE;
    wire        new_move = new_opcode == OP_MOVE;

    // Pick the lowest free entry
    reg  [15:0] lowest_free;
    always @(*) begin
        lowest_free = 16'b0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (!valid[i]) begin
                lowest_free = 16'b0;
                lowest_free[i] = 1'b1;
            end
        end
    end

    assign write_entry = lowest_free & {16{fill_valid}};

    // Decode the removal and return commands
    wire [15:0] commit_hot = 16'b1 << commit_index;
    wire [15:0] landed_hot = 16'b1 << landed_index;
    wire [15:0] command_hot = 16'b1 << command_index;

    assign remove = (commit_hot & {16{commit_remove}})
                  | (landed_hot & {16{landed_remove}})
                  | (command_hot & {16{command_valid && command_kind == COMMAND_REMOVE}});
    assign returned = command_hot & {16{command_valid && command_kind != COMMAND_REMOVE}};
    assign parked = command_hot & {16{command_valid && command_kind == COMMAND_WAIT}};

    // Store the entries
    // Each entry has its own clock gate, opened only on the fill, so the
    // fields need no hold multiplexers.
    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
            wire       entry_clk;
            reg [50:0] data;

            clock_gate gate (
                .clk         (clk),
                .enable      (write_entry[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= {fill_data[63:37], fill_data[23:0]};
            end

            assign fields[51 * e +: 51] = data;
            assign is_merge[e] = data[50:48] == OP_MERGE;
            assign is_move[e] = data[50:48] == OP_MOVE;

            // Compare the new qubits with this entry
            // qubit_b takes part only for merges, and moves also wait for
            // every older move.
            wire [6:0] qubit_a = data[47:41];
            wire [6:0] qubit_b = data[40:34];
            wire       shares = (new_qubit_a == qubit_a)
                              | (is_merge[e] & (new_qubit_a == qubit_b))
                              | (new_merge & (new_qubit_b == qubit_a))
                              | (new_merge & is_merge[e] & (new_qubit_b == qubit_b));
            assign match[e] = valid[e] & ~remove[e] & (shares | (new_move & is_move[e]));
        end
    endgenerate

    // Track entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 16'b0;
        end else begin
            valid <= (valid | write_entry) & ~remove;
        end
    end

    wire        take = select_go & ~sel_valid & (|ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            dispatched <= 16'b0;
        end else begin
            dispatched <= (dispatched | (oldest & {16{take}})) & ~remove & ~returned & ~write_entry;
        end
    end

    // Hold a returned entry until the next tick
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 16'b0;
        end else begin
            waiting <= (waiting & ~{16{tick}} & ~remove & ~write_entry) | parked;
        end
    end

    // Keep one age bit and one shared-qubit bit per pair of entries
    // Both relations are written only when the younger entry of a pair is
    // filled. Age is antisymmetric and sharing symmetric, so one flop of
    // each serves both directions, and a dependency is a shared qubit with
    // an older entry that is still valid.
    genvar a;
    genvar b;
    generate
        for (a = 0; a < 16; a = a + 1) begin : pair_row
            for (b = 0; b < 16; b = b + 1) begin : pair
                if (a < b) begin : stored
                    reg later_older;
                    reg common;

                    always @(posedge clk) begin
                        if (write_entry[a]) begin
                            later_older <= valid[b];
                            common <= match[b];
                        end else if (write_entry[b]) begin
                            later_older <= 1'b0;
                            common <= match[a];
                        end
                    end

                    assign older[16 * a + b] = later_older;
                    assign older[16 * b + a] = ~later_older;
                    assign shared[16 * a + b] = common;
                    assign shared[16 * b + a] = common;
                end else if (a == b) begin : self
                    assign older[16 * a + a] = 1'b0;
                    assign shared[16 * a + a] = 1'b0;
                end
            end
        end
    endgenerate

    // Find the oldest ready entry
    genvar r;
    generate
        for (r = 0; r < 16; r = r + 1) begin : select
            wire [15:0] blockers = shared[16 * r +: 16] & older[16 * r +: 16] & valid;
            assign ready[r] = valid[r] & ~dispatched[r] & ~waiting[r] & ~|blockers;
            assign oldest[r] = ready[r] & ~|(older[16 * r +: 16] & ready);

            // Flag moves that are older or already in flight
            wire [15:0] others = valid & is_move & (older[16 * r +: 16] | dispatched) & ~(16'b1 << r);
            assign move_pending[r] = |others;
        end
    endgenerate

    // Register the selection
    reg  [50:0] chosen;
    reg  [3:0]  chosen_index;
    always @(*) begin
        chosen = 51'b0;
        chosen_index = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            chosen = chosen | (fields[51 * i +: 51] & {51{oldest[i]}});
            chosen_index = chosen_index | (i[3:0] & {4{oldest[i]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
        end else if (take) begin
            sel_valid <= 1'b1;
        end else if (sel_release) begin
            sel_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            sel_index <= chosen_index;
            sel_opcode <= chosen[50:48];
            sel_qubit_a <= chosen[47:41];
            sel_qubit_b <= chosen[40:34];
            sel_basis_a <= chosen[33];
            sel_basis_b <= chosen[32];
            sel_tile <= chosen[31:24];
            sel_tag <= chosen[23:0];
        end
    end

    // Count entries
    reg  [4:0]  count;
    always @(*) begin
        count = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            count = count + {4'b0, valid[i]};
        end
    end

    assign occupancy = count;
    assign free_count = 5'd16 - count;

endmodule
