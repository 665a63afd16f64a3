// Ingest unit testbench

module csi_ingest_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer seed;
    integer errors;
    integer cycle;

    task fail;
        input [8*48-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d %0s", cycle, what);
        end
    endtask

    reg          rst;
    reg          chest_valid;
    wire         chest_ready;
    reg  [255:0] chest_data;
    reg  [11:0]  chest_tag;
    reg          wt_valid;
    wire         wt_ready;
    reg  [127:0] wt_data;
    reg          wt_last;
    reg          chest_allow;
    reg          wt_allow;
    wire         snap_wr_en;
    wire [2:0]   snap_wr_bank;
    wire [7:0]   snap_wr_addr;
    wire [255:0] snap_wr_data;
    wire         wt_wr_en;
    wire [7:0]   wt_wr_addr;
    wire [127:0] wt_wr_data;
    wire         last_taken;
    wire         last_written;
    wire         wt_set_done;

    csi_ingest u_ingest (
        .clk          (clk),
        .rst          (rst),
        .chest_valid  (chest_valid),
        .chest_ready  (chest_ready),
        .chest_data   (chest_data),
        .chest_tag    (chest_tag),
        .wt_valid     (wt_valid),
        .wt_ready     (wt_ready),
        .wt_data      (wt_data),
        .wt_last      (wt_last),
        .chest_allow  (chest_allow),
        .wt_allow     (wt_allow),
        .snap_wr_en   (snap_wr_en),
        .snap_wr_bank (snap_wr_bank),
        .snap_wr_addr (snap_wr_addr),
        .snap_wr_data (snap_wr_data),
        .wt_wr_en     (wt_wr_en),
        .wt_wr_addr   (wt_wr_addr),
        .wt_wr_data   (wt_wr_data),
        .last_taken   (last_taken),
        .last_written (last_written),
        .wt_set_done  (wt_set_done)
    );

    // ------------------------------------------------------------------
    // Scoreboards of accepted words, in order
    // ------------------------------------------------------------------

    reg [255:0] chest_queue_data [0:4095];
    reg [11:0]  chest_queue_tag [0:4095];
    reg [31:0]  chest_queue_gen [0:4095];
    integer     chest_head;
    integer     chest_tail;
    reg [127:0] wt_queue_data [0:4095];
    reg [7:0]   wt_queue_addr [0:4095];
    reg         wt_queue_last [0:4095];
    reg [31:0]  wt_queue_gen [0:4095];
    integer     wt_head;
    integer     wt_tail;

    // generation of the next accepted word, raised after each last word
    integer chest_gen;
    integer wt_gen;
    reg [7:0] wt_expect_addr;

    // set after a last word until allow has fallen and risen again
    reg     chest_frozen;
    reg     chest_fell;
    integer chest_frozen_gen;
    reg     wt_frozen;
    reg     wt_fell;
    reg     wt_last_pending;
    reg     wt_last_seen;
    integer wt_frozen_gen;

    // recent history, index 1 is the previous cycle
    reg [3:1] chest_allow_seen;
    reg [3:1] wt_allow_seen;
    reg [3:1] rst_seen;
    reg       expect_last_taken;

    // statistics
    integer chest_accepted;
    integer chest_written;
    integer wt_accepted;
    integer wt_written;
    integer words_after_last;
    integer weights_after_last;
    integer reports;
    integer sets;
    integer resets;

    // ------------------------------------------------------------------
    // Monitor, on pre-edge values
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        cycle = cycle + 1;

        // reset: outputs quiet from the cycle after the first reset edge
        if (cycle > 2 && rst_seen[1]) begin
            if (chest_ready !== 1'b0 || wt_ready !== 1'b0)
                fail("ready high in reset");
            if (snap_wr_en !== 1'b0 || wt_wr_en !== 1'b0)
                fail("write in reset");
            if (last_taken !== 1'b0 || last_written !== 1'b0 || wt_set_done !== 1'b0)
                fail("pulse in reset");
        end

        // control outputs are never unknown after the first reset
        if (cycle > 2 && ((^{chest_ready, wt_ready, snap_wr_en, wt_wr_en, last_taken, last_written, wt_set_done}) === 1'bx))
            fail("unknown control output");

        // ready follows allow one cycle later
        if (chest_ready === 1'b1 && !chest_allow_seen[1])
            fail("chest_ready without chest_allow");
        if (wt_ready === 1'b1 && !wt_allow_seen[1])
            fail("wt_ready without wt_allow");

        // ready stays low after a last word until allow rises again
        if (chest_frozen && chest_ready === 1'b1)
            fail("chest_ready high after last");
        if (wt_frozen && wt_ready === 1'b1)
            fail("wt_ready high after wt_last");

        // ready comes back when allowed
        if (!chest_frozen && (&chest_allow_seen) && !(|rst_seen) && chest_ready !== 1'b1)
            fail("chest_ready low while allowed");
        if (!wt_frozen && (&wt_allow_seen) && !(|rst_seen) && wt_ready !== 1'b1)
            fail("wt_ready low while allowed");

        // last_taken marks the cycle after a last word was accepted
        if (cycle > 2 && last_taken !== expect_last_taken)
            fail("last_taken wrong");

        // snapshot writes
        if (snap_wr_en === 1'b1) begin
            if (chest_head == chest_tail) begin
                fail("snapshot write without a word");
            end else begin
                if (snap_wr_bank !== chest_queue_tag[chest_head][10:8] || snap_wr_addr !== chest_queue_tag[chest_head][7:0])
                    fail("snapshot write address wrong");
                if (snap_wr_data !== chest_queue_data[chest_head])
                    fail("snapshot write data wrong");
                if (last_written !== chest_queue_tag[chest_head][11])
                    fail("last_written wrong");
                if (chest_frozen && chest_queue_gen[chest_head] > chest_frozen_gen)
                    fail("next report written before allow rose");
                chest_head = (chest_head + 1) % 4096;
                chest_written = chest_written + 1;
            end
        end else if (cycle > 2 && last_written !== 1'b0) begin
            fail("last_written without a write");
        end

        // weight writes
        if (wt_wr_en === 1'b1) begin
            if (wt_head == wt_tail) begin
                fail("weight write without a word");
            end else begin
                if (wt_wr_addr !== wt_queue_addr[wt_head])
                    fail("weight write address wrong");
                if (wt_wr_data !== wt_queue_data[wt_head])
                    fail("weight write data wrong");
                if (wt_set_done !== wt_queue_last[wt_head])
                    fail("wt_set_done wrong");
                if (wt_frozen && wt_queue_gen[wt_head] > wt_frozen_gen)
                    fail("next weight set written before allow rose");
                wt_head = (wt_head + 1) % 4096;
                wt_written = wt_written + 1;
            end
        end else if (cycle > 2 && wt_set_done !== 1'b0) begin
            fail("wt_set_done without a write");
        end

        // release the freeze once allow has fallen and risen
        if (chest_frozen) begin
            if (!chest_allow)
                chest_fell = 1'b1;
            else if (chest_fell)
                chest_frozen = 1'b0;
        end
        if (wt_frozen) begin
            if (!wt_allow)
                wt_fell = 1'b1;
            else if (wt_fell)
                wt_frozen = 1'b0;
        end
        if (last_taken === 1'b1) begin
            chest_frozen = 1'b1;
            chest_fell = 1'b0;
            chest_frozen_gen = chest_gen - 1;
        end
        wt_last_seen = wt_last_pending;
        wt_last_pending = 1'b0;
        if (wt_last_seen) begin
            wt_frozen = 1'b1;
            wt_fell = 1'b0;
            wt_frozen_gen = wt_gen - 1;
        end

        // accepted words
        expect_last_taken = 1'b0;
        if (rst) begin
            chest_head = chest_tail;
            wt_head = wt_tail;
            wt_expect_addr = 8'd0;
            chest_frozen = 1'b0;
            wt_frozen = 1'b0;
            wt_last_pending = 1'b0;
        end else begin
            if (chest_valid && chest_ready) begin
                chest_queue_data[chest_tail] = chest_data;
                chest_queue_tag[chest_tail] = chest_tag;
                chest_queue_gen[chest_tail] = chest_gen;
                chest_tail = (chest_tail + 1) % 4096;
                chest_accepted = chest_accepted + 1;
                if (last_taken === 1'b1)
                    words_after_last = words_after_last + 1;
                if (chest_tag[11]) begin
                    expect_last_taken = 1'b1;
                    chest_gen = chest_gen + 1;
                    chest_frozen = 1'b1;
                    chest_fell = 1'b0;
                    chest_frozen_gen = chest_gen - 1;
                end
            end
            if (wt_valid && wt_ready) begin
                wt_queue_data[wt_tail] = wt_data;
                wt_queue_addr[wt_tail] = wt_expect_addr;
                wt_queue_last[wt_tail] = wt_last;
                wt_queue_gen[wt_tail] = wt_gen;
                wt_tail = (wt_tail + 1) % 4096;
                wt_accepted = wt_accepted + 1;
                if (wt_last_seen)
                    weights_after_last = weights_after_last + 1;
                if (wt_last) begin
                    wt_expect_addr = 8'd0;
                    wt_last_pending = 1'b1;
                    wt_gen = wt_gen + 1;
                    wt_frozen = 1'b1;
                    wt_fell = 1'b0;
                    wt_frozen_gen = wt_gen - 1;
                end else begin
                    wt_expect_addr = wt_expect_addr + 8'd1;
                end
            end
        end

        chest_allow_seen = {chest_allow_seen[2:1], chest_allow};
        wt_allow_seen = {wt_allow_seen[2:1], wt_allow};
        rst_seen = {rst_seen[2:1], rst};
    end

    // ------------------------------------------------------------------
    // Sequencer model: drop allow on last_taken and wt_set_done
    // ------------------------------------------------------------------

    reg     run;
    integer chest_busy;
    integer wt_busy;

    always @(posedge clk) begin
        if (rst) begin
            chest_allow <= 1'b0;
            wt_allow <= 1'b0;
            chest_busy = 0;
            wt_busy = 0;
        end else begin
            if (last_taken) begin
                chest_busy = 2 + ($random(seed) & 31);
                chest_allow <= 1'b0;
            end else if (chest_busy > 0) begin
                chest_busy = chest_busy - 1;
                chest_allow <= 1'b0;
            end else begin
                chest_allow <= run;
            end

            if (wt_set_done) begin
                wt_busy = 2 + ($random(seed) & 63);
                wt_allow <= 1'b0;
            end else if (wt_busy > 0) begin
                wt_busy = wt_busy - 1;
                wt_allow <= 1'b0;
            end else begin
                wt_allow <= run;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sources, driven at the falling edge
    // ------------------------------------------------------------------

    reg     chest_active;
    reg     wt_active;
    integer chest_left;
    integer wt_left;
    integer chest_rate;
    integer wt_rate;
    reg     chest_fired;
    reg     wt_fired;
    reg     restart;

    always @(posedge clk) begin
        chest_fired = chest_valid & chest_ready;
        wt_fired = wt_valid & wt_ready;
    end

    task chest_next;
        begin
            if (chest_left == 0) begin
                chest_left = 1 + ($random(seed) & 31);
                reports = reports + 1;
            end
            chest_data = {$random(seed), $random(seed), $random(seed), $random(seed),
                          $random(seed), $random(seed), $random(seed), $random(seed)};
            chest_tag[10:0] = $random(seed);
            chest_tag[11] = (chest_left == 1);
            chest_left = chest_left - 1;
        end
    endtask

    task wt_next;
        begin
            if (wt_left == 0) begin
                // one long set wraps the address
                wt_left = (sets == 3) ? 300 : 1 + ($random(seed) & 63);
                sets = sets + 1;
            end
            wt_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            wt_last = (wt_left == 1);
            wt_left = wt_left - 1;
        end
    endtask

    always @(negedge clk) begin
        if (restart) begin
            // sources restart at the beginning of a set after a reset
            chest_left = 0;
            wt_left = 0;
            chest_next;
            wt_next;
            restart = 1'b0;
        end else begin
            if (chest_fired)
                chest_next;
            if (wt_fired)
                wt_next;
        end
        chest_fired = 1'b0;
        wt_fired = 1'b0;
        chest_valid = chest_active && (($random(seed) & 15) < chest_rate);
        wt_valid = wt_active && (($random(seed) & 15) < wt_rate);
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    task reset_core;
        input integer length;
        begin
            @(negedge clk);
            rst = 1'b1;
            resets = resets + 1;
            repeat (length) @(negedge clk);
            rst = 1'b0;
            restart = 1'b1;
        end
    endtask

    integer phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("csi_ingest_tb: seed %0d", seed);
        errors = 0;
        cycle = 0;
        chest_head = 0;
        chest_tail = 0;
        wt_head = 0;
        wt_tail = 0;
        chest_gen = 0;
        wt_gen = 0;
        wt_expect_addr = 8'd0;
        chest_frozen = 1'b0;
        chest_fell = 1'b0;
        wt_frozen = 1'b0;
        wt_fell = 1'b0;
        wt_last_pending = 1'b0;
        chest_allow_seen = 3'b000;
        wt_allow_seen = 3'b000;
        rst_seen = 3'b111;
        expect_last_taken = 1'b0;
        chest_accepted = 0;
        chest_written = 0;
        wt_accepted = 0;
        wt_written = 0;
        words_after_last = 0;
        weights_after_last = 0;
        reports = 0;
        sets = 0;
        resets = 0;
        chest_left = 0;
        wt_left = 0;
        chest_fired = 1'b0;
        wt_fired = 1'b0;
        restart = 1'b0;
        chest_active = 1'b0;
        wt_active = 1'b0;
        chest_rate = 16;
        wt_rate = 16;
        run = 1'b0;
        rst = 1'b1;
        chest_valid = 1'b0;
        wt_valid = 1'b0;
        resets = 1;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        restart = 1'b1;

        // both sources with and without gaps, run held
        for (phase = 0; phase < 4; phase = phase + 1) begin
            chest_rate = (phase == 0) ? 16 : (phase == 1) ? 12 : (phase == 2) ? 6 : 15;
            wt_rate = (phase == 0) ? 16 : (phase == 1) ? 8 : (phase == 2) ? 14 : 3;
            $display("phase %0d: valid rates %0d/16 and %0d/16", phase, chest_rate, wt_rate);
            chest_active = 1'b1;
            wt_active = 1'b1;
            run = 1'b1;
            repeat (3000) @(negedge clk);
        end

        // allow falls at random, as when run is cleared
        $display("phase 4: allow dropped at random");
        repeat (4000) begin
            @(negedge clk);
            if (($random(seed) & 63) == 0)
                run = ~run;
        end
        run = 1'b1;

        // core reset in mid-stream
        $display("phase 5: core reset in mid-stream");
        repeat (12) begin
            repeat (20 + ($random(seed) & 255)) @(negedge clk);
            reset_core(3 + ($random(seed) & 7));
        end
        repeat (500) @(negedge clk);

        // drain
        chest_active = 1'b0;
        wt_active = 1'b0;
        repeat (300) @(negedge clk);

        if (chest_head != chest_tail || wt_head != wt_tail)
            fail("accepted words never written");
        if (words_after_last != 0)
            fail("word accepted right after last");
        if (weights_after_last != 0)
            fail("weight accepted right after wt_last");
        $display("chest: %0d accepted, %0d written, %0d reports, %0d right after last",
                 chest_accepted, chest_written, reports, words_after_last);
        $display("weights: %0d accepted, %0d written, %0d sets, %0d right after wt_last",
                 wt_accepted, wt_written, sets, weights_after_last);
        $display("resets: %0d", resets);

        if (errors == 0)
            $display("PASS csi_ingest_tb");
        else
            $display("FAIL csi_ingest_tb errors=%0d", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL csi_ingest_tb timeout");
        $finish;
    end

endmodule
