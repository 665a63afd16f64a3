// Fabric unit bench

`timescale 1ps/1ps

module csi_fabric_tb;

    localparam LANES = 4;
    localparam HCLK_HALF = 2000;
    localparam DRIVE = 300;

    localparam [11:0] A_ID       = 12'h000;
    localparam [11:0] A_CAP      = 12'h004;
    localparam [11:0] A_CTRL     = 12'h008;
    localparam [11:0] A_CFG      = 12'h00C;
    localparam [11:0] A_STATUS   = 12'h010;
    localparam [11:0] A_IRQ      = 12'h014;
    localparam [11:0] A_DBG_ADDR = 12'h018;
    localparam [11:0] A_DBG_DATA = 12'h01C;

    localparam [1:0] ST_OKAY = 2'd0;
    localparam [1:0] ST_ERROR = 2'd1;
    localparam [1:0] ST_ABANDONED = 2'd2;
    localparam [1:0] ST_NONE = 2'd3;

    integer seed;
    integer passed;
    integer failed;

    // ------------------------------------------------------------------
    // Clocks and resets

    reg hclk;
    reg clk;
    reg hresetn;
    reg rst_n;
    reg test_mode;

    initial begin
        hclk = 1'b0;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    // Run clk 0.2 percent slow with jitter, so its phase against hclk sweeps a
    // full cycle about every 500 ns.
    initial begin
        clk = 1'b0;
        #137;
        forever #(494 + {$random(seed)} % 15) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Bus master signals

    reg         hsel;
    reg  [11:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [2:0]  hsize;
    reg  [31:0] hwdata;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire        irq;
    wire        hready = hreadyout;

    // ------------------------------------------------------------------
    // Engine stub signals

    reg          eng_busy;
    reg          eng_weights_full;
    reg          eng_pending;
    reg          rpt_pulse;
    reg          last_pulse;
    reg          arm_irq_clash;
    reg          arm_last_clash;
    reg          stall_bb;
    reg          stall_cc;
    reg          dbg_bb_ack;
    reg          dbg_cc_ack;
    reg  [127:0] dbg_bb_data;
    reg  [127:0] dbg_cc_data;
    integer      dbg_latency;
    integer      dbg_bb_count;
    integer      dbg_cc_count;

    wire [3:0] cfg_n4;
    wire       cfg_layout;
    wire       cfg_l4;
    wire       cfg_rank2;
    wire [2:0] cfg_mv;
    wire       cfg_q2;
    wire [5:0] cfg_k0;
    wire       ctrl_run;
    wire       dbg_bb_req;
    wire       dbg_cc_req;
    wire [1:0] dbg_macro;
    wire [7:0] dbg_addr;
    wire       irq_core;

    // ------------------------------------------------------------------
    // Fabric, wired as in the top

    wire        rst;
    wire        rst_sync;
    wire        fabric_rst;
    wire        bus_req;
    wire        bus_write;
    wire [9:0]  bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_done;
    wire [31:0] bus_rdata;
    wire        bus_err;
    wire        rf_req;
    wire        rf_write;
    wire [9:0]  rf_addr;
    wire [31:0] rf_wdata;
    wire        rf_cancel;
    wire        rf_done;
    wire [31:0] rf_rdata;
    wire        rf_err;

    wire rpt_done = rpt_pulse | (arm_irq_clash & rf_req & rf_write & (rf_addr == 10'd5));
    wire last_taken = last_pulse | (arm_last_clash & dbg_bb_ack);

    csi_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst),
        .rst_sync  (rst_sync)
    );

    csi_ahb_slave u_slave (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .test_mode  (test_mode),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .irq        (irq),
        .irq_core   (irq_core),
        .fabric_rst (fabric_rst),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_done   (bus_done),
        .bus_rdata  (bus_rdata),
        .bus_err    (bus_err)
    );

    csi_cdc_bridge u_bridge (
        .hclk       (hclk),
        .fabric_rst (fabric_rst),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_done   (bus_done),
        .bus_rdata  (bus_rdata),
        .bus_err    (bus_err),
        .clk        (clk),
        .rst        (rst),
        .rst_sync   (rst_sync),
        .rf_req     (rf_req),
        .rf_write   (rf_write),
        .rf_addr    (rf_addr),
        .rf_wdata   (rf_wdata),
        .rf_cancel  (rf_cancel),
        .rf_done    (rf_done),
        .rf_rdata   (rf_rdata),
        .rf_err     (rf_err)
    );

    csi_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .clk              (clk),
        .rst              (rst),
        .req              (rf_req),
        .write            (rf_write),
        .addr             (rf_addr),
        .wdata            (rf_wdata),
        .cancel           (rf_cancel),
        .done             (rf_done),
        .rdata            (rf_rdata),
        .err              (rf_err),
        .cfg_n4           (cfg_n4),
        .cfg_layout       (cfg_layout),
        .cfg_l4           (cfg_l4),
        .cfg_rank2        (cfg_rank2),
        .cfg_mv           (cfg_mv),
        .cfg_q2           (cfg_q2),
        .cfg_k0           (cfg_k0),
        .ctrl_run         (ctrl_run),
        .dbg_bb_req       (dbg_bb_req),
        .dbg_cc_req       (dbg_cc_req),
        .dbg_macro        (dbg_macro),
        .dbg_addr         (dbg_addr),
        .irq_core         (irq_core),
        .eng_busy         (eng_busy),
        .eng_weights_full (eng_weights_full),
        .eng_pending      (eng_pending),
        .rpt_done         (rpt_done),
        .last_taken       (last_taken),
        .dbg_bb_ack       (dbg_bb_ack),
        .dbg_bb_data      (dbg_bb_data),
        .dbg_cc_ack       (dbg_cc_ack),
        .dbg_cc_data      (dbg_cc_data)
    );

    // ------------------------------------------------------------------
    // Result counting

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s  (t=%0t ns)", name, $time / 1000);
            end
        end
    endtask

    task group(input [8*64-1:0] name);
        begin
            $display("[%0t ns] %0s  (%0d passed, %0d failed so far)", $time / 1000, name, passed, failed);
        end
    endtask

    // ------------------------------------------------------------------
    // Debug memory contents

    function [31:0] dbg_pattern(input [2:0] memory, input [7:0] word, input [1:0] part);
        begin
            dbg_pattern = {8'hDB, 1'b0, memory, 2'b00, part, word, word ^ {memory, 3'b000, part} ^ 8'hA5};
        end
    endfunction

    function [127:0] dbg_line(input [2:0] memory, input [7:0] word);
        begin
            dbg_line = {dbg_pattern(memory, word, 2'd3), dbg_pattern(memory, word, 2'd2),
                        dbg_pattern(memory, word, 2'd1), dbg_pattern(memory, word, 2'd0)};
        end
    endfunction

    // Answer debug reads after a few cycles, with noise on the data otherwise
    always @(posedge clk) begin
        dbg_bb_ack <= 1'b0;
        dbg_cc_ack <= 1'b0;
        dbg_bb_data <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        dbg_cc_data <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        if (dbg_bb_req & ~dbg_bb_ack) begin
            dbg_bb_count = dbg_bb_count + 1;
            if (dbg_bb_count >= dbg_latency && !stall_bb) begin
                dbg_bb_ack <= 1'b1;
                dbg_bb_data <= dbg_line({1'b0, dbg_macro}, dbg_addr);
                dbg_bb_count = 0;
            end
        end else begin
            dbg_bb_count = 0;
        end
        if (dbg_cc_req & ~dbg_cc_ack) begin
            dbg_cc_count = dbg_cc_count + 1;
            if (dbg_cc_count >= dbg_latency && !stall_cc) begin
                dbg_cc_ack <= 1'b1;
                dbg_cc_data <= dbg_line({2'b10, dbg_macro[0]}, dbg_addr);
                dbg_cc_count = 0;
            end
        end else begin
            dbg_cc_count = 0;
        end
    end

    // ------------------------------------------------------------------
    // Core-side reference model, kept on the register file port

    reg        m_run;
    reg        m_irq_en;
    reg [31:0] m_cfg;
    reg [7:0]  m_dbg_word;
    reg [2:0]  m_dbg_memory;
    reg [1:0]  m_dbg_part;
    reg        m_irq_done;
    reg [7:0]  m_reports;
    reg        m_irq_core;
    reg        m_valid;

    reg        m_pending;
    reg        m_pending_debug;
    reg [31:0] m_expect_rdata;
    reg        m_expect_err;

    integer    ok_answers;
    integer    model_errors;
    integer    output_errors;
    reg [31:0] last_ok_rdata;

    function cfg_valid(input [31:0] value);
        reg n4_ok;
        reg mv_ok;
        reg k0_ok;
        begin
            n4_ok = (value[3:0] == 1) || (value[3:0] == 2) || (value[3:0] == 4) || (value[3:0] == 8);
            mv_ok = (value[10:8] == 1) || (value[10:8] == 2) || (value[10:8] == 4);
            k0_ok = (value[21:16] >= 1) && (value[21:16] <= 32);
            cfg_valid = n4_ok && mv_ok && k0_ok;
        end
    endfunction

    function [31:0] model_read(input [2:0] index);
        begin
            case (index)
                3'd0: model_read = 32'h43534931;
                3'd1: model_read = {16'd0, 8'd22, 5'd0, 3'd4};
                3'd2: model_read = {30'd0, m_irq_en, m_run};
                3'd3: model_read = m_cfg;
                3'd4: model_read = {16'd0, m_reports, 5'd0, eng_pending, eng_weights_full, eng_busy};
                3'd5: model_read = {31'd0, m_irq_done};
                3'd6: model_read = {18'd0, m_dbg_part, 1'b0, m_dbg_memory, m_dbg_word};
                default: model_read = 32'd0;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        // compare the engine outputs with the model
        if (!rst && m_valid === 1'b1) begin
            if (cfg_n4 !== m_cfg[3:0] || cfg_layout !== m_cfg[4] || cfg_l4 !== m_cfg[5] ||
                cfg_rank2 !== m_cfg[6] || cfg_mv !== m_cfg[10:8] || cfg_q2 !== m_cfg[12] ||
                cfg_k0 !== m_cfg[21:16] || ctrl_run !== m_run || irq_core !== m_irq_core ||
                dbg_addr !== m_dbg_word || dbg_macro !== m_dbg_memory[1:0]) begin
                output_errors = output_errors + 1;
                if (output_errors < 5)
                    $display("  engine outputs differ from the model at t=%0t ns", $time / 1000);
            end
        end

        // check the answer the bridge takes
        if (rf_done && u_bridge.core_busy && u_bridge.core_req) begin
            if (m_pending && !m_pending_debug) begin
                if (rf_err !== m_expect_err || (!m_expect_err && rf_rdata !== m_expect_rdata)) begin
                    model_errors = model_errors + 1;
                    $display("  register file answer %h err %b, model %h err %b at t=%0t ns",
                             rf_rdata, rf_err, m_expect_rdata, m_expect_err, $time / 1000);
                end
            end
            if (m_pending && m_pending_debug && !rf_err && rf_rdata !== m_expect_rdata) begin
                model_errors = model_errors + 1;
                $display("  debug data %h, expected %h at t=%0t ns", rf_rdata, m_expect_rdata, $time / 1000);
            end
            if (!rf_err) begin
                ok_answers = ok_answers + 1;
                last_ok_rdata = rf_rdata;
            end
            m_pending = 1'b0;
        end

        // update the model
        m_irq_core <= m_irq_done & m_irq_en;
        if (rst) begin
            m_run = 1'b0;
            m_irq_en = 1'b0;
            m_cfg = 32'h00080101;
            m_dbg_word = 8'd0;
            m_dbg_memory = 3'd0;
            m_dbg_part = 2'd0;
            m_irq_done = 1'b0;
            m_reports = 8'd0;
            m_irq_core <= 1'b0;
            m_valid = 1'b1;
        end else begin
            if (rf_req) begin
                m_pending = 1'b1;
                m_pending_debug = !rf_write && rf_addr == 10'd7;
                m_expect_err = rf_addr[9:3] != 0;
                m_expect_rdata = model_read(rf_addr[2:0]);
                if (m_pending_debug) begin
                    m_expect_err = m_expect_err || eng_busy || last_taken || m_dbg_memory >= 6;
                    m_expect_rdata = dbg_pattern(m_dbg_memory, m_dbg_word, m_dbg_part);
                end
                if (rf_write && rf_addr == 10'd2) begin
                    m_run = rf_wdata[0];
                    m_irq_en = rf_wdata[1];
                end
                if (rf_write && rf_addr == 10'd3) begin
                    if (cfg_valid(rf_wdata))
                        m_cfg = rf_wdata & 32'h003F177F;
                    else
                        m_expect_err = 1'b1;
                end
                if (rf_write && rf_addr == 10'd5 && rf_wdata[0])
                    m_irq_done = 1'b0;
                if (rf_write && rf_addr == 10'd6) begin
                    m_dbg_word = rf_wdata[7:0];
                    m_dbg_memory = rf_wdata[10:8];
                    m_dbg_part = rf_wdata[13:12];
                end
            end
            if (rpt_done) begin
                m_reports = m_reports + 1;
                m_irq_done = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bus checks that run all the time

    integer shape_errors;
    integer reset_response_errors;
    integer irq_errors;
    reg     last_resp;
    reg     last_ready;

    // Check the two-cycle ERROR response
    always @(posedge hclk) begin
        if (hresetn && !fabric_rst) begin
            if (last_resp === 1'b1 && last_ready === 1'b0 && !(hresp === 1'b1 && hreadyout === 1'b1))
                shape_errors = shape_errors + 1;
            if (hresp === 1'b1 && hreadyout === 1'b1 && !(last_resp === 1'b1 && last_ready === 1'b0))
                shape_errors = shape_errors + 1;
            if (hresp === 1'bx || hreadyout === 1'bx)
                shape_errors = shape_errors + 1;
        end
        last_resp = hresp;
        last_ready = hreadyout;
    end

    // Check the idle response and irq while the fabric is in reset
    always @(negedge hresetn or posedge hclk or negedge hclk) begin
        #1;
        if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
            reset_response_errors = reset_response_errors + 1;
        if ((!hresetn || fabric_rst) && irq !== 1'b0)
            irq_errors = irq_errors + 1;
    end

    // The master drops its transfer as soon as it is reset
    always @(negedge hresetn) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
    end

    // ------------------------------------------------------------------
    // AHB-Lite master

    reg         q_sel   [0:15];
    reg  [1:0]  q_trans [0:15];
    reg         q_write [0:15];
    reg  [11:0] q_addr  [0:15];
    reg  [2:0]  q_size  [0:15];
    reg  [31:0] q_wdata [0:15];
    reg  [1:0]  r_status [0:15];
    reg  [31:0] r_rdata [0:15];
    integer     r_waits [0:15];
    integer     r_answers [0:15];

    integer consistency_errors;
    integer answers_at_accept;

    task drive_address(input integer index, input integer count);
        begin
            if (index < count) begin
                hsel <= q_sel[index];
                htrans <= q_trans[index];
                hwrite <= q_write[index];
                haddr <= q_addr[index];
                hsize <= q_size[index];
            end else begin
                hsel <= 1'b0;
                htrans <= 2'b00;
                hwrite <= 1'b0;
                haddr <= 12'h0;
                hsize <= 3'd2;
            end
        end
    endtask

    // Run queue entries 0 to count-1 back to back, one address phase per ready cycle
    task ahb_run(input integer count, input integer aligned);
        integer issue;
        integer data;
        integer index;
        reg     finished;
        begin
            for (index = 0; index < count; index = index + 1) begin
                r_status[index] = ST_NONE;
                r_waits[index] = 0;
                r_answers[index] = 0;
            end
            issue = 0;
            data = -1;
            finished = 1'b0;
            if (aligned) begin
                @(posedge hclk);
                #(DRIVE);
            end
            drive_address(issue, count);
            while (!finished) begin
                @(posedge hclk);
                if (!hresetn) begin
                    if (data >= 0)
                        r_status[data] = ST_ABANDONED;
                    if (issue < count && q_sel[issue] && q_trans[issue][1])
                        r_status[issue] = ST_ABANDONED;
                    drive_address(count, count);
                    finished = 1'b1;
                end else if (hready) begin
                    if (data >= 0) begin
                        r_status[data] = hresp ? ST_ERROR : ST_OKAY;
                        r_rdata[data] = hrdata;
                        r_answers[data] = ok_answers - answers_at_accept;
                    end
                    data = -1;
                    if (issue < count) begin
                        if (q_sel[issue] && q_trans[issue][1]) begin
                            data = issue;
                            answers_at_accept = ok_answers;
                        end
                        issue = issue + 1;
                    end
                    #(DRIVE);
                    if (data >= 0)
                        hwdata <= q_wdata[data];
                    else
                        hwdata <= $random(seed);
                    drive_address(issue, count);
                    if (data < 0 && issue >= count)
                        finished = 1'b1;
                end else if (data >= 0) begin
                    r_waits[data] = r_waits[data] + 1;
                end
            end
            for (index = 0; index < count; index = index + 1) begin
                if (r_status[index] == ST_OKAY && r_answers[index] != 1)
                    consistency_errors = consistency_errors + 1;
                if (r_status[index] == ST_OKAY && !q_write[index] && r_rdata[index] !== last_ok_rdata && count == 1)
                    consistency_errors = consistency_errors + 1;
                if (r_status[index] == ST_ERROR && r_answers[index] != 0)
                    consistency_errors = consistency_errors + 1;
            end
        end
    endtask

    reg [1:0]  st;
    reg [31:0] rd;
    integer    waits;

    task access(input write, input [11:0] addr, input [2:0] size, input [31:0] wdata);
        begin
            q_sel[0] = 1'b1;
            q_trans[0] = 2'b10;
            q_write[0] = write;
            q_addr[0] = addr;
            q_size[0] = size;
            q_wdata[0] = wdata;
            ahb_run(1, 1);
            st = r_status[0];
            rd = r_rdata[0];
            waits = r_waits[0];
        end
    endtask

    task write_ok(input [11:0] addr, input [31:0] wdata, input [8*64-1:0] name);
        begin
            access(1'b1, addr, 3'd2, wdata);
            check(st == ST_OKAY, name);
        end
    endtask

    task read_expect(input [11:0] addr, input [31:0] value, input [8*64-1:0] name);
        begin
            access(1'b0, addr, 3'd2, 32'h0);
            check(st == ST_OKAY && rd === value, name);
            if (st != ST_OKAY || rd !== value)
                $display("      read %h status %0d, expected %h", rd, st, value);
        end
    endtask

    task error_expect(input write, input [11:0] addr, input [2:0] size, input [31:0] wdata, input [8*64-1:0] name);
        begin
            access(write, addr, size, wdata);
            check(st == ST_ERROR, name);
        end
    endtask

    // ------------------------------------------------------------------
    // Stimulus helpers

    task clk_cycles(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(posedge clk);
        end
    endtask

    task hclk_cycles(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(posedge hclk);
        end
    endtask

    task report_pulse;
        begin
            @(posedge clk);
            #100;
            rpt_pulse = 1'b1;
            @(posedge clk);
            #100;
            rpt_pulse = 1'b0;
        end
    endtask

    task last_word_pulse;
        begin
            @(posedge clk);
            #100;
            last_pulse = 1'b1;
            @(posedge clk);
            #100;
            last_pulse = 1'b0;
        end
    endtask

    // Hold a reset pin low for 40 ns plus a little
    task pulse_hresetn;
        begin
            hresetn = 1'b0;
            #(40000 + {$random(seed)} % 4000);
            hresetn = 1'b1;
        end
    endtask

    task pulse_rst_n;
        begin
            rst_n = 1'b0;
            #(40000 + {$random(seed)} % 4000);
            rst_n = 1'b1;
        end
    endtask

    // Let both synchronized resets and the bridge settle
    task settle;
        begin
            hclk_cycles(8);
        end
    endtask

    // Pick a random register access, mostly legal
    task random_entry(input integer index);
        integer choice;
        begin
            choice = {$random(seed)} % 16;
            q_sel[index] = 1'b1;
            q_trans[index] = 2'b10;
            q_write[index] = choice < 8;
            q_size[index] = 3'd2;
            q_wdata[index] = $random(seed);
            case (choice % 8)
                0: q_addr[index] = A_CTRL;
                1: q_addr[index] = A_CFG;
                2: q_addr[index] = A_DBG_ADDR;
                3: q_addr[index] = A_IRQ;
                4: q_addr[index] = A_STATUS;
                5: q_addr[index] = A_CFG;
                6: q_addr[index] = {$random(seed)} % 2 ? A_DBG_DATA : A_ID;
                default: q_addr[index] = 12'h020 + 4 * ({$random(seed)} % 4);
            endcase
            if (q_write[index] && q_addr[index] == A_CFG && {$random(seed)} % 2) begin
                q_wdata[index][3:0] = 4'd1 << ({$random(seed)} % 4);
                q_wdata[index][10:8] = 3'd1 << ({$random(seed)} % 3);
                q_wdata[index][21:16] = 1 + {$random(seed)} % 32;
            end
            if (q_write[index] && q_addr[index] == A_DBG_ADDR)
                q_wdata[index][10:8] = {$random(seed)} % 6;
            if ({$random(seed)} % 8 == 0)
                q_trans[index] = {$random(seed)} % 2;
            if ({$random(seed)} % 16 == 0)
                q_sel[index] = 1'b0;
        end
    endtask

    task random_traffic(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                random_entry(index);
            ahb_run(count, 1);
        end
    endtask

    // ------------------------------------------------------------------
    // Reset synchronizer and clock gate, outside the fabric

    reg  rs_rst_n;
    reg  rs_test_mode;
    wire rs_rst;
    wire rs_rst_sync;

    csi_reset_sync u_reset_sync_check (
        .clk       (clk),
        .rst_n_in  (rs_rst_n),
        .test_mode (rs_test_mode),
        .rst       (rs_rst),
        .rst_sync  (rs_rst_sync)
    );

    reg  sync_d;
    wire sync_q;

    csi_sync u_sync_check (
        .clk (hclk),
        .d   (sync_d),
        .q   (sync_q)
    );

    reg  gate_enable;
    reg  gate_test_enable;
    wire gclk;

    csi_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (gate_test_enable),
        .gclk        (gclk)
    );

    integer gclk_edges;
    integer gclk_glitches;
    time    gclk_rise;

    always @(posedge gclk) begin
        gclk_edges = gclk_edges + 1;
        gclk_rise = $time;
    end

    // A gated pulse must be as wide as the clk high phase
    always @(negedge gclk) begin
        if (gclk_edges > 0 && $time - gclk_rise < 490) begin
            gclk_glitches = gclk_glitches + 1;
            $display("      narrow gated pulse %0t ps at t=%0t ps", $time - gclk_rise, $time);
        end
    end

    // ------------------------------------------------------------------
    // Tests

    integer index;
    integer offset;
    integer edges;
    integer saved;
    integer errors_before;
    integer okay_count;
    integer error_count;
    integer abandoned_count;
    integer wait_min;
    integer wait_max;
    reg [31:0] value;
    reg [31:0] cfg_kept;

    initial begin
        passed = 0;
        failed = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("csi_fabric_tb seed %0d", seed);
        if ($test$plusargs("dump")) begin
            $dumpfile("csi_fabric_tb.vcd");
            $dumpvars(0, csi_fabric_tb);
        end

        ok_answers = 0;
        model_errors = 0;
        output_errors = 0;
        consistency_errors = 0;
        shape_errors = 0;
        reset_response_errors = 0;
        irq_errors = 0;
        gclk_edges = 0;
        gclk_glitches = 0;
        gclk_rise = 0;
        dbg_bb_count = 0;
        dbg_cc_count = 0;
        dbg_latency = 2;
        m_pending = 1'b0;
        m_pending_debug = 1'b0;
        m_valid = 1'b0;

        test_mode = 1'b0;
        hresetn = 1'b0;
        rst_n = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = 12'h0;
        hsize = 3'd2;
        hwdata = 32'h0;
        eng_busy = 1'b0;
        eng_weights_full = 1'b0;
        eng_pending = 1'b0;
        rpt_pulse = 1'b0;
        last_pulse = 1'b0;
        arm_irq_clash = 1'b0;
        arm_last_clash = 1'b0;
        stall_bb = 1'b0;
        stall_cc = 1'b0;
        rs_rst_n = 1'b0;
        rs_test_mode = 1'b0;
        sync_d = 1'b0;
        gate_enable = 1'b0;
        gate_test_enable = 1'b0;

        // ---- power-up from unknown state
        group("power-up with both resets");
        #(20000);
        check(hreadyout === 1'b1 && hresp === 1'b0, "idle response while hresetn is low");
        check(irq === 1'b0, "irq low while hresetn is low");
        #(23000);
        hresetn = 1'b1;
        rst_n = 1'b1;
        settle;
        check(rst === 1'b0 && fabric_rst === 1'b0, "both synchronized resets released");

        // ---- reset values
        group("register reset values");
        read_expect(A_ID, 32'h43534931, "ID");
        read_expect(A_CAP, 32'h00001604, "CAP");
        read_expect(A_CTRL, 32'h0, "CTRL reset");
        read_expect(A_CFG, 32'h00080101, "CFG reset");
        read_expect(A_STATUS, 32'h0, "STATUS reset");
        read_expect(A_IRQ, 32'h0, "IRQ reset");
        read_expect(A_DBG_ADDR, 32'h0, "DBG_ADDR reset");
        check(cfg_n4 == 1 && cfg_mv == 1 && cfg_k0 == 8 && !ctrl_run, "engine outputs at reset");
        read_expect(12'h003, 32'h43534931, "address bits 1:0 ignored");

        // ---- wait states
        group("wait states");
        wait_min = 1000;
        wait_max = 0;
        for (index = 0; index < 40; index = index + 1) begin
            access(index % 2, A_DBG_ADDR, 3'd2, index);
            if (waits < wait_min)
                wait_min = waits;
            if (waits > wait_max)
                wait_max = waits;
        end
        $display("      bridged access wait states: %0d to %0d hclk cycles", wait_min, wait_max);
        check(wait_min >= 3 && wait_max <= 8, "wait states of a bridged access within 3 to 8");

        // ---- CTRL
        group("CTRL");
        write_ok(A_CTRL, 32'hFFFFFFFF, "CTRL write");
        read_expect(A_CTRL, 32'h3, "CTRL read back");
        check(ctrl_run === 1'b1, "ctrl_run set");
        write_ok(A_CTRL, 32'h2, "CTRL clear RUN");
        read_expect(A_CTRL, 32'h2, "CTRL IRQ_EN only");
        check(ctrl_run === 1'b0, "ctrl_run clear");

        // ---- CFG
        group("CFG legal and illegal values");
        write_ok(A_CFG, 32'hFFE0FCF8, "CFG write N4 8 MV 4 K0 32");
        read_expect(A_CFG, 32'h00201478, "CFG read back");
        check(cfg_n4 == 8 && cfg_layout && cfg_l4 && cfg_rank2 && cfg_mv == 4 && cfg_q2 && cfg_k0 == 32,
              "engine CFG outputs");
        cfg_kept = 32'h00201478;
        for (index = 0; index < 16; index = index + 1) begin
            value = {10'd0, 6'd5, 3'd0, 1'b0, 1'b0, 3'd2, 4'd0, index[3:0]};
            access(1'b1, A_CFG, 3'd2, value);
            if (index == 1 || index == 2 || index == 4 || index == 8) begin
                check(st == ST_OKAY, "CFG legal N4");
                write_ok(A_CFG, cfg_kept, "CFG restore");
            end else begin
                check(st == ST_ERROR, "CFG illegal N4 refused");
            end
        end
        for (index = 0; index < 8; index = index + 1) begin
            value = {10'd0, 6'd5, 3'd0, 1'b0, 1'b0, index[2:0], 4'd0, 4'd2};
            access(1'b1, A_CFG, 3'd2, value);
            if (index == 1 || index == 2 || index == 4) begin
                check(st == ST_OKAY, "CFG legal MV");
                write_ok(A_CFG, cfg_kept, "CFG restore");
            end else begin
                check(st == ST_ERROR, "CFG illegal MV refused");
            end
        end
        for (index = 0; index < 64; index = index + 7) begin
            value = {10'd0, index[5:0], 3'd0, 1'b0, 1'b0, 3'd1, 4'd0, 4'd4};
            access(1'b1, A_CFG, 3'd2, value);
            if (index >= 1 && index <= 32) begin
                check(st == ST_OKAY, "CFG legal K0");
                write_ok(A_CFG, cfg_kept, "CFG restore");
            end else begin
                check(st == ST_ERROR, "CFG illegal K0 refused");
            end
        end
        error_expect(1'b1, A_CFG, 3'd2, {10'd0, 6'd33, 8'h01, 8'h01}, "CFG K0 33 refused");
        access(1'b1, A_CFG, 3'd2, {10'd0, 6'd32, 8'h01, 8'h01});
        check(st == ST_OKAY, "CFG K0 32 taken");
        write_ok(A_CFG, cfg_kept, "CFG restore");
        read_expect(A_CFG, cfg_kept, "CFG unchanged by refused writes");

        // ---- STATUS
        group("STATUS");
        for (index = 0; index < 8; index = index + 1) begin
            @(posedge clk);
            #100;
            eng_busy = index[0];
            eng_weights_full = index[1];
            eng_pending = index[2];
            read_expect(A_STATUS, {29'd0, index[2:0]}, "STATUS engine bits");
        end
        eng_busy = 1'b0;
        eng_weights_full = 1'b0;
        eng_pending = 1'b0;
        for (index = 0; index < 3; index = index + 1)
            report_pulse;
        read_expect(A_STATUS, 32'h00000300, "STATUS.REPORTS counts");
        for (index = 0; index < 254; index = index + 1)
            report_pulse;
        read_expect(A_STATUS, 32'h00000100, "STATUS.REPORTS wraps at 256");

        // ---- IRQ
        group("IRQ and irq pin");
        read_expect(A_IRQ, 32'h1, "IRQ.DONE set by reports");
        write_ok(A_CTRL, 32'h0, "CTRL IRQ_EN clear");
        hclk_cycles(4);
        check(irq === 1'b0, "irq low with IRQ_EN clear");
        write_ok(A_CTRL, 32'h2, "CTRL IRQ_EN set");
        hclk_cycles(4);
        check(irq === 1'b1, "irq high with DONE and IRQ_EN");
        write_ok(A_IRQ, 32'h0, "IRQ write 0");
        read_expect(A_IRQ, 32'h1, "IRQ write 0 leaves DONE");
        write_ok(A_IRQ, 32'h1, "IRQ write 1");
        read_expect(A_IRQ, 32'h0, "IRQ write 1 clears DONE");
        hclk_cycles(4);
        check(irq === 1'b0, "irq low after clear");
        report_pulse;
        write_ok(A_IRQ, 32'hFFFFFFFE, "IRQ write without bit 0");
        read_expect(A_IRQ, 32'h1, "IRQ DONE kept");
        arm_irq_clash = 1'b1;
        write_ok(A_IRQ, 32'h1, "IRQ clear in the cycle of a report end");
        arm_irq_clash = 1'b0;
        read_expect(A_IRQ, 32'h1, "IRQ set wins over clear");
        hclk_cycles(4);
        check(irq === 1'b1, "irq still high");
        write_ok(A_IRQ, 32'h1, "IRQ clear");
        write_ok(A_CTRL, 32'h0, "CTRL clear");

        // ---- debug window
        group("debug reads");
        for (index = 0; index < 6; index = index + 1) begin
            for (offset = 0; offset < 4; offset = offset + 1) begin
                dbg_latency = 1 + {$random(seed)} % 5;
                value = 37 * index + 11 * offset;
                value = {18'd0, offset[1:0], 1'b0, index[2:0], value[7:0]};
                write_ok(A_DBG_ADDR, value, "DBG_ADDR write");
                read_expect(A_DBG_ADDR, value, "DBG_ADDR read back");
                check(dbg_addr == value[7:0] && dbg_macro == index[1:0], "debug address outputs");
                read_expect(A_DBG_DATA, dbg_pattern(index, value[7:0], offset), "DBG_DATA memory and part");
            end
        end
        write_ok(A_DBG_ADDR, 32'h00000612, "DBG_ADDR memory 6");
        error_expect(1'b0, A_DBG_DATA, 3'd2, 0, "DBG_DATA memory 6 refused");
        write_ok(A_DBG_ADDR, 32'h00000712, "DBG_ADDR memory 7");
        error_expect(1'b0, A_DBG_DATA, 3'd2, 0, "DBG_DATA memory 7 refused");
        check(!dbg_bb_req && !dbg_cc_req, "no debug request for memories 6 and 7");
        write_ok(A_DBG_ADDR, 32'h00002144, "DBG_ADDR memory 1");
        eng_busy = 1'b1;
        error_expect(1'b0, A_DBG_DATA, 3'd2, 0, "DBG_DATA refused while busy");
        eng_busy = 1'b0;
        read_expect(A_DBG_DATA, dbg_pattern(1, 8'h44, 2), "DBG_DATA after busy");

        // last word accepted while the read waits
        stall_bb = 1'b1;
        fork
            error_expect(1'b0, A_DBG_DATA, 3'd2, 0, "DBG_DATA ends with ERROR on a last word");
            begin
                wait (dbg_bb_req === 1'b1);
                clk_cycles(5);
                last_word_pulse;
            end
        join
        stall_bb = 1'b0;
        check(!dbg_bb_req, "debug request dropped on a last word");

        // last word in the cycle of the answer
        arm_last_clash = 1'b1;
        read_expect(A_DBG_DATA, dbg_pattern(1, 8'h44, 2), "DBG_DATA answer wins over a last word");
        arm_last_clash = 1'b0;

        // sub-word and read sizes
        group("sizes and unmapped addresses");
        write_ok(A_DBG_ADDR, 32'h00001234, "DBG_ADDR write");
        for (index = 0; index < 8; index = index + 1) begin
            if (index != 2)
                error_expect(1'b1, A_DBG_ADDR, index[2:0], 32'h00000FFF, "write with hsize other than 2 refused");
        end
        read_expect(A_DBG_ADDR, 32'h00001234, "DBG_ADDR unchanged by sub-word writes");
        for (index = 0; index < 3; index = index + 1) begin
            access(1'b0, A_CFG + index, index[2:0], 0);
            check(st == ST_OKAY && rd === cfg_kept, "sub-word read returns the whole word");
        end
        error_expect(1'b0, 12'h020, 3'd2, 0, "read at 0x020 refused");
        error_expect(1'b1, 12'h024, 3'd2, 32'h1, "write at 0x024 refused");
        error_expect(1'b1, 12'h108, 3'd2, 32'h3, "write at 0x108 refused");
        error_expect(1'b0, 12'hFFC, 3'd2, 0, "read at 0xFFC refused");
        read_expect(A_CTRL, 32'h0, "CTRL unchanged by unmapped writes");
        write_ok(A_ID, 32'h0, "ID write ignored");
        write_ok(A_CAP, 32'h0, "CAP write ignored");
        write_ok(A_STATUS, 32'hFFFFFFFF, "STATUS write ignored");
        write_ok(A_DBG_DATA, 32'hFFFFFFFF, "DBG_DATA write ignored");
        read_expect(A_ID, 32'h43534931, "ID unchanged");
        read_expect(A_STATUS, {16'd0, m_reports, 8'd0}, "STATUS unchanged");

        // ---- pipelined transfers
        group("pipelined transfers");
        q_sel[0] = 1; q_trans[0] = 2'b10; q_write[0] = 1; q_addr[0] = A_DBG_ADDR; q_size[0] = 2; q_wdata[0] = 32'h00000155;
        q_sel[1] = 1; q_trans[1] = 2'b10; q_write[1] = 0; q_addr[1] = A_DBG_ADDR; q_size[1] = 2; q_wdata[1] = 0;
        q_sel[2] = 1; q_trans[2] = 2'b10; q_write[2] = 1; q_addr[2] = A_DBG_ADDR; q_size[2] = 0; q_wdata[2] = 32'h0;
        q_sel[3] = 1; q_trans[3] = 2'b11; q_write[3] = 0; q_addr[3] = A_DBG_ADDR; q_size[3] = 2; q_wdata[3] = 0;
        q_sel[4] = 1; q_trans[4] = 2'b00; q_write[4] = 1; q_addr[4] = A_DBG_ADDR; q_size[4] = 2; q_wdata[4] = 32'h77;
        q_sel[5] = 0; q_trans[5] = 2'b10; q_write[5] = 1; q_addr[5] = A_DBG_ADDR; q_size[5] = 2; q_wdata[5] = 32'h77;
        q_sel[6] = 1; q_trans[6] = 2'b01; q_write[6] = 1; q_addr[6] = A_DBG_ADDR; q_size[6] = 2; q_wdata[6] = 32'h77;
        q_sel[7] = 1; q_trans[7] = 2'b10; q_write[7] = 0; q_addr[7] = 12'h040; q_size[7] = 2; q_wdata[7] = 0;
        q_sel[8] = 1; q_trans[8] = 2'b10; q_write[8] = 0; q_addr[8] = A_DBG_ADDR; q_size[8] = 2; q_wdata[8] = 0;
        ahb_run(9, 1);
        $display("      wait states of a write, then a read right behind it: %0d, %0d", r_waits[0], r_waits[1]);
        check(r_status[0] == ST_OKAY, "pipelined write");
        check(r_status[1] == ST_OKAY && r_rdata[1] == 32'h155, "pipelined read after write");
        check(r_status[2] == ST_ERROR, "pipelined byte write refused");
        check(r_status[3] == ST_OKAY && r_rdata[3] == 32'h155, "SEQ read after an ERROR");
        check(r_status[4] == ST_NONE && r_status[5] == ST_NONE && r_status[6] == ST_NONE,
              "IDLE, unselected and BUSY cycles ignored");
        check(r_status[7] == ST_ERROR, "pipelined unmapped read refused");
        check(r_status[8] == ST_OKAY && r_rdata[8] == 32'h155, "read after IDLE, BUSY and ERROR");

        // ---- fabric reset in traffic
        group("hresetn alone in mid-traffic");
        write_ok(A_CTRL, 32'h1, "CTRL RUN cfg_kept fabric reset");
        write_ok(A_CFG, 32'h00050248, "CFG cfg_kept fabric reset");
        abandoned_count = 0;
        for (index = 0; index < 24; index = index + 1) begin
            fork
                random_traffic(12);
                begin
                    #({$random(seed)} % 90000 + 1000);
                    pulse_hresetn;
                end
            join
            for (offset = 0; offset < 12; offset = offset + 1)
                if (r_status[offset] == ST_ABANDONED)
                    abandoned_count = abandoned_count + 1;
            settle;
            access(1'b0, A_ID, 3'd2, 0);
            check(st == ST_OKAY && rd == 32'h43534931, "fabric answers after hresetn");
        end
        $display("      %0d transfers abandoned by hresetn", abandoned_count);
        check(abandoned_count > 0, "hresetn hit transfers in flight");

        // engine side survives a fabric reset
        write_ok(A_CTRL, 32'h1, "CTRL RUN set");
        saved = ok_answers;
        pulse_hresetn;
        settle;
        check(ctrl_run === 1'b1 && rst === 1'b0, "engine registers kept through hresetn");

        // ---- early address phase
        group("address phase in the first cycle after hresetn rises");
        for (offset = 0; offset < 2; offset = offset + 1) begin
            hresetn = 1'b0;
            #(40000);
            @(posedge hclk);
            #(DRIVE);
            saved = ok_answers;
            hresetn = 1'b1;
            q_sel[0] = 1; q_trans[0] = 2'b10; q_write[0] = offset; q_addr[0] = A_CTRL; q_size[0] = 2; q_wdata[0] = 32'h0;
            ahb_run(1, 0);
            check(r_status[0] == ST_ERROR, "early address phase ends with ERROR");
            check(r_waits[0] >= 2, "early address phase held with wait states");
            check(ok_answers == saved && ctrl_run === 1'b1, "early address phase changes nothing");
            read_expect(A_CTRL, 32'h1, "CTRL after early address phase");
        end

        // ---- core reset alone
        group("rst_n alone with accesses before, during and after");
        write_ok(A_CFG, 32'h00030204, "CFG cfg_kept core reset");
        write_ok(A_DBG_ADDR, 32'h00000321, "DBG_ADDR cfg_kept core reset");
        fork
            pulse_rst_n;
            begin
                #(15000);
                error_expect(1'b0, A_CFG, 3'd2, 0, "read during core reset refused");
                error_expect(1'b1, A_CTRL, 3'd2, 32'h3, "write during core reset refused");
            end
        join
        check(ctrl_run === 1'b0, "write during core reset not performed");

        // start an access at each ns after the release
        okay_count = 0;
        error_count = 0;
        for (index = 0; index < 24; index = index + 1) begin
            write_ok(A_CFG, 32'h00030204, "CFG before core reset");
            pulse_rst_n;
            #(index * 1000);
            access(1'b0, A_CFG, 3'd2, 0);
            if (st == ST_OKAY) begin
                okay_count = okay_count + 1;
                check(rd == 32'h00080101, "CFG back to its reset value after core reset");
            end else begin
                error_count = error_count + 1;
                check(st == ST_ERROR, "access right after core reset ends OKAY or ERROR");
            end
        end
        $display("      accesses started 0 to 23 ns after the release: %0d ERROR, %0d OKAY", error_count, okay_count);
        check(okay_count > 0, "fabric answers after the core reset");
        read_expect(A_CTRL, 32'h0, "CTRL reset by core reset");
        read_expect(A_DBG_ADDR, 32'h0, "DBG_ADDR reset by core reset");
        check(cfg_n4 == 1 && cfg_k0 == 8 && !ctrl_run, "engine outputs reset by core reset");

        // ---- reset in every cycle of one bridged write and one bridged read
        group("reset swept over one bridged write and one bridged read");
        for (index = 0; index < 6; index = index + 1) begin
            okay_count = 0;
            error_count = 0;
            abandoned_count = 0;
            for (offset = 0; offset < (index / 2 == 0 ? 32 : 10); offset = offset + 1) begin
                write_ok(A_CFG, 32'h00020202 + ((offset % 30) << 16), "sweep setup");
                errors_before = consistency_errors;
                saved = ok_answers;
                fork
                    access(index % 2 == 0, A_CFG, 3'd2, index % 2 == 0 ? 32'h00040104 : 32'h0);
                    begin
                        @(posedge hclk);
                        if (index / 2 == 0)
                            #(DRIVE + offset * 1000);
                        else
                            #(DRIVE + offset * 4000);
                        if (index / 2 == 0)
                            pulse_rst_n;
                        else if (index / 2 == 1)
                            pulse_hresetn;
                        else
                            fork
                                pulse_rst_n;
                                pulse_hresetn;
                            join
                    end
                join
                settle;
                settle;
                if (st == ST_OKAY)
                    okay_count = okay_count + 1;
                if (st == ST_ERROR)
                    error_count = error_count + 1;
                if (st == ST_ABANDONED)
                    abandoned_count = abandoned_count + 1;
                check(consistency_errors == errors_before, "each access OKAY and performed or ERROR and not");
                check(st != ST_ABANDONED || ok_answers - saved <= 1, "an abandoned access is performed at most once");
                if (index % 2 == 0 && st == ST_ABANDONED) begin
                    if (index / 2 == 1 && ok_answers - saved == 1)
                        read_expect(A_CFG, 32'h00040104, "abandoned write that was performed");
                    if (index / 2 == 1 && ok_answers == saved)
                        read_expect(A_CFG, 32'h00020202 + ((offset % 30) << 16), "abandoned write not performed");
                end
                if (index / 2 != 1) begin
                    read_expect(A_CFG, 32'h00080101, "CFG reset after the sweep step");
                end
            end
            $display("      %0s %0s: %0d OKAY, %0d ERROR, %0d abandoned",
                     index / 2 == 0 ? "rst_n" : (index / 2 == 1 ? "hresetn" : "both"),
                     index % 2 == 0 ? "write" : "read", okay_count, error_count, abandoned_count);
        end

        // ---- both resets from random states
        group("both resets at 40 ns from random states");
        for (index = 0; index < 24; index = index + 1) begin
            dbg_latency = 1 + {$random(seed)} % 6;
            fork
                random_traffic(10);
                begin
                    #({$random(seed)} % 60000 + 1000);
                    fork
                        pulse_rst_n;
                        begin
                            #({$random(seed)} % 3000);
                            pulse_hresetn;
                        end
                    join
                end
                begin
                    #({$random(seed)} % 100000);
                    eng_busy = $random(seed);
                    report_pulse;
                    eng_busy = 1'b0;
                end
            join
            settle;
            settle;
            read_expect(A_CFG, 32'h00080101, "CFG reset after both resets");
            read_expect(A_CTRL, 32'h0, "CTRL reset after both resets");
            read_expect(A_IRQ, {31'd0, m_irq_done}, "IRQ after both resets");
        end

        // ---- abandoned debug read
        group("abandoned debug read then a status read");
        write_ok(A_DBG_ADDR, 32'h000032AB, "DBG_ADDR memory 2");
        for (index = 0; index < 2; index = index + 1) begin
            if (index == 0)
                stall_bb = 1'b1;
            else
                stall_cc = 1'b1;
            if (index == 1)
                write_ok(A_DBG_ADDR, 32'h000015CD, "DBG_ADDR memory 5");
            saved = ok_answers;
            fork
                access(1'b0, A_DBG_DATA, 3'd2, 0);
                begin
                    wait (dbg_bb_req === 1'b1 || dbg_cc_req === 1'b1);
                    clk_cycles(6);
                    pulse_hresetn;
                end
            join
            check(st == ST_ABANDONED, "debug read abandoned by hresetn");
            check(!dbg_bb_req && !dbg_cc_req, "debug request dropped");
            check(ok_answers == saved, "abandoned debug read not answered");
            stall_bb = 1'b0;
            stall_cc = 1'b0;
            settle;
            read_expect(A_STATUS, {16'd0, m_reports, 8'd0}, "status read after abandoned debug read");
            if (index == 0)
                read_expect(A_DBG_DATA, dbg_pattern(2, 8'hAB, 3), "debug read after abandoned one");
            else
                read_expect(A_DBG_DATA, dbg_pattern(5, 8'hCD, 1), "debug read after abandoned one");
        end

        // ---- checks gathered over the whole run
        group("bus checks over the run");
        check(shape_errors == 0, "ERROR response always two cycles");
        check(reset_response_errors == 0, "hreadyout high and hresp OKAY while hresetn is low");
        check(irq_errors == 0, "irq low while the fabric is in reset");
        check(consistency_errors == 0, "responses agree with the register file answers");
        check(model_errors == 0, "register file answers match the model");
        check(output_errors == 0, "engine outputs match the model every cycle");
        if (shape_errors + reset_response_errors + irq_errors + consistency_errors + model_errors + output_errors != 0)
            $display("      shape %0d, reset response %0d, irq %0d, consistency %0d, model %0d, outputs %0d",
                     shape_errors, reset_response_errors, irq_errors, consistency_errors, model_errors, output_errors);

        // ---- reset synchronizer
        group("reset synchronizer");
        for (index = 0; index < 20; index = index + 1) begin
            rs_rst_n = 1'b1;
            clk_cycles(5);
            check(rs_rst === 1'b0, "reset released");
            #({$random(seed)} % 1000);
            rs_rst_n = 1'b0;
            edges = 0;
            while (rs_rst !== 1'b1 && edges < 5) begin
                @(posedge clk);
                edges = edges + 1;
                #1;
            end
            check(edges <= 3, "rst high within three clk edges");
        end
        rs_test_mode = 1'b1;
        rs_rst_n = 1'b1;
        #1;
        check(rs_rst === 1'b0, "test mode follows the pin when high");
        check(rs_rst_sync === 1'b1, "registered reset ignores the test-mode bypass");
        clk_cycles(2);
        #1;
        check(rs_rst_sync === 1'b0, "registered reset follows the pin through both flops in test mode");
        rs_rst_n = 1'b0;
        #1;
        check(rs_rst === 1'b1, "test mode follows the pin when low");
        check(rs_rst_sync === 1'b0, "registered reset holds until the clock in test mode");
        clk_cycles(2);
        #1;
        check(rs_rst_sync === 1'b1, "registered reset rises through both flops in test mode");
        rs_test_mode = 1'b0;

        // ---- synchronizer
        group("synchronizer");
        for (index = 0; index < 8; index = index + 1) begin
            @(posedge hclk);
            #(DRIVE);
            sync_d = ~sync_d;
            @(posedge hclk);
            #1;
            check(sync_q !== sync_d, "not through after one edge");
            @(posedge hclk);
            #1;
            check(sync_q === sync_d, "through after two edges");
        end

        // ---- clock gate
        group("clock gate");
        gate_enable = 1'b0;
        clk_cycles(3);
        saved = gclk_edges;
        clk_cycles(20);
        check(gclk_edges == saved, "gated clock stopped");
        for (index = 0; index < 40; index = index + 1) begin
            #({$random(seed)} % 3000);
            gate_enable = ~gate_enable;
        end
        gate_enable = 1'b1;
        clk_cycles(2);
        saved = gclk_edges;
        clk_cycles(20);
        check(gclk_edges == saved + 20, "gated clock runs when enabled");
        gate_enable = 1'b0;
        gate_test_enable = 1'b1;
        clk_cycles(2);
        saved = gclk_edges;
        clk_cycles(20);
        check(gclk_edges == saved + 20, "test enable runs the clock");
        check(gclk_glitches == 0, "no narrow gated pulses");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Give up on a hung bench
    initial begin
        #(2000000000);
        $display("FAIL  time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
