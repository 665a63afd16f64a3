// Snapshot store

module csi_snapshot_store (
    input              clk,
    input              rst,
    input              test_mode,
    input              wr_en,
    input      [2:0]   wr_bank,
    input      [7:0]   wr_addr,
    input      [255:0] wr_data,
    input              rd_en,
    input      [2:0]   rd_bank,
    input      [7:0]   rd_addr,
    output reg [255:0] rd_data,
    output reg         rd_valid
);

    // drop a read that collides with a write
    wire read_live = rd_en & ~wr_en;

    // decode bank and shared address
    wire [2:0] bank = wr_en ? wr_bank : rd_bank;
    wire [7:0] addr = wr_en ? wr_addr : rd_addr;
    wire [7:0] bank_enable = (wr_en | rd_en) ? (8'd1 << bank) : 8'd0;

    wire [127:0] macro_data [0:15];

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_sram
            csi_sram_256x128 u_sram (
                .clk       (clk),
                .test_mode (test_mode),
                .ce        (bank_enable[index / 2]),
                .we        (wr_en),
                .addr      (addr),
                .wdata     (wr_data[128 * (index % 2) +: 128]),
                .rdata     (macro_data[index])
            );
        end
    endgenerate

    // register the bank decode for the select
    reg [7:0] read_select;

    always @(posedge clk) begin
        if (rst)
            read_select <= 8'd0;
        else if (read_live)
            read_select <= 8'd1 << rd_bank;
        else
            read_select <= 8'd0;
    end

    // gate each bank by its select so that a disabled macro cannot pass X
    wire [255:0] bank_data [0:7];

    generate
        for (index = 0; index < 8; index = index + 1) begin : g_bank
            assign bank_data[index] = {256{read_select[index]}} & {macro_data[2 * index + 1], macro_data[2 * index]};
        end
    endgenerate

    // merge banks 0 to 3 and 4 to 7 along their channels, then across
    wire [255:0] channel_data_west = bank_data[0] | bank_data[1] | bank_data[2] | bank_data[3];
    wire [255:0] channel_data_east = bank_data[4] | bank_data[5] | bank_data[6] | bank_data[7];

    always @(posedge clk) begin
        rd_data <= channel_data_west | channel_data_east;
    end

    // flag the read register
    always @(posedge clk) begin
        if (rst)
            rd_valid <= 1'b0;
        else
            rd_valid <= |read_select;
    end

endmodule
