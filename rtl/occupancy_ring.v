// Occupancy ring

module occupancy_ring #(
    parameter ENGINES = 4
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
    input                      tick,
    input                      clear_request,
    output reg [6:0]           head,
    output reg                 sweep_busy,
    input      [ENGINES-1:0]   row_request,
    input      [ENGINES*6-1:0] row_request_index,
    output     [ENGINES-1:0]   row_grant,
    output reg [255:0]         row_bus,
    output reg [ENGINES-1:0]   row_bus_valid,
    input                      commit_read,
    input      [5:0]           commit_read_row,
    output     [255:0]         commit_data,
    input                      commit_write,
    input      [5:0]           commit_write_row,
    input      [255:0]         commit_write_data
);

    integer i;

    // Advance the head
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 7'd0;
        end else if (tick) begin
            head <= head + 7'd1;
        end
    end

    // Sweep every row after reset and on a ring clear
    // After reset the rows are written fully occupied, since the fabric may
    // still hold reservations made before it. A tick or a commit takes the
    // port first and the sweep waits a cycle.
    reg  [5:0]  sweep_row;
    reg         sweep_fill;
    wire        sweep_write = sweep_busy & ~tick & ~commit_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_busy <= 1'b1;
            sweep_row <= 6'd0;
            sweep_fill <= 1'b1;
        end else if (clear_request) begin
            sweep_busy <= 1'b1;
            sweep_row <= 6'd0;
            sweep_fill <= 1'b0;
        end else if (sweep_write) begin
            sweep_busy <= sweep_row != 6'd63;
            sweep_row <= sweep_row + 6'd1;
        end
    end

    // Select the write for both copies
    // The tick's clear of the head row wins over everything else.
    wire        write = tick | commit_write | sweep_busy;
    wire        commit_selected = commit_write & ~tick;
    wire        fill_selected = sweep_write & sweep_fill;

    reg  [5:0]  write_row;
    always @(*) begin
        if (tick) begin
            write_row = head[5:0];
        end else if (commit_write) begin
            write_row = commit_write_row;
        end else begin
            write_row = sweep_row;
        end
    end

    wire [255:0] write_data = (commit_write_data & {256{commit_selected}}) | {256{fill_selected}};

    // Grant one free-map read to copy A
    reg  [ENGINES-1:0] grant;
    reg  [5:0]         grant_row;
    always @(*) begin
        grant = {ENGINES{1'b0}};
        grant_row = 6'd0;
        for (i = ENGINES - 1; i >= 0; i = i - 1) begin
            if (row_request[i]) begin
                grant = {ENGINES{1'b0}};
                grant[i] = 1'b1;
                grant_row = row_request_index[6 * i +: 6];
            end
        end
        if (write) begin
            grant = {ENGINES{1'b0}};
        end
    end

    assign row_grant = grant;

    wire [255:0] row_a;

    sram_64x256 copy_a (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (write | (|grant)),
        .we    (write),
        .addr  (write ? write_row : grant_row),
        .wdata (write_data),
        .rdata (row_a)
    );

    sram_64x256 copy_b (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (write | commit_read),
        .we    (write),
        .addr  (write ? write_row : commit_read_row),
        .wdata (write_data),
        .rdata (commit_data)
    );

    // Broadcast the row to the engines
    reg  [ENGINES-1:0] read_owner;
    always @(posedge clk) begin
        if (!rst_n) begin
            read_owner <= {ENGINES{1'b0}};
            row_bus_valid <= {ENGINES{1'b0}};
        end else begin
            read_owner <= grant;
            row_bus_valid <= read_owner;
        end
    end

    wire        bus_clk;

    clock_gate bus_gate (
        .clk         (clk),
        .enable      (|read_owner),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    always @(posedge bus_clk) begin
        row_bus <= row_a;
    end

endmodule
