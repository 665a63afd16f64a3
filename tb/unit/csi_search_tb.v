// Search list unit testbench

`timescale 1ns/10ps

module csi_search_tb;

    localparam MAX_CYCLES = 20000;

    reg         clk;
    reg         rst;
    reg         clear;
    reg         in_valid;
    reg  [31:0] in_energy;
    reg  [9:0]  in_index;
    reg  [4:0]  rd_pos;
    wire [31:0] rd_energy;
    wire [9:0]  rd_index;
    wire        rd_valid;
    wire [5:0]  count;

    reg  [43:0] stimulus [0:MAX_CYCLES-1];
    reg  [42:0] expected [0:33*MAX_CYCLES-1];
    reg  [8*256-1:0] stim_path;
    reg  [8*256-1:0] expect_path;

    integer cycles;
    integer cycle;
    integer position;
    integer passed;
    integer failed;
    integer reported;
    reg     cycle_ok;
    reg [42:0] want;

    csi_search dut (
        .clk       (clk),
        .rst       (rst),
        .clear     (clear),
        .in_valid  (in_valid),
        .in_energy (in_energy),
        .in_index  (in_index),
        .rd_pos    (rd_pos),
        .rd_energy (rd_energy),
        .rd_index  (rd_index),
        .rd_valid  (rd_valid),
        .count     (count)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    initial begin
        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("expect=%s", expect_path)) begin
            $display("csi_search_tb: FAIL missing +stim or +expect");
            $finish;
        end
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 6000;
        $readmemh(stim_path, stimulus);
        $readmemh(expect_path, expected);
        if (^stimulus[cycles-1] === 1'bx || ^expected[33*cycles-1] === 1'bx) begin
            $display("csi_search_tb: FAIL vector files shorter than %0d cycles", cycles);
            $finish;
        end

        passed = 0;
        failed = 0;
        reported = 0;
        rst = 1'b1;
        clear = 1'b0;
        in_valid = 1'b0;
        in_energy = 32'd0;
        in_index = 10'd0;
        rd_pos = 5'd0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // check the empty list after reset
        #0.1;
        if (count !== 6'd0 || rd_valid !== 1'b0) begin
            $display("csi_search_tb: reset leaves count %0d rd_valid %b", count, rd_valid);
            failed = failed + 1;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            {clear, in_valid, in_energy, in_index} = stimulus[cycle];
            @(posedge clk);
            #0.1;
            clear = 1'b0;
            in_valid = 1'b0;
            cycle_ok = (count === expected[33*cycle][5:0]);
            for (position = 0; position < 32; position = position + 1) begin
                rd_pos = position;
                #0.01;
                want = expected[33*cycle + 1 + position];
                if (rd_valid !== want[42])
                    cycle_ok = 1'b0;
                else if (want[42] && ({rd_energy, rd_index} !== want[41:0]))
                    cycle_ok = 1'b0;
            end
            if (cycle_ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (reported < 10) begin
                    reported = reported + 1;
                    $display("csi_search_tb: mismatch after cycle %0d, count %0d expected %0d", cycle, count,
                             expected[33*cycle][5:0]);
                end
            end
            if ((cycle + 1) % 1000 == 0)
                $display("csi_search_tb: %0d cycles checked, %0d failed", cycle + 1, failed);
        end

        $display("csi_search_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
