// Patch table

module patch_table (
    input        clk,
    input        scan_en,
    input        dispatch_read,
    input  [6:0] dispatch_qubit_a,
    input  [6:0] dispatch_qubit_b,
    output       dispatch_granted,
    input        sweep_read,
    input  [6:0] sweep_qubit,
    output       sweep_granted,
    input        config_read,
    input        config_write,
    input  [6:0] config_qubit,
    input  [9:0] config_entry,
    input        move_write,
    input  [6:0] move_qubit,
    input  [9:0] move_entry,
    output [9:0] entry_a,
    output [9:0] entry_b
);

    // Pick the writer
    wire        write = move_write | config_write;
    wire [6:0]  write_qubit = move_write ? move_qubit : config_qubit;
    wire [9:0]  write_entry = move_write ? move_entry : config_entry;
    wire [63:0] write_word = {54'b0, write_entry};

    // Arbitrate copy A
    // Writes go to both copies. Reads from the rebuild sweep and from the
    // configuration port use copy A alone and never meet a dispatch. A write
    // or a configuration read takes the port from the sweep, which then
    // holds its entry for the next cycle.
    wire        read_a = config_read | sweep_read | dispatch_read;
    wire [6:0]  read_a_qubit = config_read ? config_qubit : (sweep_read ? sweep_qubit : dispatch_qubit_a);

    assign sweep_granted = sweep_read & ~write & ~config_read;
    assign dispatch_granted = dispatch_read & ~write & ~config_read & ~sweep_read;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] word_a;
    wire [63:0] word_b;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_128x64 copy_a (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (write | read_a),
        .we    (write),
        .addr  (write ? write_qubit : read_a_qubit),
        .wdata (write_word),
        .rdata (word_a)
    );

    sram_128x64 copy_b (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (write | dispatch_granted),
        .we    (write),
        .addr  (write ? write_qubit : dispatch_qubit_b),
        .wdata (write_word),
        .rdata (word_b)
    );

    assign entry_a = word_a[9:0];
    assign entry_b = word_b[9:0];

endmodule
