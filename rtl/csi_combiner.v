// Layer combiner

module csi_combiner (
    input              clk,
    input              rst,
    input              rank2,
    input              y_valid,
    input      [31:0]  y_data,
    input      [2:0]   tag_bp,
    input      [2:0]   tag_t,
    input      [3:0]   tag_f,
    input      [1:0]   tag_r,
    input              tag_final,
    output             w_rd_en,
    output     [7:0]   w_rd_addr,
    input      [127:0] w_rd_data,
    output reg         z_wr_en,
    output reg [7:0]   z_wr_addr,
    output     [255:0] z_wr_data,
    output reg         w_done,
    output reg         z_done
);

    // saturate z >> 15 to 16 bits
    function [15:0] saturate;
        input [34:0] value;
        begin
            if (value[34:30] == {5{value[34]}})
                saturate = value[30:15];
            else if (value[34])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
        end
    endfunction

    // first weight word, straight from the tags
    reg       read_high;
    reg [2:0] bp_1;
    reg [2:0] t_1;
    reg [3:0] f_1;
    reg [1:0] r_1;
    reg       final_1;
    reg       live_1;
    reg [31:0] yq_1;

    assign w_rd_en = y_valid | read_high;
    assign w_rd_addr = read_high ? {t_1, f_1, 1'b1} : (rank2 ? {tag_t, tag_f, 1'b0} : {1'b0, tag_t, tag_f});

    always @(posedge clk) begin
        if (rst) begin
            live_1 <= 1'b0;
            read_high <= 1'b0;
        end else begin
            live_1 <= y_valid;
            read_high <= y_valid & rank2;
        end
    end

    always @(posedge clk) begin
        if (y_valid) begin
            yq_1 <= y_data;
            bp_1 <= tag_bp;
            t_1 <= tag_t;
            f_1 <= tag_f;
            r_1 <= tag_r;
            final_1 <= tag_final;
        end
    end

    // register the antenna's weight of layer 0
    reg        live_2;
    reg [31:0] weight_low_2;

    always @(posedge clk) begin
        if (rst)
            live_2 <= 1'b0;
        else
            live_2 <= live_1;
    end

    always @(posedge clk) begin
        if (live_1)
            weight_low_2 <= w_rd_data[32*r_1 +: 32];
    end

    // operands of the four real products
    reg [3:0]  step;
    reg [31:0] yq_op;
    reg [31:0] weight_op_0;
    reg [31:0] weight_op_1;
    reg [2:0]  bp_op;
    reg [2:0]  t_op;
    reg [3:0]  f_op;
    reg [1:0]  r_op;
    reg        final_op;

    always @(posedge clk) begin
        if (rst)
            step <= 4'd0;
        else
            step <= {step[2:0], live_2};
    end

    always @(posedge clk) begin
        if (live_2) begin
            yq_op <= yq_1;
            weight_op_0 <= weight_low_2;
            weight_op_1 <= rank2 ? w_rd_data[32*r_1 +: 32] : 32'd0;
            bp_op <= bp_1;
            t_op <= t_1;
            f_op <= f_1;
            r_op <= r_1;
            final_op <= final_1;
        end
    end

    // release the weight set after the report's last weight word
    always @(posedge clk) begin
        if (rst)
            w_done <= 1'b0;
        else
            w_done <= live_2 & final_1;
    end

    // pick the product of this step: Wr yr, Wi yi, Wr yi, then Wi yr
    wire        weight_imag = step[1] | step[3];
    wire        sample_imag = step[1] | step[2];
    wire [15:0] sample_pick = sample_imag ? yq_op[31:16] : yq_op[15:0];
    wire [15:0] multiplier_0_pick = weight_imag ? weight_op_0[31:16] : weight_op_0[15:0];
    wire [15:0] multiplier_1_pick = weight_imag ? weight_op_1[31:16] : weight_op_1[15:0];

    reg [3:0] product_step;
    reg       product_first;

    always @(posedge clk) begin
        if (rst)
            product_step <= 4'd0;
        else
            product_step <= step;
    end

    always @(posedge clk) begin
        product_first <= (r_op == 2'd0);
    end

    // Recode the weights into Booth digits one stage ahead, and register one
    // sample copy per layer, so no select or flip bit fans out into the trees.
    // Step 3 flips every digit's sign, which gives -(Wi yr) without negating yr.
    wire [69:0] tree_sum;
    wire [69:0] tree_carry;

    genvar layer;
    genvar digit;

    generate
        for (layer = 0; layer < 2; layer = layer + 1) begin : layers
            wire [15:0]  multiplier = (layer == 0) ? multiplier_0_pick : multiplier_1_pick;
            wire [16:0]  recode = {multiplier, 1'b0};
            reg  [15:0]  sample;
            reg  [7:0]   one;
            reg  [7:0]   two;
            reg  [7:0]   negate;
            wire [314:0] rows;
            wire [34:0]  negate_row;

            always @(posedge clk) begin
                sample <= sample_pick;
            end

            for (digit = 0; digit < 8; digit = digit + 1) begin : digits
                wire [2:0]  triplet = recode[2*digit +: 3];
                wire [16:0] magnitude = ({17{one[digit]}} & {sample[15], sample}) | ({17{two[digit]}} & {sample, 1'b0});
                wire [16:0] partial = magnitude ^ {17{negate[digit]}};
                wire [34:0] extended = {{18{partial[16]}}, partial};

                always @(posedge clk) begin
                    one[digit] <= triplet[1] ^ triplet[0];
                    two[digit] <= (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
                    negate[digit] <= triplet[2] ^ step[3];
                end

                assign rows[35*digit +: 35] = extended << (2 * digit);
                assign negate_row[2*digit] = negate[digit];
                assign negate_row[2*digit+1] = 1'b0;
            end

            assign negate_row[34:16] = 19'd0;
            assign rows[280 +: 35] = negate_row;

            // carry-save levels, nine rows to two
            wire [34:0] level_1 [0:5];
            wire [34:0] level_2 [0:3];
            wire [34:0] level_3 [0:2];

            for (digit = 0; digit < 3; digit = digit + 1) begin : first_level
                wire [34:0] a = rows[105*digit +: 35];
                wire [34:0] b = rows[105*digit+35 +: 35];
                wire [34:0] c = rows[105*digit+70 +: 35];
                wire [34:0] majority = (a & b) | (a & c) | (b & c);

                assign level_1[2*digit] = a ^ b ^ c;
                assign level_1[2*digit+1] = {majority[33:0], 1'b0};
            end

            for (digit = 0; digit < 2; digit = digit + 1) begin : second_level
                wire [34:0] a = level_1[3*digit];
                wire [34:0] b = level_1[3*digit+1];
                wire [34:0] c = level_1[3*digit+2];
                wire [34:0] majority = (a & b) | (a & c) | (b & c);

                assign level_2[2*digit] = a ^ b ^ c;
                assign level_2[2*digit+1] = {majority[33:0], 1'b0};
            end

            wire [34:0] third_majority = (level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2]);

            assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
            assign level_3[1] = {third_majority[33:0], 1'b0};
            assign level_3[2] = level_2[3];

            wire [34:0] last_majority = (level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2]);

            assign tree_sum[35*layer +: 35] = level_3[0] ^ level_3[1] ^ level_3[2];
            assign tree_carry[35*layer +: 35] = {last_majority[33:0], 1'b0};
        end
    endgenerate

    wire [34:0] sum_0 = tree_sum[34:0];
    wire [34:0] carry_0 = tree_carry[34:0];
    wire [34:0] sum_1 = tree_sum[69:35];
    wire [34:0] carry_1 = tree_carry[69:35];

    reg [34:0] sum_0_q;
    reg [34:0] carry_0_q;
    reg [34:0] sum_1_q;
    reg [34:0] carry_1_q;
    reg [3:0]  add_step;
    reg        add_first;

    always @(posedge clk) begin
        if (rst)
            add_step <= 4'd0;
        else
            add_step <= product_step;
    end

    always @(posedge clk) begin
        sum_0_q <= sum_0;
        carry_0_q <= carry_0;
        sum_1_q <= sum_1;
        carry_1_q <= carry_1;
        add_first <= product_first;
    end

    // accumulate the real part in steps 0 and 1, the imaginary part in 2 and 3
    reg  [34:0] real_0;
    reg  [34:0] imag_0;
    reg  [34:0] real_1;
    reg  [34:0] imag_1;
    wire        to_real = add_step[0] | add_step[1];
    wire        restart = add_first & (add_step[0] | add_step[2]);
    wire [34:0] base_0 = restart ? 35'd0 : (to_real ? real_0 : imag_0);
    wire [34:0] base_1 = restart ? 35'd0 : (to_real ? real_1 : imag_1);
    wire [34:0] merge_sum_0 = base_0 ^ sum_0_q ^ carry_0_q;
    wire [34:0] merge_carry_0 = (base_0 & sum_0_q) | (base_0 & carry_0_q) | (sum_0_q & carry_0_q);
    wire [34:0] merge_sum_1 = base_1 ^ sum_1_q ^ carry_1_q;
    wire [34:0] merge_carry_1 = (base_1 & sum_1_q) | (base_1 & carry_1_q) | (sum_1_q & carry_1_q);
    wire [34:0] total_0 = merge_sum_0 + {merge_carry_0[33:0], 1'b0};
    wire [34:0] total_1 = merge_sum_1 + {merge_carry_1[33:0], 1'b0};

    always @(posedge clk) begin
        if (to_real) begin
            real_0 <= total_0;
            real_1 <= total_1;
        end
        if (add_step[2] | add_step[3]) begin
            imag_0 <= total_0;
            imag_1 <= total_1;
        end
    end

    // keep the tags until zq is formed
    reg       out_live;
    reg       out_ready;
    reg [2:0] bp_out;
    reg [2:0] t_out;
    reg [3:0] f_out;
    reg       last_antenna_out;
    reg       final_out;

    always @(posedge clk) begin
        if (rst) begin
            out_live <= 1'b0;
            out_ready <= 1'b0;
        end else begin
            out_live <= product_step[3];
            out_ready <= out_live;
        end
    end

    always @(posedge clk) begin
        if (step[3]) begin
            bp_out <= bp_op;
            t_out <= t_op;
            f_out <= f_op;
            last_antenna_out <= (r_op == 2'd3);
            final_out <= final_op;
        end
    end

    // Form zq in the cycle after the last imaginary step. The real sum is still
    // held then, because the next sample's first step lands one edge later.
    // The tags were taken at step 3 and hold until the next sample's step 3.
    reg [255:0] word_0;
    reg [255:0] word_1;
    wire        zq_take = out_ready & last_antenna_out;
    wire [31:0] zq_0 = {saturate(imag_0), saturate(real_0)};
    wire [31:0] zq_1 = {saturate(imag_1), saturate(real_1)};

    // Decode one enable per slot instead of writing through a variable
    // part-select. Yosys lowers that write to an out-of-range indexed select,
    // which Verilator evaluates as slot 0 for every bin.
    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (zq_take & (f_out[2:0] == slot[2:0])) begin
                word_0[32*slot +: 32] <= zq_0;
                word_1[32*slot +: 32] <= zq_1;
            end
        end
    end

    // write each full word, layer 0 then layer 1
    reg       write_low;
    reg       write_high;
    reg       write_final;
    reg [6:0] write_addr;

    always @(posedge clk) begin
        if (rst) begin
            write_low <= 1'b0;
            write_high <= 1'b0;
        end else begin
            write_low <= zq_take & (f_out[2:0] == 3'd7);
            write_high <= write_low & rank2;
        end
    end

    always @(posedge clk) begin
        if (zq_take)
            write_addr <= {bp_out, t_out, f_out[3]};
        if (zq_take)
            write_final <= final_out;
    end

    always @(posedge clk) begin
        if (rst) begin
            z_wr_en <= 1'b0;
            z_done <= 1'b0;
        end else begin
            z_wr_en <= write_low | write_high;
            z_done <= write_final & (rank2 ? write_high : write_low);
        end
    end

    // keep a copy of the layer bit for the 256-bit data select
    reg data_high;

    always @(posedge clk) begin
        if (write_low | write_high) begin
            z_wr_addr <= {write_high, write_addr};
            data_high <= write_high;
        end
    end

    assign z_wr_data = data_high ? word_1 : word_0;

endmodule
