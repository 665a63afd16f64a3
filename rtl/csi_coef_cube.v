// Coefficient cube

module csi_coef_cube (
    input              clk,
    input              rst,
    input              test_mode,
    input      [1:0]   cc_en,
    input              cc_we,
    input      [7:0]   cc_addr,
    input      [127:0] cc_wdata,
    output     [255:0] cc_rdata,
    input              dbg_req,
    input              dbg_macro,
    input      [7:0]   dbg_addr,
    output reg         dbg_ack,
    output reg [127:0] dbg_data
);

    // start a debug read only on an idle macro
    reg        dbg_flight;
    reg        dbg_select;
    wire       dbg_open = dbg_req & ~dbg_flight & ~dbg_ack;
    wire [1:0] dbg_pick = dbg_open ? ({dbg_macro, ~dbg_macro} & ~cc_en) : 2'd0;
    wire       dbg_issue = |dbg_pick;

    // hold bins 0 to 3 and 4 to 7
    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_sram
            csi_sram_256x128 u_sram (
                .clk       (clk),
                .test_mode (test_mode),
                .ce        (cc_en[index] | dbg_pick[index]),
                .we        (cc_en[index] & cc_we),
                .addr      (cc_en[index] ? cc_addr : dbg_addr),
                .wdata     (cc_wdata),
                .rdata     (cc_rdata[128 * index +: 128])
            );
        end
    endgenerate

    // track the debug read
    always @(posedge clk) begin
        if (rst) begin
            dbg_flight <= 1'b0;
            dbg_ack <= 1'b0;
        end else begin
            dbg_flight <= dbg_issue;
            dbg_ack <= dbg_flight & dbg_req;
        end
    end

    always @(posedge clk) begin
        if (dbg_issue)
            dbg_select <= dbg_macro;
    end

    // capture the debug word, valid only with dbg_ack
    always @(posedge clk) begin
        dbg_data <= dbg_select ? cc_rdata[255:128] : cc_rdata[127:0];
    end

endmodule
