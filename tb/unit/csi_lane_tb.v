// Lane unit testbench

module csi_lane_tb;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          op_valid = 1'b0;
    reg  [255:0] op_data = 256'd0;
    reg  [47:0]  op_phase = 48'd0;
    reg          op_y_first = 1'b0;
    reg          op_y_last = 1'b0;
    reg          op_e_first = 1'b0;
    reg          op_e_last = 1'b0;
    reg          op_shift = 1'b0;
    wire         y_valid;
    wire [31:0]  y_data;
    wire         e_valid;
    wire [31:0]  e_data;

    csi_lane dut (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (op_valid),
        .op_data    (op_data),
        .op_phase   (op_phase),
        .op_y_first (op_y_first),
        .op_y_last  (op_y_last),
        .op_e_first (op_e_first),
        .op_e_last  (op_e_last),
        .op_shift   (op_shift),
        .y_valid    (y_valid),
        .y_data     (y_data),
        .e_valid    (e_valid),
        .e_data     (e_data)
    );

    always #1 clk = ~clk;

    // Count cycles at every rising edge
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Build the reference twiddles from the formula
    integer cosine_table [0:31];
    integer index;
    real    angle;

    initial begin
        for (index = 0; index < 32; index = index + 1) begin
            angle = 511.0 * $cos(2.0 * 3.14159265358979 * index / 32.0);
            if (angle >= 0.0)
                cosine_table[index] = $rtoi(angle + 0.5);
            else
                cosine_table[index] = -$rtoi(-angle + 0.5);
        end
        if ($test$plusargs("bad_twiddle")) begin
            cosine_table[3] = 426;
            $display("lane: reference uses a wrong twiddle C[3] = 426");
        end
    end

    // Keep the expected outputs by cycle modulo 64
    reg        expect_y [0:63];
    reg [31:0] expect_y_data [0:63];
    reg        expect_e [0:63];
    reg [31:0] expect_e_data [0:63];

    initial begin
        for (index = 0; index < 64; index = index + 1) begin
            expect_y[index] = 1'b0;
            expect_e[index] = 1'b0;
        end
    end

    integer passed = 0;
    integer failed = 0;
    integer y_seen = 0;
    integer e_seen = 0;

    // Hold the reference accumulators
    reg signed [63:0] ref_real;
    reg signed [63:0] ref_imag;
    reg               ref_energy_start;
    reg        [31:0] ref_energy;
    reg        [31:0] last_y;

    function [15:0] ref_saturate;
        input signed [63:0] value;
        input               shift;
        reg   signed [63:0] shifted;
        begin
            shifted = shift ? (value >>> 14) : (value >>> 13);
            if (shifted > 64'sd32767)
                ref_saturate = 16'h7fff;
            else if (shifted < -64'sd32768)
                ref_saturate = 16'h8000;
            else
                ref_saturate = shifted[15:0];
        end
    endfunction

    // Compare the outputs of the current cycle
    task check_outputs;
        integer slot;
        begin
            slot = cycle % 64;
            if (y_valid !== expect_y[slot]) begin
                failed = failed + 1;
                $display("lane: FAIL cycle %0d y_valid %b, expected %b", cycle, y_valid, expect_y[slot]);
            end else if (expect_y[slot]) begin
                if (y_data !== expect_y_data[slot]) begin
                    failed = failed + 1;
                    $display("lane: FAIL cycle %0d y_data %h, expected %h", cycle, y_data, expect_y_data[slot]);
                end else begin
                    passed = passed + 1;
                end
            end
            if (e_valid !== expect_e[slot]) begin
                failed = failed + 1;
                $display("lane: FAIL cycle %0d e_valid %b, expected %b", cycle, e_valid, expect_e[slot]);
            end else if (expect_e[slot]) begin
                if (e_data !== expect_e_data[slot]) begin
                    failed = failed + 1;
                    $display("lane: FAIL cycle %0d e_data %h, expected %h", cycle, e_data, expect_e_data[slot]);
                end else begin
                    passed = passed + 1;
                end
            end
            expect_y[slot] = 1'b0;
            expect_e[slot] = 1'b0;
        end
    endtask

    // Apply the formulas to the word presented in this cycle
    task reference_word;
        integer           slot;
        integer           phase;
        reg signed [63:0] sample_real;
        reg signed [63:0] sample_imag;
        reg signed [63:0] cosine;
        reg signed [63:0] sine;
        reg signed [63:0] word_real;
        reg signed [63:0] word_imag;
        reg signed [63:0] square;
        reg        [15:0] yq_real;
        reg        [15:0] yq_imag;
        reg        [31:0] energy;
        begin
            word_real = 0;
            word_imag = 0;
            for (slot = 0; slot < 8; slot = slot + 1) begin
                phase = op_phase[6*slot +: 6];
                if (phase < 32) begin
                    sample_real = $signed(op_data[32*slot +: 16]);
                    sample_imag = $signed(op_data[32*slot+16 +: 16]);
                    cosine = cosine_table[phase];
                    sine = cosine_table[(phase + 24) % 32];
                    word_real = word_real + sample_real * cosine + sample_imag * sine;
                    word_imag = word_imag + sample_imag * cosine - sample_real * sine;
                end
            end
            if (op_y_first) begin
                ref_real = word_real;
                ref_imag = word_imag;
                ref_energy_start = op_e_first;
            end else begin
                ref_real = ref_real + word_real;
                ref_imag = ref_imag + word_imag;
            end
            if (op_y_last) begin
                yq_real = ref_saturate(ref_real, op_shift);
                yq_imag = ref_saturate(ref_imag, op_shift);
                last_y = {yq_imag, yq_real};
                expect_y[(cycle + 5) % 64] = 1'b1;
                expect_y_data[(cycle + 5) % 64] = {yq_imag, yq_real};
                square = $signed(yq_real) * $signed(yq_real) + $signed(yq_imag) * $signed(yq_imag);
                energy = square >>> 10;
                if (ref_energy_start)
                    ref_energy = energy;
                else
                    ref_energy = ref_energy + energy;
                if (op_e_last) begin
                    expect_e[(cycle + 8) % 64] = 1'b1;
                    expect_e_data[(cycle + 8) % 64] = ref_energy;
                end
            end
        end
    endtask

    // Check one cycle, then present a word or a gap
    task step;
        input         valid;
        input [255:0] data;
        input [47:0]  phase;
        input         y_first;
        input         y_last;
        input         e_first;
        input         e_last;
        input         shift;
        begin
            @(negedge clk);
            check_outputs;
            op_valid = valid;
            op_data = data;
            op_phase = phase;
            op_y_first = y_first;
            op_y_last = y_last;
            op_e_first = e_first;
            op_e_last = e_last;
            op_shift = shift;
            if (valid)
                reference_word;
        end
    endtask

    // Leave a gap with an unknown or random bus
    integer idle_style = 0;

    task idle;
        begin
            if (idle_style == 0)
                step(1'b0, {256{1'bx}}, {48{1'bx}}, 1'bx, 1'bx, 1'bx, 1'bx, 1'bx);
            else
                step(1'b0, random_data(0), random_phase(0), $random, $random, $random, $random, $random);
        end
    endtask

    integer seed = 1;

    // Draw a sample, near full scale one time in four
    function [15:0] random_sample;
        input integer unused;
        integer pick;
        begin
            pick = $random(seed) & 15;
            if (pick == 0)
                random_sample = 16'h8000;
            else if (pick == 1)
                random_sample = 16'h7fff;
            else if (pick == 2)
                random_sample = 16'h8001;
            else if (pick == 3)
                random_sample = 16'hffff;
            else
                random_sample = $random(seed);
        end
    endfunction

    function [255:0] random_data;
        input integer unused;
        integer sample;
        begin
            for (sample = 0; sample < 16; sample = sample + 1)
                random_data[16*sample +: 16] = random_sample(0);
        end
    endfunction

    // Draw phases, a slot off one time in eight
    function [47:0] random_phase;
        input integer unused;
        integer slot;
        begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                random_phase[6*slot +: 5] = $random(seed);
                random_phase[6*slot+5] = ($random(seed) & 7) == 0;
            end
        end
    endfunction

    function [47:0] same_phase;
        input [5:0] phase;
        begin
            same_phase = {8{phase}};
        end
    endfunction

    // Present one group, with optional gaps inside
    task group;
        input integer words;
        input         energy_first;
        input         energy_last;
        input         shift;
        input integer gap_chance;
        input [255:0] fixed_data;
        input [47:0]  fixed_phase;
        input         use_fixed;
        integer word;
        begin
            for (word = 0; word < words; word = word + 1) begin
                while (gap_chance > 0 && ($random(seed) % 100 + 100) % 100 < gap_chance)
                    idle;
                step(1'b1,
                     use_fixed ? fixed_data : random_data(0),
                     use_fixed ? fixed_phase : random_phase(0),
                     word == 0, word == words - 1,
                     energy_first && word == 0, energy_last && word == words - 1,
                     shift);
            end
        end
    endtask

    task drain;
        integer count;
        begin
            for (count = 0; count < 12; count = count + 1)
                idle;
        end
    endtask

    integer test_count;
    integer run;
    integer words;
    integer phase_index;
    integer energy_groups;
    integer part;
    reg [47:0] pattern_phase;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("lane: seed %0d", seed);

        // Reset, outputs must stay low
        repeat (4)
            idle;
        @(negedge clk);
        rst = 1'b0;
        for (test_count = 0; test_count < 4; test_count = test_count + 1)
            idle;
        $display("lane: reset released, outputs quiet");

        // Try every phase index on every slot, one-word groups back to back
        for (phase_index = 0; phase_index < 32; phase_index = phase_index + 1)
            group(1, 1'b1, 1'b1, phase_index[0], 0, random_data(0), same_phase(phase_index), 1'b1);
        drain;
        $display("lane: every phase index, %0d passed %0d failed so far", passed, failed);

        // Try every phase index in every slot position
        for (phase_index = 0; phase_index < 32; phase_index = phase_index + 1) begin
            for (part = 0; part < 8; part = part + 1)
                pattern_phase[6*part +: 6] = (phase_index + 4 * part) % 32;
            group(2, 1'b1, 1'b1, 1'b0, 0, random_data(0), pattern_phase, 1'b1);
        end
        drain;
        $display("lane: rotated phases, %0d passed %0d failed so far", passed, failed);

        // Drive full-scale samples to the largest sums of both signs
        group(16, 1'b1, 1'b0, 1'b0, 0, {16{16'h8000}}, same_phase(6'd4), 1'b1);
        group(16, 1'b0, 1'b0, 1'b1, 0, {16{16'h8000}}, same_phase(6'd4), 1'b1);
        group(16, 1'b0, 1'b0, 1'b0, 0, {16{16'h8000}}, same_phase(6'd20), 1'b1);
        group(16, 1'b0, 1'b0, 1'b1, 0, {16{16'h8000}}, same_phase(6'd20), 1'b1);
        group(16, 1'b0, 1'b0, 1'b0, 0, {16{16'h7fff}}, same_phase(6'd28), 1'b1);
        group(16, 1'b0, 1'b0, 1'b1, 0, {16{16'h7fff}}, same_phase(6'd12), 1'b1);
        group(16, 1'b0, 1'b0, 1'b0, 0, {8{16'h8000, 16'h7fff}}, same_phase(6'd4), 1'b1);
        group(16, 1'b0, 1'b1, 1'b1, 0, {8{16'h7fff, 16'h8000}}, same_phase(6'd12), 1'b1);
        drain;
        $display("lane: full scale, %0d passed %0d failed so far", passed, failed);

        // Switch every slot off under full-scale data
        group(3, 1'b1, 1'b1, 1'b0, 0, {16{16'h8000}}, same_phase(6'd36), 1'b1);
        drain;
        $display("lane: slots off, %0d passed %0d failed so far", passed, failed);

        // Cross both saturation limits with 1 to 16 full-scale words
        for (words = 1; words <= 16; words = words + 1) begin
            group(words, 1'b1, 1'b1, 1'b0, 0, {16{16'h8000}}, same_phase(6'd0), 1'b1);
            group(words, 1'b1, 1'b1, 1'b1, 0, {16{16'h8000}}, same_phase(6'd16), 1'b1);
            group(words, 1'b1, 1'b1, 1'b1, 0, {16{16'h7fff}}, same_phase(6'd0), 1'b1);
            group(words, 1'b1, 1'b1, 1'b0, 0, {16{16'h7fff}}, same_phase(6'd16), 1'b1);
        end
        drain;
        $display("lane: saturation limits, %0d passed %0d failed so far", passed, failed);

        // Run groups of 1, 2 and 16 words back to back
        for (run = 0; run < 60; run = run + 1) begin
            case (run % 3)
                0: words = 1;
                1: words = 2;
                default: words = 16;
            endcase
            group(words, 1'b1, 1'b1, run[1], 0, 256'd0, 48'd0, 1'b0);
        end
        drain;
        $display("lane: groups of 1, 2 and 16, %0d passed %0d failed so far", passed, failed);

        // Leave gaps inside and between groups, bus unknown
        idle_style = 0;
        for (run = 0; run < 40; run = run + 1) begin
            words = 1 + ($random(seed) & 15);
            group(words, 1'b1, 1'b1, $random(seed), 30, 256'd0, 48'd0, 1'b0);
            if (run % 4 == 0)
                idle;
        end
        drain;
        $display("lane: gaps with unknown bus, %0d passed %0d failed so far", passed, failed);

        // Leave gaps with random flags, which must be ignored
        idle_style = 1;
        for (run = 0; run < 40; run = run + 1) begin
            words = 1 + ($random(seed) & 15);
            group(words, 1'b1, 1'b1, $random(seed), 30, 256'd0, 48'd0, 1'b0);
        end
        drain;
        $display("lane: gaps with random flags, %0d passed %0d failed so far", passed, failed);

        // Run energy sums over several groups
        idle_style = 0;
        for (run = 0; run < 30; run = run + 1) begin
            energy_groups = 1 + ($random(seed) & 7);
            for (part = 0; part < energy_groups; part = part + 1) begin
                words = 1 + ($random(seed) & 15);
                group(words, part == 0, part == energy_groups - 1, $random(seed), 15, 256'd0, 48'd0, 1'b0);
            end
        end
        drain;
        $display("lane: energy runs, %0d passed %0d failed so far", passed, failed);

        // Wrap the energy accumulator with saturated projections
        for (run = 0; run < 2100; run = run + 1)
            group(1, run == 0, run == 2099, 1'b0, 0, {16{16'h8000}}, same_phase(6'd4), 1'b1);
        drain;
        $display("lane: energy wrap, %0d passed %0d failed so far", passed, failed);

        // Reset in the middle of a group
        for (part = 0; part < 5; part = part + 1)
            step(1'b1, random_data(0), random_phase(0), part == 0, 1'b0, part == 0, 1'b0, 1'b0);
        @(negedge clk);
        check_outputs;
        rst = 1'b1;
        op_valid = 1'b0;
        for (part = 0; part < 4; part = part + 1)
            idle;
        @(negedge clk);
        check_outputs;
        rst = 1'b0;
        drain;
        group(4, 1'b1, 1'b1, 1'b1, 0, 256'd0, 48'd0, 1'b0);
        drain;
        $display("lane: reset mid-group, %0d passed %0d failed so far", passed, failed);

        $display("lane: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
