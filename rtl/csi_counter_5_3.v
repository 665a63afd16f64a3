// Exact 5-3 counter

module csi_counter_5_3 (
    input  [4:0] bits,
    output [2:0] count
);

    wire first_sum;
    wire first_carry;
    wire second_carry;

    // Add the first three, then the last two
    csi_full_adder u_first (
        .a     (bits[0]),
        .b     (bits[1]),
        .c     (bits[2]),
        .sum   (first_sum),
        .carry (first_carry)
    );

    csi_full_adder u_second (
        .a     (first_sum),
        .b     (bits[3]),
        .c     (bits[4]),
        .sum   (count[0]),
        .carry (second_carry)
    );

    // Merge the two carries of weight 2
    assign count[1] = first_carry ^ second_carry;
    assign count[2] = first_carry & second_carry;

endmodule
