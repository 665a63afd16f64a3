// Reset synchronizer

module csi_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst
);

    reg stage1;
    reg stage2;

    // Both edges of the reset pass through the two flops, so the kit scan flop
    // (which has no asynchronous reset) never sees an edge away from the clock.
    always @(posedge clk) begin
        stage1 <= ~rst_n_in;
        stage2 <= stage1;
    end

    // Bypass the flops in scan test
    assign rst = test_mode ? ~rst_n_in : stage2;

endmodule
