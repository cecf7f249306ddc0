// Patch table SRAM, 128 x 64

module sram_128x64 (
    input         clk,
    input         ce,
    input         we,
    input  [6:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    fakeram7_128x64 macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
