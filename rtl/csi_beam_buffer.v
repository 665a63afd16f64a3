// Beam buffer

module csi_beam_buffer (
    input              clk,
    input              rst,
    input              test_mode,
    input              wt_wr_en,
    input      [7:0]   wt_wr_addr,
    input      [127:0] wt_wr_data,
    input              w_rd_en,
    input      [7:0]   w_rd_addr,
    output     [127:0] w_rd_data,
    input              z_wr_en,
    input      [7:0]   z_wr_addr,
    input      [255:0] z_wr_data,
    input              z_rd_en,
    input      [7:0]   z_rd_addr,
    output reg [255:0] z_rd_data,
    input              sc_en,
    input              sc_we,
    input      [7:0]   sc_addr,
    input      [127:0] sc_wdata,
    output     [127:0] sc_rdata,
    input              dbg_req,
    input      [1:0]   dbg_macro,
    input      [7:0]   dbg_addr,
    output reg         dbg_ack,
    output reg [127:0] dbg_data
);

    // mark macros taken by the engine
    wire       weight_busy = wt_wr_en | w_rd_en;
    wire       z_busy = z_wr_en | z_rd_en;
    wire [3:0] macro_busy = {sc_en, z_busy, z_busy, weight_busy};

    // start a debug read only on an idle macro
    reg        dbg_flight;
    reg  [1:0] dbg_select;
    wire       dbg_open = dbg_req & ~dbg_flight & ~dbg_ack;
    wire [3:0] dbg_pick = dbg_open ? ((4'd1 << dbg_macro) & ~macro_busy) : 4'd0;
    wire       dbg_issue = |dbg_pick;

    // write weights ahead of engine reads
    wire [7:0] weight_addr = wt_wr_en ? wt_wr_addr : (w_rd_en ? w_rd_addr : dbg_addr);

    csi_sram_256x128 u_weight (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (weight_busy | dbg_pick[0]),
        .we        (wt_wr_en),
        .addr      (weight_addr),
        .wdata     (wt_wr_data),
        .rdata     (w_rd_data)
    );

    // store z in both halves at one address
    wire [7:0]   z_addr = z_wr_en ? z_wr_addr : (z_rd_en ? z_rd_addr : dbg_addr);
    wire [127:0] z_low_data;
    wire [127:0] z_high_data;

    csi_sram_256x128 u_z_low (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (z_busy | dbg_pick[1]),
        .we        (z_wr_en),
        .addr      (z_addr),
        .wdata     (z_wr_data[127:0]),
        .rdata     (z_low_data)
    );

    csi_sram_256x128 u_z_high (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (z_busy | dbg_pick[2]),
        .we        (z_wr_en),
        .addr      (z_addr),
        .wdata     (z_wr_data[255:128]),
        .rdata     (z_high_data)
    );

    // serve the scratch store
    wire [7:0] scratch_addr = sc_en ? sc_addr : dbg_addr;

    csi_sram_256x128 u_scratch (
        .clk       (clk),
        .test_mode (test_mode),
        .ce        (sc_en | dbg_pick[3]),
        .we        (sc_en & sc_we),
        .addr      (scratch_addr),
        .wdata     (sc_wdata),
        .rdata     (sc_rdata)
    );

    // zero the z read register without a read
    reg z_read_live;

    always @(posedge clk) begin
        if (rst)
            z_read_live <= 1'b0;
        else
            z_read_live <= z_rd_en & ~z_wr_en;
    end

    always @(posedge clk) begin
        z_rd_data <= {256{z_read_live}} & {z_high_data, z_low_data};
    end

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
    reg [127:0] dbg_word;

    always @(*) begin
        case (dbg_select)
            2'd0:    dbg_word = w_rd_data;
            2'd1:    dbg_word = z_low_data;
            2'd2:    dbg_word = z_high_data;
            default: dbg_word = sc_rdata;
        endcase
    end

    always @(posedge clk) begin
        dbg_data <= dbg_word;
    end

endmodule
