// SRAM wrapper

module csi_sram_256x128 (
    input          clk,
    input          test_mode,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    // hold the macro off during scan
    wire macro_enable = ce & ~test_mode;

    fakeram_256x128 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

endmodule
