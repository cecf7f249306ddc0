// Qubit scoreboard

module scoreboard (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        tick,
    input  [6:0] head,
    input  [6:0] read_qubit_a,
    input  [6:0] read_qubit_b,
    output [6:0] slot_a,
    output [6:0] slot_b,
    input        update,
    input  [6:0] update_qubit_a,
    input  [6:0] update_qubit_b,
    input        update_both,
    input  [6:0] update_slot
);

    wire [128*7-1:0] rows;

    // Share the next value between rows
    // A commit update never falls in a tick cycle, because the tick's row
    // clear takes the ring port first, so one value bus serves both.
    wire [6:0]  raise_from = head + 7'd2;
    wire [6:0]  raise_to = head + 7'd3;
    reg  [6:0]  next_value;
    always @(*) begin
        if (!rst_n) begin
            next_value = 7'd2;
        end else if (tick) begin
            next_value = raise_to;
        end else begin
            next_value = update_slot;
        end
    end

    // Decode the updated qubits
    wire [7:0]   group_a = 8'b1 << update_qubit_a[6:4];
    wire [15:0]  member_a = 16'b1 << update_qubit_a[3:0];
    wire [7:0]   group_b = 8'b1 << update_qubit_b[6:4];
    wire [15:0]  member_b = 16'b1 << update_qubit_b[3:0];

    // Hold one row per clock gate
    genvar q;
    generate
        for (q = 0; q < 128; q = q + 1) begin : row
            wire       row_clk;
            reg  [6:0] slot;

            // Raise a slot that would fall next to the head
            wire raise = tick & (slot == raise_from);
            wire hit_a = group_a[q / 16] & member_a[q % 16];
            wire hit_b = group_b[q / 16] & member_b[q % 16];
            wire write = update & (hit_a | (update_both & hit_b));

            clock_gate gate (
                .clk         (clk),
                .enable      (~rst_n | raise | write),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                slot <= next_value;
            end

            assign rows[7 * q +: 7] = slot;
        end
    endgenerate

    // Read both operands
    // Each read picks one row of every group of 16 by one-hot select, then
    // the group, which maps far smaller than a binary multiplexer tree.
    wire [15:0] member_read_a = 16'b1 << read_qubit_a[3:0];
    wire [15:0] member_read_b = 16'b1 << read_qubit_b[3:0];
    wire [7:0]  group_read_a = 8'b1 << read_qubit_a[6:4];
    wire [7:0]  group_read_b = 8'b1 << read_qubit_b[6:4];

    reg  [6:0]  within_a [0:7];
    reg  [6:0]  within_b [0:7];
    reg  [6:0]  read_a;
    reg  [6:0]  read_b;
    integer g;
    integer m;
    always @(*) begin
        read_a = 7'd0;
        read_b = 7'd0;
        for (g = 0; g < 8; g = g + 1) begin
            within_a[g] = 7'd0;
            within_b[g] = 7'd0;
            for (m = 0; m < 16; m = m + 1) begin
                within_a[g] = within_a[g] | (rows[7 * (16 * g + m) +: 7] & {7{member_read_a[m]}});
                within_b[g] = within_b[g] | (rows[7 * (16 * g + m) +: 7] & {7{member_read_b[m]}});
            end
            read_a = read_a | (within_a[g] & {7{group_read_a[g]}});
            read_b = read_b | (within_b[g] & {7{group_read_b[g]}});
        end
    end

    assign slot_a = read_a;
    assign slot_b = read_b;

endmodule
