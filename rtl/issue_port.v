// Issue port

module issue_port (
    input              clk,
    input              rst_n,
    input              port_rst_n,
    input              scan_en,
    input              tick,
    input      [6:0]   head,
    input              push,
    input      [63:0]  push_header,
    input      [255:0] push_path,
    output             space,
    output             empty,
    output reg         issue_valid,
    output reg [63:0]  issue_header,
    output reg [255:0] issue_path,
    input              issue_ready,
    output     [1:0]   late_count
);

    // Hold the younger entry in the spare
    reg          spare_valid;
    reg  [63:0]  spare_header;
    reg  [255:0] spare_path;
    reg          port_late;
    reg          spare_late;

    wire         transfer = issue_valid & issue_ready;
    wire         port_load = (transfer | ~issue_valid) & (spare_valid | push);
    wire         spare_load = push & ((transfer & spare_valid) | (~transfer & issue_valid));

    // Catch entries whose slot becomes the head
    // An entry that leaves through the port in the tick cycle is in time.
    wire [6:0]   next_head = head + 7'd1;
    wire         port_overdue = issue_valid & ~transfer & ~port_late & tick & (issue_header[36:30] == next_head);
    wire         spare_overdue = spare_valid & ~spare_late & tick & (spare_header[36:30] == next_head);

    assign late_count = {1'b0, port_overdue} + {1'b0, spare_overdue};

    // Move entries through the buffer
    always @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            issue_valid <= 1'b0;
        end else if (transfer) begin
            issue_valid <= spare_valid | push;
        end else begin
            issue_valid <= issue_valid | push;
        end
    end

    wire         port_clk;

    clock_gate port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        issue_header <= spare_valid ? spare_header : push_header;
        issue_path <= spare_valid ? spare_path : push_path;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (transfer & spare_valid) begin
            spare_valid <= push;
        end else if (spare_load) begin
            spare_valid <= 1'b1;
        end
    end

    wire         spare_clk;

    clock_gate spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_header <= push_header;
        spare_path <= push_path;
    end

    // Carry the late flags with their entries
    always @(posedge clk) begin
        if (!rst_n) begin
            port_late <= 1'b0;
        end else if (port_load) begin
            port_late <= spare_valid & (spare_late | spare_overdue);
        end else begin
            port_late <= port_late | port_overdue;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spare_late <= 1'b0;
        end else if (spare_load) begin
            spare_late <= 1'b0;
        end else begin
            spare_late <= spare_late | spare_overdue;
        end
    end

    assign space = ~spare_valid;
    assign empty = ~issue_valid;

endmodule
