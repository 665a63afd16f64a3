// Multiply-accumulate lane

module csi_lane (
    input              clk,
    input              rst,
    input              op_valid,
    input      [255:0] op_data,
    input      [47:0]  op_phase,
    input              op_y_first,
    input              op_y_last,
    input              op_e_first,
    input              op_e_last,
    input              op_shift,
    output reg         y_valid,
    output reg [31:0]  y_data,
    output reg         e_valid,
    output reg [31:0]  e_data
);

    // Look up C[k] = round(511 cos(2 pi k / 32))
    function [9:0] twiddle;
        input [4:0] index;
        begin
            case (index)
                5'd0:  twiddle = 10'd511;
                5'd1:  twiddle = 10'd501;
                5'd2:  twiddle = 10'd472;
                5'd3:  twiddle = 10'd425;
                5'd4:  twiddle = 10'd361;
                5'd5:  twiddle = 10'd284;
                5'd6:  twiddle = 10'd196;
                5'd7:  twiddle = 10'd100;
                5'd8:  twiddle = 10'd0;
                5'd9:  twiddle = -10'd100;
                5'd10: twiddle = -10'd196;
                5'd11: twiddle = -10'd284;
                5'd12: twiddle = -10'd361;
                5'd13: twiddle = -10'd425;
                5'd14: twiddle = -10'd472;
                5'd15: twiddle = -10'd501;
                5'd16: twiddle = -10'd511;
                5'd17: twiddle = -10'd501;
                5'd18: twiddle = -10'd472;
                5'd19: twiddle = -10'd425;
                5'd20: twiddle = -10'd361;
                5'd21: twiddle = -10'd284;
                5'd22: twiddle = -10'd196;
                5'd23: twiddle = -10'd100;
                5'd24: twiddle = 10'd0;
                5'd25: twiddle = 10'd100;
                5'd26: twiddle = 10'd196;
                5'd27: twiddle = 10'd284;
                5'd28: twiddle = 10'd361;
                5'd29: twiddle = 10'd425;
                5'd30: twiddle = 10'd472;
                default: twiddle = 10'd501;
            endcase
        end
    endfunction

    // Shift right by 13 or 14 and saturate
    function [15:0] saturate;
        input [32:0] value;
        input        shift;
        reg   [32:0] shifted;
        begin
            if (shift)
                shifted = {{14{value[32]}}, value[32:14]};
            else
                shifted = {{13{value[32]}}, value[32:13]};
            if (shifted[32:15] == {18{shifted[32]}})
                saturate = shifted[15:0];
            else if (shifted[32])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
        end
    endfunction

    // Register the word's flags. The data and the recoded twiddles are
    // registered inside the trees.
    reg word_valid_1;
    reg y_first_1;
    reg y_last_1;
    reg e_first_1;
    reg e_last_1;
    reg shift_1;

    always @(posedge clk) begin
        if (rst)
            word_valid_1 <= 1'b0;
        else
            word_valid_1 <= op_valid;
    end

    always @(posedge clk) begin
        y_first_1 <= op_y_first;
        y_last_1 <= op_y_last;
        e_first_1 <= op_e_first;
        e_last_1 <= op_e_last;
        shift_1 <= op_shift;
    end

    // Select the twiddles of each slot
    wire [255:0] real_multiplicand;
    wire [255:0] imag_multiplicand;
    wire [159:0] real_multiplier;
    wire [159:0] imag_multiplier;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : slots
            wire [5:0]  phase = op_phase[6*slot +: 6];
            wire [4:0]  sine_index = phase[4:0] + 5'd24;
            wire [15:0] sample_real = op_data[32*slot +: 16];
            wire [15:0] sample_imag = op_data[32*slot+16 +: 16];
            wire [9:0]  cosine = phase[5] ? 10'd0 : twiddle(phase[4:0]);
            wire [9:0]  sine = phase[5] ? 10'd0 : twiddle(sine_index);

            // Pair up re = xr C + xi S
            assign real_multiplicand[32*slot +: 32] = {sample_imag, sample_real};
            assign real_multiplier[20*slot +: 20] = {sine, cosine};

            // Pair up im = xi C - xr S. The im tree negates its sine products
            // through NEGATE, so both trees share one sine lookup.
            assign imag_multiplicand[32*slot +: 32] = {sample_real, sample_imag};
            assign imag_multiplier[20*slot +: 20] = {sine, cosine};
        end
    endgenerate

    // Sum the products of each word
    wire [32:0] real_sum;
    wire [32:0] real_carry;
    wire [32:0] imag_sum;
    wire [32:0] imag_carry;

    csi_booth_tree #(
        .PRODUCTS         (16),
        .MULTIPLIER_WIDTH (10),
        .WIDTH            (33),
        .SPLIT            (3),
        .INPUT_REGISTER   (1)
    ) u_real_tree (
        .clk          (clk),
        .multiplicand (real_multiplicand),
        .multiplier   (real_multiplier),
        .sum          (real_sum),
        .carry        (real_carry)
    );

    csi_booth_tree #(
        .PRODUCTS         (16),
        .MULTIPLIER_WIDTH (10),
        .WIDTH            (33),
        .SPLIT            (3),
        .INPUT_REGISTER   (1),
        .NEGATE           (16'haaaa)
    ) u_imag_tree (
        .clk          (clk),
        .multiplicand (imag_multiplicand),
        .multiplier   (imag_multiplier),
        .sum          (imag_sum),
        .carry        (imag_carry)
    );

    // Carry the control through the trees
    reg word_valid_2;
    reg y_done_2;
    reg y_first_2;
    reg shift_2;
    reg energy_start_2;
    reg energy_done_2;
    reg group_energy_start;

    always @(posedge clk) begin
        if (rst) begin
            word_valid_2 <= 1'b0;
            y_done_2 <= 1'b0;
            energy_done_2 <= 1'b0;
        end else begin
            word_valid_2 <= word_valid_1;
            y_done_2 <= word_valid_1 & y_last_1;
            energy_done_2 <= word_valid_1 & y_last_1 & e_last_1;
        end
    end

    // Remember whether the open group starts an energy run
    always @(posedge clk) begin
        if (word_valid_1 & y_first_1)
            group_energy_start <= e_first_1;
    end

    always @(posedge clk) begin
        y_first_2 <= y_first_1;
        shift_2 <= shift_1;
        energy_start_2 <= y_first_1 ? e_first_1 : group_energy_start;
    end

    reg        y_done_3;
    reg        energy_done_3;
    reg        y_first_3;
    reg        shift_3;
    reg        energy_start_3;
    reg [32:0] real_sum_3;
    reg [32:0] real_carry_3;
    reg [32:0] imag_sum_3;
    reg [32:0] imag_carry_3;

    always @(posedge clk) begin
        if (rst) begin
            y_done_3 <= 1'b0;
            energy_done_3 <= 1'b0;
        end else begin
            y_done_3 <= y_done_2;
            energy_done_3 <= energy_done_2;
        end
    end

    // Pass zeros in a cycle without a word, so the accumulator below needs no
    // enable. Adding zero to a sum and carry pair keeps its value.
    always @(posedge clk) begin
        y_first_3 <= word_valid_2 & y_first_2;
        shift_3 <= shift_2;
        energy_start_3 <= energy_start_2;
        real_sum_3 <= word_valid_2 ? real_sum : 33'd0;
        real_carry_3 <= word_valid_2 ? real_carry : 33'd0;
        imag_sum_3 <= word_valid_2 ? imag_sum : 33'd0;
        imag_carry_3 <= word_valid_2 ? imag_carry : 33'd0;
    end

    // Accumulate y in carry-save form, restarting at a group's first word.
    // The two vectors are added only after the last word, outside the loop.
    reg  [32:0] real_accumulator_sum;
    reg  [32:0] real_accumulator_carry;
    reg  [32:0] imag_accumulator_sum;
    reg  [32:0] imag_accumulator_carry;
    wire [32:0] real_base_sum = y_first_3 ? 33'd0 : real_accumulator_sum;
    wire [32:0] real_base_carry = y_first_3 ? 33'd0 : real_accumulator_carry;
    wire [32:0] imag_base_sum = y_first_3 ? 33'd0 : imag_accumulator_sum;
    wire [32:0] imag_base_carry = y_first_3 ? 33'd0 : imag_accumulator_carry;
    wire [32:0] real_first_sum;
    wire [32:0] real_first_carry;
    wire [32:0] imag_first_sum;
    wire [32:0] imag_first_carry;
    wire [32:0] real_first_shifted = {real_first_carry[31:0], 1'b0};
    wire [32:0] imag_first_shifted = {imag_first_carry[31:0], 1'b0};
    wire [32:0] real_merge_sum;
    wire [32:0] real_merge_carry;
    wire [32:0] imag_merge_sum;
    wire [32:0] imag_merge_carry;

    genvar position;

    generate
        for (position = 0; position < 33; position = position + 1) begin : merge
            csi_full_adder u_real_first (
                .a     (real_base_sum[position]),
                .b     (real_base_carry[position]),
                .c     (real_sum_3[position]),
                .sum   (real_first_sum[position]),
                .carry (real_first_carry[position])
            );

            csi_full_adder u_imag_first (
                .a     (imag_base_sum[position]),
                .b     (imag_base_carry[position]),
                .c     (imag_sum_3[position]),
                .sum   (imag_first_sum[position]),
                .carry (imag_first_carry[position])
            );

            csi_full_adder u_real_second (
                .a     (real_first_sum[position]),
                .b     (real_first_shifted[position]),
                .c     (real_carry_3[position]),
                .sum   (real_merge_sum[position]),
                .carry (real_merge_carry[position])
            );

            csi_full_adder u_imag_second (
                .a     (imag_first_sum[position]),
                .b     (imag_first_shifted[position]),
                .c     (imag_carry_3[position]),
                .sum   (imag_merge_sum[position]),
                .carry (imag_merge_carry[position])
            );
        end
    endgenerate

    always @(posedge clk) begin
        real_accumulator_sum <= real_merge_sum;
        real_accumulator_carry <= {real_merge_carry[31:0], 1'b0};
        imag_accumulator_sum <= imag_merge_sum;
        imag_accumulator_carry <= {imag_merge_carry[31:0], 1'b0};
    end

    reg y_done_4;
    reg energy_done_4;
    reg shift_4;
    reg energy_start_4;

    always @(posedge clk) begin
        if (rst) begin
            y_done_4 <= 1'b0;
            energy_done_4 <= 1'b0;
        end else begin
            y_done_4 <= y_done_3;
            energy_done_4 <= energy_done_3;
        end
    end

    always @(posedge clk) begin
        shift_4 <= shift_3;
        energy_start_4 <= energy_start_3;
    end

    // Quantize the projection
    reg energy_done_5;
    reg energy_start_5;

    always @(posedge clk) begin
        if (rst) begin
            y_valid <= 1'b0;
            energy_done_5 <= 1'b0;
        end else begin
            y_valid <= y_done_4;
            energy_done_5 <= energy_done_4;
        end
    end

    wire [32:0] real_total = real_accumulator_sum + real_accumulator_carry;
    wire [32:0] imag_total = imag_accumulator_sum + imag_accumulator_carry;
    wire [31:0] y_next = {saturate(imag_total, shift_4), saturate(real_total, shift_4)};

    always @(posedge clk) begin
        y_data <= y_next;
        energy_start_5 <= energy_start_4;
    end

    // Square both parts of yq. The tree takes yq before y_data and registers
    // it with its recoded digits, in step with y_data.
    wire [31:0] square_sum;
    wire [31:0] square_carry;

    csi_booth_tree #(
        .PRODUCTS         (2),
        .MULTIPLIER_WIDTH (16),
        .WIDTH            (32),
        .SPLIT            (4),
        .INPUT_REGISTER   (1)
    ) u_square_tree (
        .clk          (clk),
        .multiplicand (y_next),
        .multiplier   (y_next),
        .sum          (square_sum),
        .carry        (square_carry)
    );

    reg y_done_6;
    reg energy_done_6;
    reg energy_start_6;

    always @(posedge clk) begin
        if (rst) begin
            y_done_6 <= 1'b0;
            energy_done_6 <= 1'b0;
        end else begin
            y_done_6 <= y_valid;
            energy_done_6 <= energy_done_5;
        end
    end

    always @(posedge clk) begin
        energy_start_6 <= energy_start_5;
    end

    // Form e = (yq.re^2 + yq.im^2) >> 10
    wire [31:0] square_total = square_sum + square_carry;
    reg  [21:0] energy_7;
    reg         y_done_7;
    reg         energy_done_7;
    reg         energy_start_7;

    always @(posedge clk) begin
        if (rst) begin
            y_done_7 <= 1'b0;
            energy_done_7 <= 1'b0;
        end else begin
            y_done_7 <= y_done_6;
            energy_done_7 <= energy_done_6;
        end
    end

    always @(posedge clk) begin
        energy_7 <= square_total[31:10];
        energy_start_7 <= energy_start_6;
    end

    // Accumulate the energy
    always @(posedge clk) begin
        if (rst)
            e_valid <= 1'b0;
        else
            e_valid <= energy_done_7;
    end

    always @(posedge clk) begin
        if (y_done_7) begin
            if (energy_start_7)
                e_data <= {10'd0, energy_7};
            else
                e_data <= e_data + {10'd0, energy_7};
        end
    end

endmodule
