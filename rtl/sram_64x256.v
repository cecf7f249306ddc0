// Step-store and ring SRAM, 64 x 256

module sram_64x256 (
    input          clk,
    input          scan_en,
    input          ce,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    // Stop the macro's clock in the cycles in which it is not accessed
    // The macro draws the same energy on every clock edge whatever ce is, so
    // its clock runs only in the cycles in which ce is high. The gate's enable
    // is ce itself, which is true in every cycle of every access, and ce stays
    // on the macro pin, so data never depend on the gate: a macro whose clock
    // is stopped holds rd_out as one whose ce is low does. In scan shift the
    // test enable runs the clock in every cycle, as before the gate.
    wire        gate_enable = ce;
    wire        macro_clk;

    clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    // Check the gated clock against ce
    // Each check looks at the macro's clock in the high phase after an edge and at ce as it stood at that
    // edge, so it sees the gate itself and not only its enable. The clock must rise at every access and
    // stay low in every other cycle outside scan shift.
    gate_check: assert property (@(negedge clk) disable iff (scan_en !== 1'b0)
        ($past(ce) === 1'b1) |-> (macro_clk === 1'b1))
        else $fatal(1, "clock gate check: %m: an access without a macro clock edge");

    gate_idle_check: assert property (@(negedge clk) disable iff (scan_en !== 1'b0)
        ($past(ce) === 1'b0) |-> (macro_clk === 1'b0))
        else $fatal(1, "clock gate check: %m: a macro clock edge without an access");

    fakeram7_64x256 macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (ce)
    );

endmodule
