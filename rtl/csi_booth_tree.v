// Booth product-sum tree

module csi_booth_tree #(
    parameter PRODUCTS         = 16,
    parameter MULTIPLIER_WIDTH = 10,
    parameter WIDTH            = 33,
    parameter SPLIT            = 6,
    parameter INPUT_REGISTER   = 0,
    parameter [PRODUCTS-1:0] NEGATE = {PRODUCTS{1'b0}}
) (
    input                                  clk,
    input  [PRODUCTS*16-1:0]               multiplicand,
    input  [PRODUCTS*MULTIPLIER_WIDTH-1:0] multiplier,
    output [WIDTH-1:0]                     sum,
    output [WIDTH-1:0]                     carry
);

    // Count the rows after some levels, the offset row joining at SPLIT
    function integer rows_after;
        input integer count;
        integer step;
        begin
            rows_after = PRODUCTS * (MULTIPLIER_WIDTH / 2);
            for (step = 0; step < count; step = step + 1) begin
                if (step == SPLIT)
                    rows_after = rows_after + 1;
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
            end
        end
    endfunction

    // Find where a level's rows start in the store
    function integer rows_before;
        input integer count;
        integer step;
        begin
            rows_before = 0;
            for (step = 0; step < count; step = step + 1)
                rows_before = rows_before + rows_after(step);
        end
    endfunction

    // Count the levels down to two rows, at least one past the split
    function integer level_count;
        input integer split;
        integer step;
        begin
            level_count = 0;
            for (step = 0; step < 32; step = step + 1)
                if (level_count == step && (rows_after(step) > 2 || step <= split))
                    level_count = step + 1;
        end
    endfunction

    localparam DIGITS = MULTIPLIER_WIDTH / 2;
    localparam LEVELS = level_count(SPLIT);
    localparam STORE_ROWS = rows_before(LEVELS + 1);
    localparam SPLIT_ROWS = rows_after(SPLIT);
    localparam SPLIT_BASE = rows_before(SPLIT);
    localparam LAST_BASE = rows_before(LEVELS);
    localparam [WIDTH-1:0] SIGN_WEIGHT = PRODUCTS * (((1 << (2 * DIGITS)) - 1) / 3);
    localparam [WIDTH-1:0] SIGN_OFFSET = -(SIGN_WEIGHT << 16);

    wire [STORE_ROWS*WIDTH-1:0] rows;
    wire [PRODUCTS*DIGITS-1:0]  negate;
    wire [15:0]                 top_negate;
    wire [4:0]                  top_count;
    wire [WIDTH-1:0]            offset_row;
    reg  [(SPLIT_ROWS+1)*WIDTH-1:0] staged;

    genvar product;
    genvar digit;
    genvar level;
    genvar group;
    genvar position;

    // Form the Booth rows, digit 0 of every product first. A product marked in
    // NEGATE has every digit negated. This is exact for zero digits too, because
    // an all-ones row plus its negation bit is zero.
    generate
        for (product = 0; product < PRODUCTS; product = product + 1) begin : products
            wire [MULTIPLIER_WIDTH:0] recode = {multiplier[MULTIPLIER_WIDTH*product +: MULTIPLIER_WIDTH], 1'b0};
            wire [3*DIGITS-1:0]       code_in;
            wire [3*DIGITS-1:0]       code;
            wire [15:0]               operand;

            // Recode each digit into one, two and minus
            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recoders
                wire [2:0] triplet = recode[2*digit +: 3];

                assign code_in[3*digit] = triplet[1] ^ triplet[0];
                assign code_in[3*digit+1] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
                assign code_in[3*digit+2] = triplet[2] ^ NEGATE[product];
            end

            // Register the multiplicand and the recoded digits when asked. The
            // digits are registered rather than the multiplier, because mapping
            // would otherwise copy the recoder into every partial-product bit and
            // load each multiplier bit many times over.
            if (INPUT_REGISTER) begin : registered
                reg [15:0]         operand_1;
                reg [3*DIGITS-1:0] code_1;

                always @(posedge clk) begin
                    operand_1 <= multiplicand[16*product +: 16];
                    code_1 <= code_in;
                end

                assign operand = operand_1;
                assign code = code_1;
            end else begin : direct
                assign operand = multiplicand[16*product +: 16];
                assign code = code_in;
            end

            wire [16:0] times_one = {operand[15], operand};
            wire [16:0] times_two = {operand, 1'b0};

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : digits
                wire             one = code[3*digit];
                wire             two = code[3*digit+1];
                wire             minus = code[3*digit+2];
                wire [16:0]      selected = ({17{one}} & times_one) | ({17{two}} & times_two);
                wire [16:0]      partial = selected ^ {17{minus}};
                wire [WIDTH-1:0] aligned = {{(WIDTH-17){1'b0}}, ~partial[16], partial[15:0]} << (2 * digit);

                assign negate[DIGITS*product+digit] = minus;

                // Tuck the previous digit's negation bit under this row
                if (digit == 0) begin : first
                    assign rows[(digit*PRODUCTS+product)*WIDTH +: WIDTH] = aligned;
                end else begin : later
                    assign rows[(digit*PRODUCTS+product)*WIDTH +: WIDTH] = aligned | ({{(WIDTH-1){1'b0}}, negate[DIGITS*product+digit-1]} << (2 * digit - 2));
                end
            end
        end
    endgenerate

    // Gather the top-digit negation bits, at most 16 products
    generate
        for (product = 0; product < 16; product = product + 1) begin : top_bits
            if (product < PRODUCTS) begin : used
                assign top_negate[product] = negate[DIGITS*product+DIGITS-1];
            end else begin : spare
                assign top_negate[product] = 1'b0;
            end
        end
    endgenerate

    // Count them in a 15-4 compressor, bit 15 entering its final adder
    wire [4:0] first_sum;
    wire [4:0] first_carry;
    wire [2:0] low_count;
    wire [2:0] high_count;
    wire [3:1] final_carry;

    generate
        for (group = 0; group < 5; group = group + 1) begin : top_adders
            csi_full_adder u_adder (
                .a     (top_negate[3*group]),
                .b     (top_negate[3*group+1]),
                .c     (top_negate[3*group+2]),
                .sum   (first_sum[group]),
                .carry (first_carry[group])
            );
        end
    endgenerate

    csi_counter_5_3 u_low_counter (
        .bits  (first_sum),
        .count (low_count)
    );

    csi_counter_5_3 u_high_counter (
        .bits  (first_carry),
        .count (high_count)
    );

    csi_full_adder u_final_0 (
        .a     (low_count[0]),
        .b     (top_negate[15]),
        .c     (1'b0),
        .sum   (top_count[0]),
        .carry (final_carry[1])
    );

    csi_full_adder u_final_1 (
        .a     (low_count[1]),
        .b     (high_count[0]),
        .c     (final_carry[1]),
        .sum   (top_count[1]),
        .carry (final_carry[2])
    );

    csi_full_adder u_final_2 (
        .a     (low_count[2]),
        .b     (high_count[1]),
        .c     (final_carry[2]),
        .sum   (top_count[2]),
        .carry (final_carry[3])
    );

    csi_full_adder u_final_3 (
        .a     (high_count[2]),
        .b     (final_carry[3]),
        .c     (1'b0),
        .sum   (top_count[3]),
        .carry (top_count[4])
    );

    // Place the count inside the sign offset row. The OR is exact because the
    // count stays below the lowest set bit of SIGN_OFFSET for both tree shapes.
    assign offset_row = SIGN_OFFSET | ({{(WIDTH-5){1'b0}}, top_count} << (2 * DIGITS - 2));

    // Register the rows at the split, adding the offset row
    always @(posedge clk)
        staged <= {offset_row, rows[SPLIT_BASE*WIDTH +: SPLIT_ROWS*WIDTH]};

    // Compress three rows into two at each level
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : levels
            wire [(rows_after(level)+(level == SPLIT))*WIDTH-1:0] source;

            if (level == SPLIT) begin : from_register
                assign source = staged;
            end else begin : from_logic
                assign source = rows[rows_before(level)*WIDTH +: rows_after(level)*WIDTH];
            end

            for (group = 0; group < (rows_after(level) + (level == SPLIT)) / 3; group = group + 1) begin : groups
                wire [WIDTH-1:0] carries;

                for (position = 0; position < WIDTH; position = position + 1) begin : bits
                    csi_full_adder u_adder (
                        .a     (source[(3*group)*WIDTH+position]),
                        .b     (source[(3*group+1)*WIDTH+position]),
                        .c     (source[(3*group+2)*WIDTH+position]),
                        .sum   (rows[(rows_before(level+1)+group)*WIDTH+position]),
                        .carry (carries[position])
                    );
                end

                assign rows[(rows_before(level+1)+(rows_after(level)+(level == SPLIT))/3+group)*WIDTH +: WIDTH] = {carries[WIDTH-2:0], 1'b0};
            end

            // Pass the leftover rows
            for (group = 0; group < (rows_after(level) + (level == SPLIT)) % 3; group = group + 1) begin : spare
                assign rows[(rows_before(level+1)+2*((rows_after(level)+(level == SPLIT))/3)+group)*WIDTH +: WIDTH] = source[(3*((rows_after(level)+(level == SPLIT))/3)+group)*WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign sum = rows[LAST_BASE*WIDTH +: WIDTH];
    assign carry = rows[(LAST_BASE+1)*WIDTH +: WIDTH];

endmodule
