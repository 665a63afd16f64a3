// Quantizer unit testbench

`timescale 1ns/10ps

module csi_quantizer_tb;

    localparam MAX_CASES = 1000;
    localparam MAX_FIELDS = 40000;
    localparam CASE_TIMEOUT = 20000;

    reg          clk;
    reg          rst;
    reg          start;
    wire         done;
    reg  [61:0]  settings;
    wire         q_cc_en;
    wire [7:0]   q_cc_addr;
    reg  [255:0] cc_rdata;
    wire         q_clear;
    wire         q_in_valid;
    wire [31:0]  q_in_energy;
    wire [9:0]   q_in_index;
    wire [4:0]   q_rd_pos;
    wire [31:0]  rd_energy;
    wire [9:0]   rd_index;
    wire         rd_valid;
    wire [5:0]   count;
    wire         fld_valid;
    wire [63:0]  fld_bits;
    wire [6:0]   fld_width;
    wire         fld_align;
    wire         fld_end;
    reg          fld_ready;

    reg  [61:0]  case_settings [0:MAX_CASES-1];
    reg  [255:0] cube [0:256*MAX_CASES-1];
    reg  [72:0]  fields [0:MAX_FIELDS-1];
    reg  [31:0]  sizes [0:1];
    reg  [8*256-1:0] vector_dir;

    integer cases;
    integer total_fields;
    integer current;
    integer field_ptr;
    integer case_fields;
    integer case_errors;
    integer passed;
    integer failed;
    integer errors_shown;
    integer cycle_count;
    integer max_cycles;
    integer ready_mode;
    integer seed;
    integer case_first_field;
    integer attempt;
    reg     case_done;
    reg     last_seen;
    reg     stall_held;
    reg [72:0] held_field;

    csi_quantizer dut (
        .clk         (clk),
        .rst         (rst),
        .start       (start),
        .done        (done),
        .cfg_n4_log2 (settings[1:0]),
        .cfg_layout  (settings[2]),
        .cfg_l4      (settings[3]),
        .cfg_rank2   (settings[4]),
        .cfg_mv_log2 (settings[6:5]),
        .cfg_qe2     (settings[7]),
        .cfg_k0      (settings[13:8]),
        .sel_group   (settings[17:14]),
        .sel_beams   (settings[33:18]),
        .sel_bins    (settings[41:34]),
        .sel_delays  (settings[57:42]),
        .seq         (settings[61:58]),
        .q_cc_en     (q_cc_en),
        .q_cc_addr   (q_cc_addr),
        .cc_rdata    (cc_rdata),
        .q_clear     (q_clear),
        .q_in_valid  (q_in_valid),
        .q_in_energy (q_in_energy),
        .q_in_index  (q_in_index),
        .q_rd_pos    (q_rd_pos),
        .rd_energy   (rd_energy),
        .rd_index    (rd_index),
        .rd_valid    (rd_valid),
        .count       (count),
        .fld_valid   (fld_valid),
        .fld_bits    (fld_bits),
        .fld_width   (fld_width),
        .fld_align   (fld_align),
        .fld_end     (fld_end),
        .fld_ready   (fld_ready)
    );

    csi_search list (
        .clk       (clk),
        .rst       (rst),
        .clear     (q_clear),
        .in_valid  (q_in_valid),
        .in_energy (q_in_energy),
        .in_index  (q_in_index),
        .rd_pos    (q_rd_pos),
        .rd_energy (rd_energy),
        .rd_index  (rd_index),
        .rd_valid  (rd_valid),
        .count     (count)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // Cube read port, unknown unless read in the previous cycle
    always @(posedge clk) begin
        if (q_cc_en === 1'b1)
            cc_rdata <= cube[256*current + q_cc_addr];
        else
            cc_rdata <= {256{1'bx}};
    end

    // Packer side of the field port
    always @(posedge clk) begin
        if (!rst) begin
            if (fld_valid !== 1'b0 && fld_valid !== 1'b1)
                report_error("fld_valid unknown");
            if (q_cc_en !== 1'b0 && q_cc_en !== 1'b1)
                report_error("q_cc_en unknown");
            if (done !== 1'b0 && done !== 1'b1)
                report_error("done unknown");
            if ((q_in_valid !== 1'b0 && q_in_valid !== 1'b1) || (q_clear !== 1'b0 && q_clear !== 1'b1))
                report_error("list control unknown");
            if (stall_held && fld_valid === 1'b1 && {fld_end, fld_align, fld_width, fld_bits} !== held_field)
                report_error("field changed while stalled");
            if (fld_valid === 1'b1 && fld_ready) begin
                if (last_seen) begin
                    report_error("field after the final field");
                end else if (field_ptr >= total_fields) begin
                    report_error("more fields than expected");
                end else begin
                    if ({fld_end, fld_align, fld_width, fld_bits} !== fields[field_ptr]) begin
                        report_error("field mismatch");
                        if (errors_shown <= 10)
                            $display("    field %0d of case: got end %b align %b width %0d bits %h, expected %h",
                                     case_fields, fld_end, fld_align, fld_width, fld_bits, fields[field_ptr]);
                    end
                    if (fields[field_ptr][72])
                        last_seen = 1'b1;
                    field_ptr = field_ptr + 1;
                    case_fields = case_fields + 1;
                end
            end
            stall_held = (fld_valid === 1'b1) && !fld_ready;
            held_field = {fld_end, fld_align, fld_width, fld_bits};
            if (done === 1'b1) begin
                if (!last_seen)
                    report_error("done before the final field");
                case_done = 1'b1;
            end
        end
    end

    // Pick the ready pattern for the next cycle
    always @(negedge clk) begin
        case (ready_mode)
            0: fld_ready = 1'b1;
            1: fld_ready = ($random(seed) & 3) != 0;
            default: fld_ready = ($random(seed) & 63) == 0;
        endcase
    end

    task report_error;
        input [8*40-1:0] what;
        begin
            case_errors = case_errors + 1;
            errors_shown = errors_shown + 1;
            if (errors_shown <= 10)
                $display("csi_quantizer_tb: case %0d cycle %0d: %0s", current, cycle_count, what);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir)) begin
            $display("csi_quantizer_tb: FAIL missing +vectors");
            $finish;
        end
        $readmemh({vector_dir, "/quant_sizes.hex"}, sizes);
        cases = sizes[0];
        total_fields = sizes[1];
        if (^sizes[0] === 1'bx || cases > MAX_CASES || total_fields > MAX_FIELDS) begin
            $display("csi_quantizer_tb: FAIL bad vector sizes");
            $finish;
        end
        $readmemh({vector_dir, "/quant_settings.hex"}, case_settings);
        $readmemh({vector_dir, "/quant_cube.hex"}, cube);
        $readmemh({vector_dir, "/quant_fields.hex"}, fields);
        if (^fields[total_fields-1] === 1'bx || ^cube[256*cases-1] === 1'bx) begin
            $display("csi_quantizer_tb: FAIL vector files shorter than stated");
            $finish;
        end

        seed = 7;
        passed = 0;
        failed = 0;
        errors_shown = 0;
        field_ptr = 0;
        max_cycles = 0;
        ready_mode = 0;
        current = 0;
        stall_held = 1'b0;
        rst = 1'b1;
        start = 1'b0;
        settings = case_settings[0];
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        for (current = 0; current < cases; current = current + 1) begin
            case_errors = 0;
            case_first_field = field_ptr;
            ready_mode = current % 5 == 4 ? 2 : current % 5 == 3 ? 1 : current % 5 == 2 ? 1 : 0;
            settings = case_settings[current];

            // every seventh case is cut by a core reset and then run again in full
            for (attempt = (current % 7 == 6) ? 0 : 1; attempt < 2; attempt = attempt + 1) begin
                field_ptr = case_first_field;
                case_fields = 0;
                case_done = 1'b0;
                last_seen = 1'b0;
                @(negedge clk);
                start = 1'b1;
                @(negedge clk);
                start = 1'b0;
                cycle_count = 1;
                while (!case_done && cycle_count < (attempt == 0 ? 40 + 37 * current % 600 : CASE_TIMEOUT)) begin
                    @(negedge clk);
                    cycle_count = cycle_count + 1;
                end
                if (attempt == 0) begin
                    rst = 1'b1;
                    repeat (3) @(negedge clk);
                    rst = 1'b0;
                    stall_held = 1'b0;
                end
            end
            if (!case_done)
                report_error("time-out");
            while (!last_seen && field_ptr < total_fields) begin
                field_ptr = field_ptr + 1;
                last_seen = fields[field_ptr-1][72];
            end
            if (ready_mode == 0 && cycle_count > max_cycles)
                max_cycles = cycle_count;
            if (current < 4 || current == 8)
                $display("csi_quantizer_tb: case %0d L %0d Mv %0d Qe %0d rank %0d K0 %0d ready %0d, %0d fields in %0d cycles",
                         current, settings[3] ? 4 : 2, 1 << settings[6:5], settings[7] ? 2 : 1,
                         settings[4] ? 2 : 1, settings[13:8], ready_mode, case_fields, cycle_count);
            if (case_errors == 0)
                passed = passed + 1;
            else
                failed = failed + 1;
            if ((current + 1) % 50 == 0)
                $display("csi_quantizer_tb: %0d cases run, %0d failed", current + 1, failed);
        end

        $display("csi_quantizer_tb: longest report with ready held high %0d cycles", max_cycles);
        $display("csi_quantizer_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
