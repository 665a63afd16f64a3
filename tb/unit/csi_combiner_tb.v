// Combiner unit bench

`timescale 1ns/1ps

module csi_combiner_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    reg          rank2;
    reg          y_valid;
    reg  [31:0]  y_data;
    reg  [2:0]   tag_bp;
    reg  [2:0]   tag_t;
    reg  [3:0]   tag_f;
    reg  [1:0]   tag_r;
    reg          tag_final;
    wire         w_rd_en;
    wire [7:0]   w_rd_addr;
    wire [127:0] w_rd_data;
    wire         z_wr_en;
    wire [7:0]   z_wr_addr;
    wire [255:0] z_wr_data;
    wire         w_done;
    wire         z_done;

    reg          load_en;
    reg  [7:0]   load_addr;
    reg  [127:0] load_data;

    csi_combiner dut (
        .clk       (clk),
        .rst       (rst),
        .rank2     (rank2),
        .y_valid   (y_valid),
        .y_data    (y_data),
        .tag_bp    (tag_bp),
        .tag_t     (tag_t),
        .tag_f     (tag_f),
        .tag_r     (tag_r),
        .tag_final (tag_final),
        .w_rd_en   (w_rd_en),
        .w_rd_addr (w_rd_addr),
        .w_rd_data (w_rd_data),
        .z_wr_en   (z_wr_en),
        .z_wr_addr (z_wr_addr),
        .z_wr_data (z_wr_data),
        .w_done    (w_done),
        .z_done    (z_done)
    );

    // weight macro, loaded by the bench before each run
    fakeram_256x128 u_weights (
        .rd_out  (w_rd_data),
        .addr_in (load_en ? load_addr : w_rd_addr),
        .we_in   (load_en),
        .wd_in   (load_data),
        .clk     (clk),
        .ce_in   (load_en | w_rd_en)
    );

    reg [127:0] weight [0:255];
    reg [31:0]  yq [0:4095];
    reg [255:0] expected [0:255];
    reg [255:0] written [0:255];
    reg [255:0] seen;
    integer     passes;
    integer     failures;
    integer     bad;
    integer     seed;
    integer     w_done_count;
    integer     z_done_count;
    integer     run_index;
    integer     saturated;

    // sat16(x >> 15)
    function [15:0] saturate;
        input signed [63:0] value;
        reg   signed [63:0] shifted;
        begin
            shifted = value >>> 15;
            if (shifted > 32767)
                saturate = 16'h7fff;
            else if (shifted < -32768)
                saturate = 16'h8000;
            else
                saturate = shifted[15:0];
        end
    endfunction

    // pick a random sample, full scale now and then
    function [15:0] sample;
        input integer choice;
        begin
            case (choice % 8)
                0:       sample = 16'h8000;
                1:       sample = 16'h7fff;
                default: sample = $random(seed);
            endcase
        end
    endfunction

    always @(posedge clk) begin
        if (z_wr_en) begin
            written[z_wr_addr] <= z_wr_data;
            seen[z_wr_addr] <= 1'b1;
        end
        if (w_done)
            w_done_count = w_done_count + 1;
        if (z_done)
            z_done_count = z_done_count + 1;
    end

    // one report's combining for n4 instances, beams 2 L, rank 1 or 2
    task run;
        input integer n4;
        input integer beams;
        input integer ranks;
        input integer scale;
        integer bp;
        integer t;
        integer f;
        integer r;
        integer h;
        integer a;
        integer index;
        reg signed [63:0] z_re;
        reg signed [63:0] z_im;
        reg signed [15:0] wr;
        reg signed [15:0] wi;
        reg signed [15:0] yr;
        reg signed [15:0] yi;
        begin
            run_index = run_index + 1;
            $display("run %0d: N4 %0d, %0d beam-polarizations, rank %0d, %s", run_index, n4, beams, ranks,
                     scale ? "full scale" : "random");
            rank2 = (ranks == 2);

            // weights, loaded at their weight addresses
            for (a = 0; a < 256; a = a + 1) begin
                weight[a] = {sample(scale ? a : 3 + 8 * a), sample(scale ? a + 1 : 3), sample(3), sample(scale ? a + 5 : 3),
                             sample(3), sample(scale ? a + 2 : 3), sample(3), sample(scale ? a + 7 : 3)};
                @(negedge clk);
                load_en = 1'b1;
                load_addr = a;
                load_data = weight[a];
            end
            @(negedge clk);
            load_en = 1'b0;

            // samples in combiner order and the expected z words
            index = 0;
            for (bp = 0; bp < beams; bp = bp + 1)
                for (t = 0; t < n4; t = t + 1)
                    for (f = 0; f < 16; f = f + 1)
                        for (r = 0; r < 4; r = r + 1) begin
                            yq[index] = {sample(scale ? index : 3), sample(scale ? index + 3 : 3)};
                            index = index + 1;
                        end
            for (a = 0; a < 256; a = a + 1) begin
                expected[a] = 256'd0;
                written[a] = 256'd0;
            end
            seen = 256'd0;
            saturated = 0;
            for (h = 0; h < ranks; h = h + 1)
                for (bp = 0; bp < beams; bp = bp + 1)
                    for (t = 0; t < n4; t = t + 1)
                        for (f = 0; f < 16; f = f + 1) begin
                            z_re = 0;
                            z_im = 0;
                            for (r = 0; r < 4; r = r + 1) begin
                                {wi, wr} = weight[(16 * t + f) * ranks + h][32 * r +: 32];
                                {yi, yr} = yq[((bp * n4 + t) * 16 + f) * 4 + r];
                                z_re = z_re + wr * yr + wi * yi;
                                z_im = z_im + wr * yi - wi * yr;
                            end
                            if ((z_re >>> 15) > 32767 || (z_re >>> 15) < -32768 || (z_im >>> 15) > 32767 || (z_im >>> 15) < -32768)
                                saturated = saturated + 1;
                            if (bad != 0 && h == 0 && bp == 0 && t == 0 && f == 0)
                                z_re = z_re + 32768;
                            expected[((8 * h + bp) * 8 + t) * 2 + f / 8][32 * (f % 8) +: 32] = {saturate(z_im), saturate(z_re)};
                        end

            $display("  %0d of the expected zq saturate", saturated);

            // present one sample every four cycles, as the projection does
            w_done_count = 0;
            z_done_count = 0;
            index = 0;
            for (bp = 0; bp < beams; bp = bp + 1)
                for (t = 0; t < n4; t = t + 1)
                    for (f = 0; f < 16; f = f + 1)
                        for (r = 0; r < 4; r = r + 1) begin
                            @(negedge clk);
                            y_valid = 1'b1;
                            y_data = yq[index];
                            tag_bp = bp;
                            tag_t = t;
                            tag_f = f;
                            tag_r = r;
                            tag_final = (bp == beams - 1) && (t == n4 - 1) && (f == 15) && (r == 3);
                            index = index + 1;
                            @(negedge clk);
                            y_valid = 1'b0;
                            y_data = 32'hxxxxxxxx;
                            repeat (2) @(negedge clk);
                        end
            repeat (30) @(negedge clk);

            // compare every word, its address and the two done pulses
            for (a = 0; a < 256; a = a + 1) begin
                if (seen[a] !== ((a[7] < ranks) && (a[6:4] < beams) && (a[3:1] < n4))) begin
                    $display("  FAIL: address %02h written %b", a, seen[a]);
                    failures = failures + 1;
                end else if (seen[a] && written[a] !== expected[a]) begin
                    $display("  FAIL: address %02h got %h expected %h", a, written[a], expected[a]);
                    failures = failures + 1;
                end else if (seen[a]) begin
                    passes = passes + 1;
                end
            end
            if (w_done_count != 1 || z_done_count != 1) begin
                $display("  FAIL: w_done %0d times, z_done %0d times", w_done_count, z_done_count);
                failures = failures + 1;
            end else begin
                passes = passes + 1;
            end
        end
    endtask

    initial begin
        passes = 0;
        failures = 0;
        run_index = 0;
        seed = 7;
        if (!$value$plusargs("bad=%d", bad))
            bad = 0;
        y_valid = 1'b0;
        load_en = 1'b0;
        rank2 = 1'b0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        run(1, 4, 1, 0);
        run(2, 8, 2, 0);
        run(1, 8, 2, 1);
        run(8, 8, 2, 0);
        run(4, 4, 2, 1);

        $display("%0d passed, %0d failed", passes, failures);
        $finish;
    end

endmodule
