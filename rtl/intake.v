// Instruction intake queue

module intake (
    input             clk,
    input             scan_en,
    input             rst_n,
    input             port_rst_n,
    input             hold,
    input             instr_valid,
    input      [63:0] instr_data,
    output reg        instr_ready,
    input      [4:0]  window_free,
    output reg        fill_valid,
    output     [63:0] fill_data,
    output reg        accepted
);

    reg  [63:0] data_pin;
    reg         read_reserved;
    reg         read_now;
    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;
    reg  [8:0]  occupied;
    reg  [8:0]  unclaimed;

    // Capture the port
    always @(posedge clk) begin
        if (instr_ready) begin
            data_pin <= instr_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            accepted <= 1'b0;
        end else begin
            accepted <= instr_valid & instr_ready;
        end
    end

    // Plan a read two cycles ahead
    // A read is reserved one cycle before it reaches the SRAM, so that
    // instr_ready can be low in the cycle whose transfer would collide
    // with it. The window must have room for every fill still on its way.
    wire [2:0]  fills_on_way = {2'b0, read_reserved} + {2'b0, read_now} + {2'b0, fill_valid};
    wire        queue_has_entry = (unclaimed != 9'd0) | accepted;
    wire        window_has_room = window_free > {2'b0, fills_on_way};
    wire        want_read = ~hold & queue_has_entry & window_has_room;

    // Keep room for a transfer already under way
    wire [9:0]  committed_entries = {1'b0, occupied} + {9'b0, accepted} + {9'b0, instr_ready};
    wire        room = committed_entries < 10'd256;

    always @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            instr_ready <= 1'b0;
        end else begin
            instr_ready <= ~hold & ~want_read & room;
        end
    end

    // Count queue entries
    always @(posedge clk) begin
        if (!rst_n) begin
            occupied <= 9'd0;
            unclaimed <= 9'd0;
        end else begin
            occupied <= occupied + {8'b0, accepted} - {8'b0, read_now};
            unclaimed <= unclaimed + {8'b0, accepted} - {8'b0, want_read};
        end
    end

    // Step the read pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            read_reserved <= 1'b0;
            read_now <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            read_reserved <= want_read;
            read_now <= read_reserved;
            fill_valid <= read_now;
        end
    end

    // Advance the pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
        end else if (accepted) begin
            write_pointer <= write_pointer + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 8'd0;
        end else if (read_now) begin
            read_pointer <= read_pointer + 8'd1;
        end
    end

    // Queue storage
    sram_256x64 queue (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (accepted | read_now),
        .we    (accepted),
        .addr  (accepted ? write_pointer : read_pointer),
        .wdata (data_pin),
        .rdata (fill_data)
    );

endmodule
