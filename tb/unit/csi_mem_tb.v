// Memory unit testbench

module csi_mem_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer seed;
    integer errors;
    integer step;

    function [127:0] random128;
        input dummy;
        begin
            random128 = {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
    endfunction

    // report a mismatch, keeping the log short
    task fail;
        input [8*48-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %0t %0s", $time, what);
        end
    endtask

    // ------------------------------------------------------------------
    // Snapshot store
    // ------------------------------------------------------------------

    reg          rst;
    reg          test_mode;
    reg          s_wr_en;
    reg  [2:0]   s_wr_bank;
    reg  [7:0]   s_wr_addr;
    reg  [255:0] s_wr_data;
    reg          s_rd_en;
    reg  [2:0]   s_rd_bank;
    reg  [7:0]   s_rd_addr;
    wire [255:0] s_rd_data;
    wire         s_rd_valid;

    csi_snapshot_store u_store (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .wr_en     (s_wr_en),
        .wr_bank   (s_wr_bank),
        .wr_addr   (s_wr_addr),
        .wr_data   (s_wr_data),
        .rd_en     (s_rd_en),
        .rd_bank   (s_rd_bank),
        .rd_addr   (s_rd_addr),
        .rd_data   (s_rd_data),
        .rd_valid  (s_rd_valid)
    );

    reg [255:0] snap_ref [0:2047];

    // expected read register, one and two cycles ahead
    reg         pipe_valid [0:1];
    reg         pipe_check [0:1];
    reg [255:0] pipe_data [0:1];
    integer     store_reads;

    // check the read register, then drive one cycle of the store
    task store_step;
        input         wr;
        input [2:0]   wbank;
        input [7:0]   waddr;
        input [255:0] wdata;
        input         rd;
        input [2:0]   rbank;
        input [7:0]   raddr;
        begin
            @(negedge clk);
            if (pipe_valid[1]) begin
                if (s_rd_valid !== 1'b1)
                    fail("store rd_valid missing");
                else if (pipe_check[1] && s_rd_data !== pipe_data[1])
                    fail("store rd_data wrong");
                store_reads = store_reads + 1;
            end else begin
                if (s_rd_valid !== 1'b0)
                    fail("store rd_valid without read");
                if (s_rd_data !== 256'd0)
                    fail("store rd_data not zero without read");
            end
            pipe_valid[1] = pipe_valid[0];
            pipe_check[1] = pipe_check[0];
            pipe_data[1] = pipe_data[0];

            s_wr_en = wr;
            s_wr_bank = wbank;
            s_wr_addr = waddr;
            s_wr_data = wdata;
            s_rd_en = rd;
            s_rd_bank = rbank;
            s_rd_addr = raddr;

            // a write wins over a read in the same cycle
            pipe_valid[0] = rd & ~wr;
            pipe_check[0] = ~test_mode;
            pipe_data[0] = snap_ref[{rbank, raddr}];
            if (wr && !test_mode)
                snap_ref[{wbank, waddr}] = wdata;
        end
    endtask

    task store_idle;
        begin
            store_step(1'b0, 3'd0, 8'd0, 256'd0, 1'b0, 3'd0, 8'd0);
        end
    endtask

    task store_write_random;
        begin
            store_step(1'b1, $random(seed), $random(seed), {random128(0), random128(0)}, 1'b0, 3'd0, 8'd0);
        end
    endtask

    task store_read_random;
        begin
            store_step(1'b0, 3'd0, 8'd0, 256'd0, 1'b1, $random(seed), $random(seed));
        end
    endtask

    // ------------------------------------------------------------------
    // Beam buffer and coefficient cube
    // ------------------------------------------------------------------

    reg          b_wt_wr_en;
    reg  [7:0]   b_wt_wr_addr;
    reg  [127:0] b_wt_wr_data;
    reg          b_w_rd_en;
    reg  [7:0]   b_w_rd_addr;
    wire [127:0] b_w_rd_data;
    reg          b_z_wr_en;
    reg  [7:0]   b_z_wr_addr;
    reg  [255:0] b_z_wr_data;
    reg          b_z_rd_en;
    reg  [7:0]   b_z_rd_addr;
    wire [255:0] b_z_rd_data;
    reg          b_sc_en;
    reg          b_sc_we;
    reg  [7:0]   b_sc_addr;
    reg  [127:0] b_sc_wdata;
    wire [127:0] b_sc_rdata;
    wire         b_dbg_ack;
    wire [127:0] b_dbg_data;

    reg  [1:0]   c_en;
    reg          c_we;
    reg  [7:0]   c_addr;
    reg  [127:0] c_wdata;
    wire [255:0] c_rdata;
    wire         c_dbg_ack;
    wire [127:0] c_dbg_data;

    // debug requesters, unit 0 is the beam buffer and unit 1 the cube
    reg         dbg_req [0:1];
    reg [1:0]   dbg_macro [0:1];
    reg [7:0]   dbg_addr [0:1];

    csi_beam_buffer u_beam (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .wt_wr_en   (b_wt_wr_en),
        .wt_wr_addr (b_wt_wr_addr),
        .wt_wr_data (b_wt_wr_data),
        .w_rd_en    (b_w_rd_en),
        .w_rd_addr  (b_w_rd_addr),
        .w_rd_data  (b_w_rd_data),
        .z_wr_en    (b_z_wr_en),
        .z_wr_addr  (b_z_wr_addr),
        .z_wr_data  (b_z_wr_data),
        .z_rd_en    (b_z_rd_en),
        .z_rd_addr  (b_z_rd_addr),
        .z_rd_data  (b_z_rd_data),
        .sc_en      (b_sc_en),
        .sc_we      (b_sc_we),
        .sc_addr    (b_sc_addr),
        .sc_wdata   (b_sc_wdata),
        .sc_rdata   (b_sc_rdata),
        .dbg_req    (dbg_req[0]),
        .dbg_macro  (dbg_macro[0]),
        .dbg_addr   (dbg_addr[0]),
        .dbg_ack    (b_dbg_ack),
        .dbg_data   (b_dbg_data)
    );

    csi_coef_cube u_cube (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .cc_en     (c_en),
        .cc_we     (c_we),
        .cc_addr   (c_addr),
        .cc_wdata  (c_wdata),
        .cc_rdata  (c_rdata),
        .dbg_req   (dbg_req[1]),
        .dbg_macro (dbg_macro[1][0]),
        .dbg_addr  (dbg_addr[1]),
        .dbg_ack   (c_dbg_ack),
        .dbg_data  (c_dbg_data)
    );

    // contents: 0 weights, 1 z low, 2 z high, 3 scratch, 4 and 5 cube
    reg [127:0] mem_ref [0:1535];

    // expected raw outputs of the previous cycle
    reg         w_expect;
    reg [127:0] w_expect_data;
    reg         sc_expect;
    reg [127:0] sc_expect_data;
    reg [1:0]   c_expect;
    reg [255:0] c_expect_data;
    reg         z_pipe_valid [0:1];
    reg [255:0] z_pipe_data [0:1];

    // debug history, one and two cycles back
    reg         dbg_was_req [0:1][0:1];
    reg         dbg_was_free [0:1][0:1];
    reg [127:0] dbg_was_data [0:1][0:1];
    reg [1:0]   dbg_was_macro [0:1][0:1];
    reg [7:0]   dbg_was_addr [0:1][0:1];
    integer     dbg_wait [0:1];
    integer     dbg_gap [0:1];
    integer     dbg_acks [0:1];
    integer     dbg_drops [0:1];
    integer     dbg_macro_acks [0:5];
    integer     unit;
    integer     buffer_reads;

    wire dbg_ack_of [0:1];
    wire [127:0] dbg_data_of [0:1];
    assign dbg_ack_of[0] = b_dbg_ack;
    assign dbg_ack_of[1] = c_dbg_ack;
    assign dbg_data_of[0] = b_dbg_data;
    assign dbg_data_of[1] = c_dbg_data;

    function [10:0] ref_index;
        input integer which;
        input [1:0]   macro;
        input [7:0]   addr;
        begin
            if (which == 0)
                ref_index = {1'b0, macro, addr};
            else
                ref_index = 11'd1024 + {macro[0], addr};
        end
    endfunction

    // engine traffic on a macro in the cycle being driven
    function macro_busy;
        input integer which;
        input [1:0]   macro;
        begin
            if (which == 1)
                macro_busy = c_en[macro[0]];
            else if (macro == 2'd0)
                macro_busy = b_wt_wr_en | b_w_rd_en;
            else if (macro == 2'd3)
                macro_busy = b_sc_en;
            else
                macro_busy = b_z_wr_en | b_z_rd_en;
        end
    endfunction

    // check the buffer outputs, then drive one random cycle of both units
    task buffer_step;
        input integer traffic;
        integer u;
        integer m;
        begin
            @(negedge clk);

            // raw outputs
            if (w_expect && b_w_rd_data !== w_expect_data)
                fail("weight read wrong");
            if (sc_expect && b_sc_rdata !== sc_expect_data)
                fail("scratch read wrong");
            if (c_expect[0] && c_rdata[127:0] !== c_expect_data[127:0])
                fail("cube macro 0 read wrong");
            if (c_expect[1] && c_rdata[255:128] !== c_expect_data[255:128])
                fail("cube macro 1 read wrong");
            buffer_reads = buffer_reads + w_expect + sc_expect + c_expect[0] + c_expect[1];

            // z read register
            if (z_pipe_valid[1]) begin
                if (b_z_rd_data !== z_pipe_data[1])
                    fail("z read wrong");
                buffer_reads = buffer_reads + 1;
            end else if (b_z_rd_data !== 256'd0) begin
                fail("z read register not zero");
            end
            z_pipe_valid[1] = z_pipe_valid[0];
            z_pipe_data[1] = z_pipe_data[0];

            // debug answers, issued two cycles back
            for (u = 0; u < 2; u = u + 1) begin
                if (dbg_ack_of[u] === 1'b1) begin
                    if (!(dbg_was_req[u][1] && dbg_was_req[u][0] && dbg_req[u]))
                        fail("debug ack without a held request");
                    else if (!dbg_was_free[u][1])
                        fail("debug read on a busy macro");
                    else if (dbg_data_of[u] !== dbg_was_data[u][1])
                        fail("debug data wrong");
                    dbg_acks[u] = dbg_acks[u] + 1;
                    dbg_macro_acks[u * 4 + dbg_macro[u]] = dbg_macro_acks[u * 4 + dbg_macro[u]] + 1;
                    dbg_req[u] = 1'b0;
                    dbg_gap[u] = 1 + ($random(seed) & 3);
                end else if (dbg_ack_of[u] !== 1'b0) begin
                    fail("debug ack unknown");
                end
            end

            // engine traffic
            b_wt_wr_en = (($random(seed) & 15) < traffic);
            b_wt_wr_addr = $random(seed);
            b_wt_wr_data = random128(0);
            b_w_rd_en = (($random(seed) & 15) < traffic);
            b_w_rd_addr = $random(seed);
            b_z_wr_en = (($random(seed) & 15) < traffic);
            b_z_wr_addr = $random(seed);
            b_z_wr_data = {random128(0), random128(0)};
            b_z_rd_en = (($random(seed) & 15) < traffic);
            b_z_rd_addr = $random(seed);
            b_sc_en = (($random(seed) & 15) < traffic);
            b_sc_we = $random(seed);
            b_sc_addr = $random(seed);
            b_sc_wdata = random128(0);
            c_en[0] = (($random(seed) & 15) < traffic);
            c_en[1] = (($random(seed) & 15) < traffic);
            c_we = $random(seed);
            c_addr = $random(seed);
            c_wdata = random128(0);

            // debug requesters
            for (u = 0; u < 2; u = u + 1) begin
                if (dbg_req[u]) begin
                    dbg_wait[u] = dbg_wait[u] + 1;
                    if (dbg_wait[u] > 200)
                        fail("debug request starved");
                    if (($random(seed) & 63) == 0) begin
                        dbg_req[u] = 1'b0;
                        dbg_drops[u] = dbg_drops[u] + 1;
                        dbg_gap[u] = 1 + ($random(seed) & 3);
                    end
                end else if (dbg_gap[u] > 0) begin
                    dbg_gap[u] = dbg_gap[u] - 1;
                end else if (($random(seed) & 3) == 0) begin
                    dbg_req[u] = 1'b1;
                    dbg_macro[u] = (u == 0) ? $random(seed) : ($random(seed) & 1);
                    dbg_addr[u] = $random(seed);
                    dbg_wait[u] = 0;
                end
            end

            // expected reads; a write in the same cycle hides the read
            w_expect = b_w_rd_en & ~b_wt_wr_en;
            w_expect_data = mem_ref[{3'd0, b_w_rd_addr}];
            sc_expect = b_sc_en & ~b_sc_we;
            sc_expect_data = mem_ref[{3'd3, b_sc_addr}];
            c_expect = c_en & {2{~c_we}};
            c_expect_data = {mem_ref[11'd1280 + c_addr], mem_ref[11'd1024 + c_addr]};
            z_pipe_valid[0] = b_z_rd_en & ~b_z_wr_en;
            z_pipe_data[0] = {mem_ref[{3'd2, b_z_rd_addr}], mem_ref[{3'd1, b_z_rd_addr}]};

            // update the contents
            if (b_wt_wr_en)
                mem_ref[{3'd0, b_wt_wr_addr}] = b_wt_wr_data;
            if (b_z_wr_en) begin
                mem_ref[{3'd1, b_z_wr_addr}] = b_z_wr_data[127:0];
                mem_ref[{3'd2, b_z_wr_addr}] = b_z_wr_data[255:128];
            end
            if (b_sc_en && b_sc_we)
                mem_ref[{3'd3, b_sc_addr}] = b_sc_wdata;
            for (m = 0; m < 2; m = m + 1) begin
                if (c_en[m] && c_we)
                    mem_ref[11'd1024 + 256 * m + c_addr] = c_wdata;
            end

            // remember what a debug read issued now must return
            for (u = 0; u < 2; u = u + 1) begin
                dbg_was_req[u][1] = dbg_was_req[u][0];
                dbg_was_free[u][1] = dbg_was_free[u][0];
                dbg_was_data[u][1] = dbg_was_data[u][0];
                dbg_was_macro[u][1] = dbg_was_macro[u][0];
                dbg_was_addr[u][1] = dbg_was_addr[u][0];
                dbg_was_req[u][0] = dbg_req[u];
                dbg_was_free[u][0] = ~macro_busy(u, dbg_macro[u]);
                dbg_was_data[u][0] = mem_ref[ref_index(u, dbg_macro[u], dbg_addr[u])];
                dbg_was_macro[u][0] = dbg_macro[u];
                dbg_was_addr[u][0] = dbg_addr[u];
            end
        end
    endtask

    // fill one macro address of every buffer memory
    task buffer_fill;
        input [7:0] addr;
        begin
            @(negedge clk);
            b_wt_wr_en = 1'b1;
            b_wt_wr_addr = addr;
            b_wt_wr_data = random128(0);
            b_w_rd_en = 1'b0;
            b_z_wr_en = 1'b1;
            b_z_wr_addr = addr;
            b_z_wr_data = {random128(0), random128(0)};
            b_z_rd_en = 1'b0;
            b_sc_en = 1'b1;
            b_sc_we = 1'b1;
            b_sc_addr = addr;
            b_sc_wdata = random128(0);
            c_en = 2'b11;
            c_we = 1'b1;
            c_addr = addr;
            c_wdata = random128(0);
            mem_ref[{3'd0, addr}] = b_wt_wr_data;
            mem_ref[{3'd1, addr}] = b_z_wr_data[127:0];
            mem_ref[{3'd2, addr}] = b_z_wr_data[255:128];
            mem_ref[{3'd3, addr}] = b_sc_wdata;
            mem_ref[11'd1024 + addr] = c_wdata;
            mem_ref[11'd1280 + addr] = c_wdata;
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    // operand register of a lane
    reg [255:0] operand;

    always @(posedge clk) begin
        operand <= s_rd_data;
    end

    integer index;
    integer latency;
    integer burst;
    reg [2:0] bank;
    reg [7:0] addr;
    reg [255:0] word;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        errors = 0;
        store_reads = 0;
        buffer_reads = 0;
        $display("csi_mem_tb: seed %0d", seed);

        rst = 1'b1;
        test_mode = 1'b0;
        s_wr_en = 1'b0;
        s_rd_en = 1'b0;
        b_wt_wr_en = 1'b0;
        b_w_rd_en = 1'b0;
        b_z_wr_en = 1'b0;
        b_z_rd_en = 1'b0;
        b_sc_en = 1'b0;
        b_sc_we = 1'b0;
        c_en = 2'b00;
        c_we = 1'b0;
        for (unit = 0; unit < 2; unit = unit + 1) begin
            dbg_req[unit] = 1'b0;
            dbg_macro[unit] = 2'd0;
            dbg_addr[unit] = 8'd0;
            dbg_wait[unit] = 0;
            dbg_gap[unit] = 0;
            dbg_acks[unit] = 0;
            dbg_drops[unit] = 0;
            dbg_was_req[unit][0] = 1'b0;
            dbg_was_req[unit][1] = 1'b0;
        end
        for (index = 0; index < 6; index = index + 1)
            dbg_macro_acks[index] = 0;
        pipe_valid[0] = 1'b0;
        pipe_valid[1] = 1'b0;
        z_pipe_valid[0] = 1'b0;
        z_pipe_valid[1] = 1'b0;
        w_expect = 1'b0;
        sc_expect = 1'b0;
        c_expect = 2'b00;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // fill the store
        $display("store: filling 8 banks");
        for (index = 0; index < 2048; index = index + 1)
            store_step(1'b1, index[10:8], index[7:0], {random128(0), random128(0)}, 1'b0, 3'd0, 8'd0);
        store_idle;
        store_idle;

        // read every word once, back to back
        $display("store: back-to-back reads of every word");
        for (index = 0; index < 2048; index = index + 1)
            store_step(1'b0, 3'd0, 8'd0, 256'd0, 1'b1, index[10:8], index[7:0]);
        store_idle;
        store_idle;

        // random mix of reads, writes, bursts and idle cycles
        $display("store: random traffic");
        for (step = 0; step < 6000; step = step + 1) begin
            case ($random(seed) & 7)
                0, 1, 2: store_read_random;
                3, 4:    store_write_random;
                5:       store_idle;
                6: begin
                    burst = 2 + ($random(seed) & 15);
                    for (index = 0; index < burst; index = index + 1)
                        store_read_random;
                end
                default: begin
                    // write a word and read it in the next cycle
                    bank = $random(seed);
                    addr = $random(seed);
                    word = {random128(0), random128(0)};
                    store_step(1'b1, bank, addr, word, 1'b0, 3'd0, 8'd0);
                    store_step(1'b0, 3'd0, 8'd0, 256'd0, 1'b1, bank, addr);
                end
            endcase
        end

        // a colliding read is dropped and the write lands
        $display("store: write and read in one cycle");
        for (step = 0; step < 50; step = step + 1) begin
            bank = $random(seed);
            addr = $random(seed);
            store_step(1'b1, bank, addr, {random128(0), random128(0)}, 1'b1, $random(seed), $random(seed));
            store_step(1'b0, 3'd0, 8'd0, 256'd0, 1'b1, bank, addr);
        end
        store_idle;
        store_idle;

        // test mode holds every macro off: writes are lost
        $display("store: test mode");
        test_mode = 1'b1;
        for (step = 0; step < 40; step = step + 1) begin
            store_write_random;
            store_read_random;
        end
        store_idle;
        store_idle;
        test_mode = 1'b0;
        store_idle;
        for (index = 0; index < 2048; index = index + 1)
            store_step(1'b0, 3'd0, 8'd0, 256'd0, 1'b1, index[10:8], index[7:0]);
        store_idle;
        store_idle;
        $display("store: %0d reads checked", store_reads);

        // time one read from an address register to an operand register
        bank = $random(seed);
        addr = $random(seed);
        operand = 256'd0;
        @(posedge clk);
        s_rd_en <= 1'b1;
        s_rd_bank <= bank;
        s_rd_addr <= addr;
        latency = 0;
        @(posedge clk);
        s_rd_en <= 1'b0;
        latency = 1;
        #1;
        while (latency < 8 && operand !== snap_ref[{bank, addr}]) begin
            @(posedge clk);
            latency = latency + 1;
            #1;
        end
        $display("store: address register to operand register in %0d cycles", latency);
        if (latency != 3)
            fail("snapshot read is not three cycles");
        repeat (3) @(negedge clk);

        // fill the beam buffer and the cube
        $display("buffers: filling");
        for (index = 0; index < 256; index = index + 1)
            buffer_fill(index);

        // random traffic with debug reads at three loads
        $display("buffers: random traffic with debug reads");
        for (step = 0; step < 3000; step = step + 1)
            buffer_step(6);
        for (step = 0; step < 3000; step = step + 1)
            buffer_step(10);
        for (step = 0; step < 3000; step = step + 1)
            buffer_step(2);
        for (unit = 0; unit < 2; unit = unit + 1)
            dbg_req[unit] = 1'b0;
        repeat (4)
            buffer_step(0);
        $display("buffers: %0d reads checked, debug acks %0d and %0d, drops %0d and %0d",
                 buffer_reads, dbg_acks[0], dbg_acks[1], dbg_drops[0], dbg_drops[1]);
        for (index = 0; index < 6; index = index + 1) begin
            if (dbg_macro_acks[index] < 20)
                fail("too few debug reads of a macro");
        end
        if (dbg_drops[0] < 5 || dbg_drops[1] < 5)
            fail("too few abandoned debug reads");

        if (errors == 0)
            $display("PASS csi_mem_tb");
        else
            $display("FAIL csi_mem_tb errors=%0d", errors);
        $finish;
    end

    // stop a hung run
    initial begin
        #20000000;
        $display("FAIL csi_mem_tb timeout");
        $finish;
    end

endmodule
