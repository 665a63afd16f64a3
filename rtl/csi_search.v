// Sorted search list

module csi_search (
    input             clk,
    input             rst,
    input             clear,
    input             in_valid,
    input      [31:0] in_energy,
    input      [9:0]  in_index,
    input      [4:0]  rd_pos,
    output     [31:0] rd_energy,
    output     [9:0]  rd_index,
    output            rd_valid,
    output reg [5:0]  count
);

    localparam DEPTH = 32;

    reg  [32*DEPTH-1:0] energy;
    reg  [10*DEPTH-1:0] index;
    reg  [DEPTH-1:0]    valid;

    wire [41:0]         in_key;
    wire [DEPTH-1:0]    above;
    wire [DEPTH-1:0]    load;
    wire [32*DEPTH-1:0] energy_next;
    wire [10*DEPTH-1:0] index_next;

    // Invert the index so that a larger key ranks higher
    assign in_key = {in_energy, ~in_index};

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : slot
            // rank candidate against entry
            assign above[k] = ~valid[k] | (in_key > {energy[32*k+31:32*k], ~index[10*k+9:10*k]});

            // pick upper neighbour or candidate
            if (k == 0) begin : head
                assign load[k] = in_valid & (above[k] | clear);
                assign energy_next[31:0] = in_energy;
                assign index_next[9:0] = in_index;
            end else begin : body
                assign load[k] = in_valid & above[k];
                assign energy_next[32*k+31:32*k] = above[k-1] ? energy[32*k-1:32*k-32] : in_energy;
                assign index_next[10*k+9:10*k] = above[k-1] ? index[10*k-1:10*k-10] : in_index;
            end
        end
    endgenerate

    // Shift entries
    integer i;
    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (load[i]) begin
                energy[32*i +: 32] <= energy_next[32*i +: 32];
                index[10*i +: 10] <= index_next[10*i +: 10];
            end
        end
    end

    // Track occupancy
    always @(posedge clk) begin
        if (rst) begin
            valid <= {DEPTH{1'b0}};
            count <= 6'd0;
        end else if (clear) begin
            valid <= {{(DEPTH-1){1'b0}}, in_valid};
            count <= {5'd0, in_valid};
        end else if (in_valid) begin
            valid <= {valid[DEPTH-2:0], 1'b1};
            if (!count[5])
                count <= count + 6'd1;
        end
    end

    // Read port
    assign rd_energy = energy[32*rd_pos +: 32];
    assign rd_index = index[10*rd_pos +: 10];
    assign rd_valid = valid[rd_pos];

endmodule
