// Packer unit testbench

module csi_packer_tb;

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

    reg         rst;
    reg         fld_valid;
    reg  [63:0] fld_bits;
    reg  [6:0]  fld_width;
    reg         fld_align;
    reg         fld_end;
    wire        fld_ready;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        rpt_last;
    reg         rpt_ready;
    wire        rpt_done;

    csi_packer u_packer (
        .clk       (clk),
        .rst       (rst),
        .fld_valid (fld_valid),
        .fld_bits  (fld_bits),
        .fld_width (fld_width),
        .fld_align (fld_align),
        .fld_end   (fld_end),
        .fld_ready (fld_ready),
        .rpt_valid (rpt_valid),
        .rpt_data  (rpt_data),
        .rpt_last  (rpt_last),
        .rpt_ready (rpt_ready),
        .rpt_done  (rpt_done)
    );

    // ------------------------------------------------------------------
    // Reference packer: bit by bit into a queue of expected words
    // ------------------------------------------------------------------

    reg [63:0] expect_data [0:4095];
    reg        expect_last [0:4095];
    integer    expect_head;
    integer    expect_tail;
    reg [63:0] ref_word;
    integer    ref_fill;

    task ref_push;
        input last;
        begin
            expect_data[expect_tail] = ref_word;
            expect_last[expect_tail] = last;
            expect_tail = (expect_tail + 1) % 4096;
            ref_word = 64'd0;
            ref_fill = 0;
        end
    endtask

    task ref_field;
        input [63:0] bits;
        input [6:0]  width;
        input        align;
        input        last;
        integer bit_index;
        begin
            if (align && ref_fill != 0)
                ref_push(1'b0);
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                ref_word[ref_fill] = bits[bit_index];
                ref_fill = ref_fill + 1;
                if (ref_fill == 64)
                    ref_push(1'b0);
            end
            if (last) begin
                if (ref_fill != 0)
                    ref_push(1'b1);
                else
                    expect_last[(expect_tail + 4095) % 4096] = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Monitor, on pre-edge values
    // ------------------------------------------------------------------

    reg        was_stalled;
    reg [63:0] stalled_data;
    reg        stalled_last;
    reg        expect_done;
    reg        rst_before;
    integer    words_taken;
    integer    reports_done;
    integer    fields_taken;
    integer    stall_cycles;
    integer    two_word_fields;
    integer    tail_before;

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (cycle > 2) begin
            if ((^{fld_ready, rpt_valid, rpt_last, rpt_done}) === 1'bx)
                fail("unknown control output");

            // reset clears the output from the next cycle
            if (rst_before && (rpt_valid !== 1'b0 || rpt_done !== 1'b0))
                fail("output active after reset");

            // a stalled word stays put
            if (was_stalled) begin
                if (rpt_valid !== 1'b1)
                    fail("rpt_valid dropped while stalled");
                else if (rpt_data !== stalled_data || rpt_last !== stalled_last)
                    fail("report word changed while stalled");
            end

            // fields are taken whenever the output is empty
            if (!rst_before && rpt_valid === 1'b0 && fld_ready !== 1'b1)
                fail("fld_ready low with an empty output");

            // rpt_done follows the word with rpt_last
            if (rpt_done !== expect_done)
                fail("rpt_done wrong");
        end

        expect_done = 1'b0;
        was_stalled = 1'b0;
        if (rpt_valid === 1'b1 && rpt_ready) begin
            if (expect_head == expect_tail) begin
                fail("report word not expected");
            end else begin
                if (rpt_data !== expect_data[expect_head])
                    fail("report data wrong");
                if (rpt_last !== expect_last[expect_head])
                    fail("rpt_last wrong");
                expect_head = (expect_head + 1) % 4096;
            end
            words_taken = words_taken + 1;
            if (rpt_last === 1'b1) begin
                expect_done = ~rst;
                reports_done = reports_done + 1;
            end
        end else if (rpt_valid === 1'b1) begin
            was_stalled = ~rst;
            stalled_data = rpt_data;
            stalled_last = rpt_last;
            stall_cycles = stall_cycles + 1;
        end

        if (rst) begin
            expect_head = expect_tail;
            ref_word = 64'd0;
            ref_fill = 0;
        end else if (fld_valid && fld_ready === 1'b1) begin
            tail_before = expect_tail;
            ref_field(fld_bits, fld_width, fld_align, fld_end);
            if ((expect_tail + 4096 - tail_before) % 4096 == 2)
                two_word_fields = two_word_fields + 1;
            fields_taken = fields_taken + 1;
        end
        rst_before = rst;
    end

    // ------------------------------------------------------------------
    // Field source and report sink, driven at the falling edge
    // ------------------------------------------------------------------

    integer fields_left;
    integer field_rate;
    integer ready_rate;
    reg     source_active;
    reg     field_fired;
    reg     restart;
    integer reports_started;

    always @(posedge clk) begin
        field_fired = fld_valid & fld_ready;
    end

    task next_field;
        integer pick;
        begin
            if (fields_left == 0) begin
                fields_left = 1 + ($random(seed) & 31);
                reports_started = reports_started + 1;
            end
            pick = $random(seed) & 7;
            if (pick == 0)
                fld_width = 64;
            else if (pick == 1)
                fld_width = 1 + ($random(seed) & 7);
            else
                fld_width = 1 + (($random(seed) & 32'h7fffffff) % 64);
            fld_bits = {$random(seed), $random(seed)};
            // clear the bits above the width in half the fields
            if ($random(seed) & 1)
                fld_bits = fld_bits & ~({64{1'b1}} << fld_width);
            fld_align = (($random(seed) & 7) == 0);
            fld_end = (fields_left == 1);
            fields_left = fields_left - 1;
        end
    endtask

    always @(negedge clk) begin
        if (restart) begin
            fields_left = 0;
            next_field;
            restart = 1'b0;
        end else if (field_fired) begin
            next_field;
        end
        field_fired = 1'b0;
        fld_valid = source_active && (($random(seed) & 15) < field_rate);
        rpt_ready = (($random(seed) & 15) < ready_rate);
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    integer phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("csi_packer_tb: seed %0d", seed);
        errors = 0;
        cycle = 0;
        expect_head = 0;
        expect_tail = 0;
        ref_word = 64'd0;
        ref_fill = 0;
        was_stalled = 1'b0;
        expect_done = 1'b0;
        rst_before = 1'b1;
        words_taken = 0;
        reports_done = 0;
        reports_started = 0;
        fields_taken = 0;
        stall_cycles = 0;
        two_word_fields = 0;
        fields_left = 0;
        field_fired = 1'b0;
        restart = 1'b0;
        source_active = 1'b0;
        field_rate = 16;
        ready_rate = 16;
        fld_valid = 1'b0;
        rpt_ready = 1'b0;
        rst = 1'b1;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        restart = 1'b1;
        source_active = 1'b1;

        for (phase = 0; phase < 5; phase = phase + 1) begin
            field_rate = (phase == 0) ? 16 : (phase == 1) ? 10 : (phase == 2) ? 16 : (phase == 3) ? 4 : 12;
            ready_rate = (phase == 0) ? 16 : (phase == 1) ? 8 : (phase == 2) ? 2 : (phase == 3) ? 16 : 12;
            $display("phase %0d: field rate %0d/16, ready rate %0d/16", phase, field_rate, ready_rate);
            repeat (6000) @(negedge clk);
        end

        // rpt_ready held low for a long time
        $display("phase 5: long stalls");
        repeat (20) begin
            ready_rate = 0;
            repeat (50 + ($random(seed) & 127)) @(negedge clk);
            ready_rate = 16;
            repeat (50) @(negedge clk);
        end

        // core reset in mid-report
        $display("phase 6: core reset in mid-report");
        ready_rate = 12;
        repeat (15) begin
            repeat (10 + ($random(seed) & 127)) @(negedge clk);
            @(negedge clk);
            rst = 1'b1;
            repeat (1 + ($random(seed) & 3)) @(negedge clk);
            rst = 1'b0;
            restart = 1'b1;
        end
        repeat (500) @(negedge clk);

        // drain
        source_active = 1'b0;
        ready_rate = 16;
        repeat (100) @(negedge clk);
        if (expect_head != expect_tail)
            fail("expected words never sent");
        if (two_word_fields < 20)
            fail("too few fields that complete two words");

        $display("%0d fields, %0d words, %0d reports sent, %0d fields completing two words, %0d stall cycles",
                 fields_taken, words_taken, reports_done, two_word_fields, stall_cycles);
        if (errors == 0)
            $display("PASS csi_packer_tb");
        else
            $display("FAIL csi_packer_tb errors=%0d", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL csi_packer_tb timeout");
        $finish;
    end

endmodule
