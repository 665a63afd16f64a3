// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_LENGTH = 4096;
    localparam PERIOD = 10.0;

    reg clk;
    reg hclk;
    reg rst_n;
    reg hresetn;
    reg test_mode;
    reg scan_en;
    reg [7:0] scan_in;
    wire [7:0] scan_out;

    wire chest_ready;
    wire wt_ready;
    wire rpt_valid;
    wire [63:0] rpt_data;
    wire rpt_last;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;
    wire irq;

    shimmy_csi dut (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .chest_valid(1'b0),
        .chest_ready(chest_ready),
        .chest_data(256'd0),
        .chest_tag(12'd0),
        .wt_valid(1'b0),
        .wt_ready(wt_ready),
        .wt_data(128'd0),
        .wt_last(1'b0),
        .rpt_valid(rpt_valid),
        .rpt_ready(1'b0),
        .rpt_data(rpt_data),
        .rpt_last(rpt_last),
        .hsel(1'b0),
        .haddr(12'd0),
        .htrans(2'd0),
        .hwrite(1'b0),
        .hsize(3'd0),
        .hwdata(32'd0),
        .hready(1'b1),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .irq(irq)
    );

    // Chain lengths and pattern, one bit a cycle for each chain
    integer length [0:CHAINS-1];
    reg pattern [0:CHAINS-1][0:MAX_LENGTH-1];
    integer value;
    integer cycles;
    integer chain;
    integer cycle;
    integer errors [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer total_errors;
    reg [31:0] lfsr;
    reg expected;

    // Shift clocks at 100 MHz, both rising together
    initial begin
        clk = 1'b0;
        hclk = 1'b0;
    end
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) hclk = ~hclk;

    initial begin
        // Read the chain lengths
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            errors[chain] = 0;
            checked[chain] = 0;
        end
        if ($value$plusargs("length0=%d", value)) length[0] = value;
        if ($value$plusargs("length1=%d", value)) length[1] = value;
        if ($value$plusargs("length2=%d", value)) length[2] = value;
        if ($value$plusargs("length3=%d", value)) length[3] = value;
        if ($value$plusargs("length4=%d", value)) length[4] = value;
        if ($value$plusargs("length5=%d", value)) length[5] = value;
        if ($value$plusargs("length6=%d", value)) length[6] = value;
        if ($value$plusargs("length7=%d", value)) length[7] = value;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1 || length[chain] > MAX_LENGTH - 256) begin
                $display("scan: FAIL chain %0d has no usable length (%0d)", chain, length[chain]);
                $finish;
            end
            if (length[chain] + 256 > cycles) cycles = length[chain] + 256;
        end

        // Fill each chain's pattern from a maximal-length LFSR
        lfsr = 32'hace1_2468;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][cycle] = lfsr[0];
            end
        end

        // Enter shift mode
        rst_n = 1'b1;
        hresetn = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 8'd0;
        $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

        // Read scan_out after each rising edge, then drive the next bit
        // The bit driven in cycle c enters the chain at the next edge and reaches scan_out length cycles later,
        // inverted once by every flop.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        // Report each chain
        total_errors = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (errors[chain] == 0 && checked[chain] > 0)
                $display("scan: chain %0d length %0d pass (%0d bits checked)", chain, length[chain], checked[chain]);
            else
                $display("scan: chain %0d length %0d FAIL (%0d of %0d bits wrong)", chain, length[chain], errors[chain], checked[chain]);
            total_errors = total_errors + errors[chain] + (checked[chain] == 0);
        end
        if (total_errors == 0)
            $display("scan: PASS");
        else
            $display("scan: FAIL");
        $finish;
    end

endmodule
