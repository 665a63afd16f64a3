// Reset synchronizer

module csi_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst,
    output rst_sync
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

    // The registered reset alone, for logic in another clock domain: it never carries the bypass, so a crossing
    // from it starts at a flop in every mode
    assign rst_sync = stage2;

endmodule
