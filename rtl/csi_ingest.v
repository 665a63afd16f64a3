// Ingest unit

module csi_ingest (
    input              clk,
    input              rst,
    input              chest_valid,
    output reg         chest_ready,
    input      [255:0] chest_data,
    input      [11:0]  chest_tag,
    input              wt_valid,
    output reg         wt_ready,
    input      [127:0] wt_data,
    input              wt_last,
    input              chest_allow,
    input              wt_allow,
    output reg         snap_wr_en,
    output reg [2:0]   snap_wr_bank,
    output reg [7:0]   snap_wr_addr,
    output reg [255:0] snap_wr_data,
    output reg         wt_wr_en,
    output reg [7:0]   wt_wr_addr,
    output reg [127:0] wt_wr_data,
    output             last_taken,
    output reg         last_written,
    output reg         wt_set_done
);

    // capture the west pins with nothing in front of the flops
    reg         chest_pin_valid;
    reg [255:0] chest_pin_data;
    reg [11:0]  chest_pin_tag;
    reg         wt_pin_valid;
    reg [127:0] wt_pin_data;
    reg         wt_pin_last;

    always @(posedge clk) begin
        chest_pin_valid <= chest_valid;
        chest_pin_data <= chest_data;
        chest_pin_tag <= chest_tag;
        wt_pin_valid <= wt_valid;
        wt_pin_data <= wt_data;
        wt_pin_last <= wt_last;
    end

    // keep the ready of the last edge to qualify the captured word
    reg chest_ready_seen;
    reg wt_ready_seen;

    always @(posedge clk) begin
        if (rst) begin
            chest_ready_seen <= 1'b0;
            wt_ready_seen <= 1'b0;
        end else begin
            chest_ready_seen <= chest_ready;
            wt_ready_seen <= wt_ready;
        end
    end

    // Drop ready on the edge that takes a last word, so that no word follows it.
    // This is the one gate between the west pins and a flop.
    wire chest_pin_last = chest_valid & chest_ready & chest_tag[11];
    wire wt_pin_last_taken = wt_valid & wt_ready & wt_last;

    wire chest_take = chest_pin_valid & chest_ready_seen;
    wire chest_take_last = chest_take & chest_pin_tag[11];
    wire wt_take = wt_pin_valid & wt_ready_seen;
    wire wt_take_last = wt_take & wt_pin_last;

    assign last_taken = chest_take_last;

    // keep ready low after a last word until allow has fallen
    reg chest_after_last;

    // load the snapshot write register
    always @(posedge clk) begin
        if (chest_take) begin
            snap_wr_bank <= chest_pin_tag[10:8];
            snap_wr_addr <= chest_pin_tag[7:0];
            snap_wr_data <= chest_pin_data;
        end
    end

    // issue snapshot writes and drive chest_ready
    always @(posedge clk) begin
        if (rst) begin
            snap_wr_en <= 1'b0;
            last_written <= 1'b0;
            chest_after_last <= 1'b0;
            chest_ready <= 1'b0;
        end else begin
            snap_wr_en <= chest_take;
            last_written <= chest_take_last;
            chest_after_last <= chest_take_last | (chest_after_last & chest_allow);
            chest_ready <= chest_allow & ~chest_pin_last & ~chest_take_last & ~chest_after_last;
        end
    end

    // keep wt_ready low after wt_last the same way
    reg       wt_after_last;
    reg [7:0] wt_next_addr;

    // load the weight write register
    always @(posedge clk) begin
        if (wt_take) begin
            wt_wr_addr <= wt_next_addr;
            wt_wr_data <= wt_pin_data;
        end
    end

    // count weight addresses from 0 in each set
    always @(posedge clk) begin
        if (rst)
            wt_next_addr <= 8'd0;
        else if (wt_take_last)
            wt_next_addr <= 8'd0;
        else if (wt_take)
            wt_next_addr <= wt_next_addr + 8'd1;
    end

    // issue weight writes and drive wt_ready
    always @(posedge clk) begin
        if (rst) begin
            wt_wr_en <= 1'b0;
            wt_set_done <= 1'b0;
            wt_after_last <= 1'b0;
            wt_ready <= 1'b0;
        end else begin
            wt_wr_en <= wt_take;
            wt_set_done <= wt_take_last;
            wt_after_last <= wt_take_last | (wt_after_last & wt_allow);
            wt_ready <= wt_allow & ~wt_pin_last_taken & ~wt_take_last & ~wt_after_last;
        end
    end

endmodule
