// Report packer

module csi_packer (
    input             clk,
    input             rst,
    input             fld_valid,
    input      [63:0] fld_bits,
    input      [6:0]  fld_width,
    input             fld_align,
    input             fld_end,
    output reg        fld_ready,
    output reg        rpt_valid,
    output reg [63:0] rpt_data,
    output reg        rpt_last,
    input             rpt_ready,
    output reg        rpt_done
);

    // hold the partly filled word
    reg [63:0] fill_data;
    reg [5:0]  fill_count;

    // hold the second word of the output buffer
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        skid_last;

    wire accept = fld_valid & fld_ready;
    wire pop = rpt_valid & rpt_ready;

    // clear the field bits above its width
    wire [63:0] field_mask = fld_width[6] ? {64{1'b1}} : ~({64{1'b1}} << fld_width[5:0]);
    wire [63:0] field_data = fld_bits & field_mask;

    // place the field after the filled bits
    wire [127:0] shifted = {64'd0, field_data} << fill_count;
    wire [6:0]   total_after_fill = {1'b0, fill_count} + fld_width;

    // Start an aligned field on an empty word and flush the partly filled one.
    // fld_align only selects between finished results, to keep it off the adder
    // and the shifter.
    wire         fill_live = (fill_count != 6'd0);
    wire         flush_first = fld_align & fill_live;
    wire [63:0]  base_data = (fill_live & ~fld_align) ? fill_data : 64'd0;
    wire [127:0] placed = fld_align ? {64'd0, field_data} : shifted;
    wire [127:0] merged = placed | {64'd0, base_data};
    wire [6:0]   total = fld_align ? fld_width : total_after_fill;
    wire         full = total[6];
    wire [5:0]   rest_count = total[5:0];
    wire [63:0]  rest_data = full ? merged[127:64] : merged[63:0];

    // pick the up to two words this field completes
    wire        first_valid = flush_first | full | fld_end;
    wire [63:0] first_data = flush_first ? fill_data : merged[63:0];
    wire        second_valid = flush_first ? (full | fld_end) : (full & fld_end & (rest_count != 6'd0));
    wire [63:0] second_data = flush_first ? merged[63:0] : merged[127:64];
    wire        first_last = fld_end & ~second_valid;

    // update the partly filled word
    always @(posedge clk) begin
        if (rst)
            fill_count <= 6'd0;
        else if (accept)
            fill_count <= fld_end ? 6'd0 : rest_count;
    end

    always @(posedge clk) begin
        if (accept)
            fill_data <= rest_data;
    end

    // A field is accepted only when both words are free, so a load never meets a pop.
    always @(posedge clk) begin
        if (rst) begin
            rpt_valid <= 1'b0;
            rpt_last <= 1'b0;
            skid_valid <= 1'b0;
        end else if (accept) begin
            rpt_valid <= first_valid;
            rpt_last <= first_last;
            skid_valid <= second_valid;
        end else if (pop) begin
            rpt_valid <= skid_valid;
            rpt_last <= skid_last;
            skid_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            rpt_data <= first_data;
            skid_data <= second_data;
            skid_last <= fld_end;
        end else if (pop) begin
            rpt_data <= skid_data;
        end
    end

    // take fields while both words are free
    always @(posedge clk) begin
        if (rst)
            fld_ready <= 1'b0;
        else if (accept)
            fld_ready <= ~first_valid;
        else if (pop)
            fld_ready <= ~skid_valid;
        else
            fld_ready <= ~rpt_valid;
    end

    // flag the end of the report
    always @(posedge clk) begin
        if (rst)
            rpt_done <= 1'b0;
        else
            rpt_done <= pop & rpt_last;
    end

endmodule
