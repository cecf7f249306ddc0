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
    input              push_move,
    input      [8:0]   push_move_entry,
    input      [3:0]   push_index,
    output             space,
    output             empty,
    output reg         issue_valid,
    output reg [63:0]  issue_header,
    output reg [255:0] issue_path,
    input              issue_ready,
    output     [1:0]   late_count,
    output             landed,
    output     [6:0]   landed_qubit,
    output     [9:0]   landed_entry,
    output     [3:0]   landed_index
);

    // Hold the younger entry in the spare
    reg          spare_valid;
    reg  [63:0]  spare_header;
    reg  [255:0] spare_path;
    reg          spare_move;
    reg  [8:0]   spare_move_entry;
    reg  [3:0]   spare_index;

    // Keep each entry's move and its window entry beside the header
    reg          port_move;
    reg  [8:0]   port_move_entry;
    reg  [3:0]   port_index;

    // Take issue_ready at the east edge only
    // The ready that the fabric returns arrives late in the cycle, so it drives the output register's load
    // enable and the two valid bits alone. The late bookkeeping and its counter follow a registered copy,
    // one cycle behind, and commit's stall reads the spare's valid bit, which is a register.
    wire         transfer = issue_valid & issue_ready;
    wire         port_load = (transfer | ~issue_valid) & (spare_valid | push);

    always @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            issue_valid <= 1'b0;
        end else if (transfer) begin
            issue_valid <= spare_valid | push;
        end else begin
            issue_valid <= issue_valid | push;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (transfer & spare_valid) begin
            spare_valid <= push;
        end else if (push & issue_valid & ~transfer) begin
            spare_valid <= 1'b1;
        end
    end

    reg          taken;
    reg          loaded;

    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
            loaded <= 1'b0;
        end else begin
            taken <= transfer;
            loaded <= port_load;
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
        port_move <= spare_valid ? spare_move : push_move;
        port_move_entry <= spare_valid ? spare_move_entry : push_move_entry;
        port_index <= spare_valid ? spare_index : push_index;
    end

    // Load the spare on every push
    // Commit pushes only while the spare is empty, so a push that goes straight to the port leaves an
    // invalid spare, whose contents do not matter.
    wire         spare_clk;

    clock_gate spare_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_header <= push_header;
        spare_path <= push_path;
        spare_move <= push_move;
        spare_move_entry <= push_move_entry;
        spare_index <= push_index;
    end

    // Write a move's new tile once it has left through the port
    // The port entry is copied in every cycle in which it is offered, and
    // the registered transfer then picks the copy, so issue_ready reaches
    // no more registers than before. The write follows the transfer by one
    // cycle, and also comes when the edge of the transfer starts a reset.
    reg          sent_move;
    reg  [6:0]   sent_qubit;
    reg  [8:0]   sent_move_entry;
    reg  [3:0]   sent_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_move <= 1'b0;
        end else begin
            sent_move <= issue_valid & port_move;
        end
    end

    wire         sent_clk;

    clock_gate sent_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (sent_clk)
    );

    always @(posedge sent_clk) begin
        sent_qubit <= issue_header[60:54];
        sent_move_entry <= port_move_entry;
        sent_index <= port_index;
    end

    assign landed = taken & sent_move;
    assign landed_qubit = sent_qubit;
    assign landed_entry = {1'b1, sent_move_entry};
    assign landed_index = sent_index;

    // Catch entries whose slot becomes the head
    // An entry that leaves through the port in the tick cycle is in time. Each entry is counted once, one
    // cycle after the tick, when the registered copy shows whether it left.
    wire [6:0]   next_head = head + 7'd1;
    reg          keep_late;
    reg          move_late;
    reg          spare_late;
    wire         port_late = loaded ? move_late : keep_late;
    wire         port_due = issue_valid & ~port_late & tick & (issue_header[36:30] == next_head);
    wire         spare_due = spare_valid & ~spare_late & tick & (spare_header[36:30] == next_head);

    always @(posedge clk) begin
        if (!rst_n) begin
            keep_late <= 1'b0;
            move_late <= 1'b0;
            spare_late <= 1'b0;
        end else begin
            keep_late <= port_late | port_due;
            move_late <= spare_valid & (spare_late | spare_due);
            spare_late <= ~push & (spare_late | spare_due);
        end
    end

    reg          port_due_seen;
    reg          spare_due_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_due_seen <= 1'b0;
            spare_due_seen <= 1'b0;
        end else begin
            port_due_seen <= port_due;
            spare_due_seen <= spare_due;
        end
    end

    wire         port_overdue = port_due_seen & ~taken;

    assign late_count = {1'b0, port_overdue} + {1'b0, spare_due_seen};

    // Check that a push always finds room
    // Commit is granted only while the spare is empty and pushes once per grant, so the spare is still empty.
    push_room_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !spare_valid)
        else $fatal(1, "issue check: %m: a push while the spare holds an entry");

    assign space = ~spare_valid;
    assign empty = ~issue_valid & ~landed;

endmodule
