// Coefficient quantizer

module csi_quantizer (
    input              clk,
    input              rst,
    input              start,
    output reg         done,
    input      [1:0]   cfg_n4_log2,
    input              cfg_layout,
    input              cfg_l4,
    input              cfg_rank2,
    input      [1:0]   cfg_mv_log2,
    input              cfg_qe2,
    input      [5:0]   cfg_k0,
    input      [3:0]   sel_group,
    input      [15:0]  sel_beams,
    input      [7:0]   sel_bins,
    input      [15:0]  sel_delays,
    input      [3:0]   seq,
    output reg         q_cc_en,
    output reg [7:0]   q_cc_addr,
    input      [255:0] cc_rdata,
    output reg         q_clear,
    output reg         q_in_valid,
    output     [31:0]  q_in_energy,
    output     [9:0]   q_in_index,
    output reg [4:0]   q_rd_pos,
    output             q_clear_next,
    output             q_in_valid_next,
    output     [4:0]   q_rd_pos_next,
    input      [31:0]  rd_energy,
    input      [9:0]   rd_index,
    input              rd_valid,
    input      [5:0]   count,
    output reg         fld_valid,
    output reg [63:0]  fld_bits,
    output reg [6:0]   fld_width,
    output reg         fld_align,
    output reg         fld_end,
    input              fld_ready
);

    localparam S_IDLE      = 5'd0;
    localparam S_SEL_BEGIN = 5'd1;
    localparam S_SEL_ADDR  = 5'd2;
    localparam S_SEL_DATA  = 5'd3;
    localparam S_SEL_MAC   = 5'd4;
    localparam S_SEL_LAST  = 5'd5;
    localparam S_LIST      = 5'd6;
    localparam S_REF       = 5'd7;
    localparam S_REF_ADDR  = 5'd8;
    localparam S_REF_DATA  = 5'd9;
    localparam S_IND       = 5'd10;
    localparam S_RVAL      = 5'd11;
    localparam S_KVAL      = 5'd12;
    localparam S_MAP       = 5'd13;
    localparam S_SCAN      = 5'd14;
    localparam S_C_ADDR    = 5'd15;
    localparam S_C_DATA    = 5'd16;
    localparam S_C_AMP     = 5'd17;
    localparam S_C_PRE     = 5'd18;
    localparam S_C_PIM     = 5'd19;
    localparam S_C_SWAP    = 5'd20;
    localparam S_C_CODE    = 5'd21;
    localparam S_DRAIN     = 5'd22;
    localparam S_LIST_END  = 5'd23;

    reg  [4:0]   state;
    reg          layer;
    reg  [5:0]   idx;
    reg  [5:0]   strong_idx;
    reg  [4:0]   codes_left;
    reg          ref_found;
    reg  [63:0]  bitmap;
    reg  [3:0]   ref_code;
    reg  [31:0]  amax;
    reg  [31:0]  cq;
    reg  [31:0]  cmax;
    reg  [2:0]   fetch_bin;
    reg  [2:0]   data_bin;
    reg          list_take;
    reg          take_first;
    reg  [31:0]  entry_energy;
    reg  [5:0]   entry_index;

    reg          mac_run;
    reg          mac_tail;
    reg  [3:0]   mac_step;
    reg          mac_sub;
    reg  [16:0]  mac_y1;
    reg  [16:0]  mac_y2;
    reg  [16:0]  mac_acc;
    reg  [15:0]  mac_lo;
    reg  [18:0]  mac_row1;
    reg  [18:0]  mac_row2;
    reg          mac_neg1;
    reg          mac_neg2;
    reg  [31:0]  mag;

    reg          div_run;
    reg          div_tail;
    reg  [4:0]   div_step;
    reg  [33:0]  div_rem;
    reg  [31:0]  div_den;
    reg  [16:0]  div_quo;
    reg  [4:0]   level;
    reg  [1:0]   sector;

    reg  [31:0]  pre_abs;
    reg          pre_neg;
    reg          pim_neg;
    reg          swap;
    reg          pim_larger;
    reg  [2:0]   amp_code;

    // Report sizes
    wire [2:0]   log2n = 3'd2 + {2'd0, cfg_l4} + {1'd0, cfg_mv_log2} + {2'd0, cfg_qe2};
    wire [6:0]   n_coef = 7'd1 << log2n;
    wire [5:0]   last_idx = n_coef[5:0] - 6'd1;
    wire [5:0]   half = n_coef[6:1];
    wire [5:0]   keep = ({1'b0, cfg_k0} < n_coef) ? cfg_k0 : n_coef[5:0];
    wire         last_layer = (layer == cfg_rank2);

    // Coefficient position in the cube
    wire         fetch_strong = (state == S_REF) || (state == S_REF_ADDR) || (state == S_REF_DATA);
    wire [5:0]   fetch_idx = fetch_strong ? strong_idx : (state == S_SEL_MAC) ? idx + 6'd1 : idx;
    wire         bin_sel = cfg_qe2 & fetch_idx[0];
    wire [5:0]   kq_idx = cfg_qe2 ? {1'b0, fetch_idx[5:1]} : fetch_idx;
    wire [1:0]   delay_sel = kq_idx[1:0] & {cfg_mv_log2[1], |cfg_mv_log2};
    wire [5:0]   bp_idx = kq_idx >> cfg_mv_log2;
    wire [3:0]   tau = sel_delays[4*delay_sel +: 4];
    wire [2:0]   bin = bin_sel ? sel_bins[6:4] : sel_bins[2:0];
    wire [7:0]   fetch_addr = {layer, bp_idx[2:0], tau};
    wire [31:0]  slot = cc_rdata[32*data_bin +: 32];

    // Polarization tests
    wire         idx_pol = |(idx & half);
    wire         strong_pol = |(strong_idx & half);
    wire         entry_pol = |(entry_index & half);
    wire         kept = bitmap[idx] && (idx != strong_idx);

    // Header fields
    wire [7:0]   head_bins = {cfg_qe2 ? sel_bins[7:4] : 4'd0, sel_bins[3:0]};
    wire [15:0]  delay_mask = cfg_mv_log2[1] ? 16'hffff : cfg_mv_log2[0] ? 16'h00ff : 16'h000f;
    wire [63:0]  header = {seq, sel_delays & delay_mask, head_bins, sel_beams, sel_group, 2'b00, cfg_k0,
                           cfg_qe2, cfg_mv_log2, cfg_rank2, cfg_l4, cfg_layout, cfg_n4_log2};

    // Booth digits of both products
    // The imaginary part loads y swapped and subtracts the first product
    wire [15:0]  x1 = cq[15:0];
    wire [15:0]  x2 = cq[31:16];
    wire         one1 = mac_y1[1] ^ mac_y1[0];
    wire         two1 = (mac_y1[2] & ~mac_y1[1] & ~mac_y1[0]) | (~mac_y1[2] & mac_y1[1] & mac_y1[0]);
    wire         neg1 = mac_y1[2] ^ mac_sub;
    wire         one2 = mac_y2[1] ^ mac_y2[0];
    wire         two2 = (mac_y2[2] & ~mac_y2[1] & ~mac_y2[0]) | (~mac_y2[2] & mac_y2[1] & mac_y2[0]);
    wire         neg2 = mac_y2[2];
    wire [18:0]  mag1 = one1 ? {{3{x1[15]}}, x1} : two1 ? {{2{x1[15]}}, x1, 1'b0} : 19'd0;
    wire [18:0]  mag2 = one2 ? {{3{x2[15]}}, x2} : two2 ? {{2{x2[15]}}, x2, 1'b0} : 19'd0;
    wire [18:0]  row1 = neg1 ? ~mag1 : mag1;
    wire [18:0]  row2 = neg2 ? ~mag2 : mag2;
    wire [18:0]  acc_ext = {{2{mac_acc[16]}}, mac_acc};

    // Compress three rows to two, then add once
    // The carry row has a free bit 0 for one negation, and the other enters as the adder's carry in.
    wire [18:0]  csa_sum = acc_ext ^ mac_row1 ^ mac_row2;
    wire [17:0]  csa_major = (acc_ext[17:0] & mac_row1[17:0]) | (acc_ext[17:0] & mac_row2[17:0]) | (mac_row1[17:0] & mac_row2[17:0]);
    wire [18:0]  csa_carry = {csa_major, mac_neg1};
    wire [19:0]  mac_total = {csa_sum, 1'b1} + {csa_carry, mac_neg2};
    wire [18:0]  mac_sum = mac_total[19:1];

    // Product results
    wire [32:0]  mac_value = {mac_acc, mac_lo};
    wire [31:0]  mac_flip = mac_value[31:0] ^ {32{mac_acc[16]}};
    wire [32:0]  mac_round = {mac_flip, 1'b1} + {32'd0, mac_acc[16]};
    wire [31:0]  mac_abs = mac_round[32:1];

    // Non-restoring divide step
    // Add the divisor back after a negative remainder instead of restoring it, so no mux follows the adder.
    wire [33:0]  div_addend = div_rem[33] ? {2'b00, div_den} : ~{2'b00, div_den};
    wire [34:0]  div_total = {div_rem, 1'b1} + {div_addend, ~div_rem[33]};
    wire [33:0]  div_partial = div_total[34:1];

    // Count table entries above the quotient
    wire [21:0]  above_t;
    assign above_t[0]  = div_quo < 17'd55109;
    assign above_t[1]  = div_quo < 17'd38968;
    assign above_t[2]  = div_quo < 17'd27554;
    assign above_t[3]  = div_quo < 17'd19484;
    assign above_t[4]  = div_quo < 17'd13777;
    assign above_t[5]  = div_quo < 17'd9742;
    assign above_t[6]  = div_quo < 17'd6889;
    assign above_t[7]  = div_quo < 17'd4871;
    assign above_t[8]  = div_quo < 17'd3444;
    assign above_t[9]  = div_quo < 17'd2435;
    assign above_t[10] = div_quo < 17'd1722;
    assign above_t[11] = div_quo < 17'd1218;
    assign above_t[12] = div_quo < 17'd861;
    assign above_t[13] = div_quo < 17'd609;
    assign above_t[14] = div_quo < 17'd431;
    assign above_t[15] = div_quo < 17'd304;
    assign above_t[16] = div_quo < 17'd215;
    assign above_t[17] = div_quo < 17'd152;
    assign above_t[18] = div_quo < 17'd108;
    assign above_t[19] = div_quo < 17'd76;
    assign above_t[20] = div_quo < 17'd54;
    assign above_t[21] = div_quo < 17'd38;

    reg  [4:0]   level_next;
    integer j;
    always @(*) begin
        level_next = 5'd0;
        for (j = 0; j < 22; j = j + 1)
            level_next = level_next + {4'd0, above_t[j]};
    end

    // Amplitude codes
    wire [3:0]   amp_base = (idx_pol == strong_pol) ? 4'd0 : ref_code;
    wire [4:0]   excess = level - {1'b0, amp_base};
    wire [2:0]   amp_next = (level <= {1'b0, amp_base}) ? 3'd0 : (excess > 5'd7) ? 3'd7 : excess[2:0];
    wire [3:0]   ref_next = level[4] ? 4'd15 : level[3:0];

    // Phase code
    wire [1:0]   sector_next = (div_quo >= 17'd43790) ? 2'd2 : (div_quo >= 17'd13036) ? 2'd1 : 2'd0;
    wire [2:0]   kq = swap ? 3'd4 - {1'b0, sector} : {1'b0, sector};
    reg  [3:0]   phase_code;
    always @(*) begin
        case ({pre_neg, pim_neg})
            2'b00:   phase_code = {1'b0, kq};
            2'b10:   phase_code = 4'd8 - {1'b0, kq};
            2'b11:   phase_code = 4'd8 + {1'b0, kq};
            default: phase_code = 4'd0 - {1'b0, kq};
        endcase
        if (div_den == 32'd0)
            phase_code = 4'd0;
    end

    // Handshake conditions
    wire         fld_free = ~fld_valid | fld_ready;
    wire         ev_start = (state == S_IDLE) && start;
    wire         ev_ind = (state == S_IND) && fld_free;
    wire         mac_busy = mac_run | mac_tail;
    wire         div_busy = div_run | div_tail;
    wire         ev_ref = (state == S_RVAL) && fld_free && !div_busy;
    wire         ev_keep = (state == S_KVAL) && fld_free;
    wire         ev_map = (state == S_MAP) && fld_free;
    wire         ev_amp = (state == S_C_AMP) && !mac_run;
    wire         ev_pre = (state == S_C_PRE) && !mac_busy;
    wire         ev_pim = (state == S_C_PIM) && !mac_busy && !div_busy;
    wire         ev_swap = (state == S_C_SWAP);
    wire         ev_code = (state == S_C_CODE) && !div_busy && fld_free;
    wire         ev_list_first = (state == S_LIST) && (q_rd_pos == 5'd0);
    wire         list_insert = (state == S_SEL_MAC) && !mac_run;
    wire         fld_load = ev_start | ev_ind | ev_ref | ev_keep | ev_map | ev_code;
    wire         mac_start = (state == S_SEL_DATA) || (state == S_C_DATA) || ev_amp || ev_pre;
    wire         div_start = (state == S_REF) || ev_amp || ev_swap;

    // The energy and index are already valid in the cycle before q_in_valid,
    // which lets the sequencer register the list port from the _next outputs.
    assign q_in_energy = mac_value[31:0];
    assign q_in_index = {4'd0, idx};
    assign q_in_valid_next = list_insert;
    assign q_clear_next = list_insert && (idx == 6'd0);
    assign q_rd_pos_next = (state == S_SEL_LAST) ? 5'd0 : (state == S_LIST) ? q_rd_pos + 5'd1 : q_rd_pos;

    // Divider loads
    // They never meet, so they are merged as an AND-OR rather than a priority chain.
    wire         div_swap = ev_swap && !pim_larger;
    wire         rem_from_entry = list_take && !take_first && !ref_found && (entry_pol != strong_pol);
    wire         rem_load = div_run || ev_amp || ev_pim || div_swap || take_first || rem_from_entry;
    wire         den_load = ev_pim || div_swap || ev_amp || take_first;
    wire [33:0]  rem_next = ({34{div_run}} & {div_partial[32:0], 1'b0})
                          | ({34{ev_amp}} & {2'b00, mac_value[31:0]})
                          | ({34{ev_pim}} & {2'b00, pre_abs})
                          | ({34{div_swap}} & {2'b00, div_den})
                          | ({34{rem_from_entry}} & {2'b00, entry_energy});
    wire [31:0]  den_next = ({32{ev_pim}} & mag)
                          | ({32{div_swap}} & div_rem[31:0])
                          | ({32{ev_amp}} & amax)
                          | ({32{take_first}} & entry_energy);

    // Sequence one report
    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            done <= 1'b0;
            q_cc_en <= 1'b0;
            q_clear <= 1'b0;
            q_in_valid <= 1'b0;
        end else begin
            done <= fld_valid && fld_ready && fld_end;
            q_cc_en <= 1'b0;
            q_clear <= q_clear_next;
            q_in_valid <= q_in_valid_next;
            case (state)
                S_IDLE: begin
                    if (start)
                        state <= S_SEL_BEGIN;
                end
                S_SEL_BEGIN: begin
                    q_cc_en <= 1'b1;
                    state <= S_SEL_ADDR;
                end
                S_SEL_ADDR: begin
                    state <= S_SEL_DATA;
                end
                S_SEL_DATA: begin
                    state <= S_SEL_MAC;
                end
                S_SEL_MAC: begin
                    if (!mac_run) begin
                        if (idx == last_idx) begin
                            state <= S_SEL_LAST;
                        end else begin
                            q_cc_en <= 1'b1;
                            state <= S_SEL_ADDR;
                        end
                    end
                end
                S_SEL_LAST: begin
                    state <= S_LIST;
                end
                S_LIST: begin
                    if (q_rd_pos == keep[4:0] - 5'd1)
                        state <= S_LIST_END;
                end
                S_LIST_END: begin
                    state <= S_REF;
                end
                S_REF: begin
                    q_cc_en <= 1'b1;
                    state <= S_REF_ADDR;
                end
                S_REF_ADDR: begin
                    state <= S_REF_DATA;
                end
                S_REF_DATA: begin
                    state <= S_IND;
                end
                S_IND: begin
                    if (fld_free)
                        state <= S_RVAL;
                end
                S_RVAL: begin
                    if (fld_free && !div_busy)
                        state <= S_KVAL;
                end
                S_KVAL: begin
                    if (fld_free)
                        state <= S_MAP;
                end
                S_MAP: begin
                    if (fld_free)
                        state <= S_SCAN;
                end
                S_SCAN: begin
                    if (codes_left == 5'd0) begin
                        if (last_layer)
                            state <= S_DRAIN;
                        else
                            state <= S_SEL_BEGIN;
                    end else if (kept) begin
                        q_cc_en <= 1'b1;
                        state <= S_C_ADDR;
                    end
                end
                S_C_ADDR: begin
                    state <= S_C_DATA;
                end
                S_C_DATA: begin
                    state <= S_C_AMP;
                end
                S_C_AMP: begin
                    if (!mac_run)
                        state <= S_C_PRE;
                end
                S_C_PRE: begin
                    if (!mac_busy)
                        state <= S_C_PIM;
                end
                S_C_PIM: begin
                    if (!mac_busy && !div_busy)
                        state <= S_C_SWAP;
                end
                S_C_SWAP: begin
                    state <= S_C_CODE;
                end
                S_C_CODE: begin
                    if (!div_busy && fld_free)
                        state <= S_SCAN;
                end
                S_DRAIN: begin
                    if (fld_free)
                        state <= S_IDLE;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Walk coefficients and list entries
    always @(posedge clk) begin
        q_cc_addr <= fetch_addr;

        // Keep the bin of each cube read until its data arrives two cycles later
        fetch_bin <= bin;
        data_bin <= fetch_bin;

        if (ev_start) begin
            layer <= 1'b0;
            idx <= 6'd0;
        end else if ((state == S_SCAN) && (codes_left == 5'd0)) begin
            layer <= 1'b1;
            idx <= 6'd0;
        end else if (((state == S_SEL_ADDR) && q_in_valid) || ((state == S_SCAN) && !kept) || ev_code) begin
            idx <= idx + 6'd1;
        end else if (ev_map) begin
            idx <= 6'd0;
        end

        q_rd_pos <= q_rd_pos_next;

        // Register each list entry and take it a cycle after the read
        list_take <= (state == S_LIST);
        take_first <= ev_list_first;
        entry_energy <= rd_energy;
        entry_index <= rd_index[5:0];

        if (take_first) begin
            strong_idx <= entry_index;
            amax <= entry_energy;
            ref_found <= 1'b0;
            bitmap <= 64'd1 << entry_index;
        end else if (list_take) begin
            bitmap <= bitmap | (64'd1 << entry_index);
            if (!ref_found && (entry_pol != strong_pol))
                ref_found <= 1'b1;
        end

        if (ev_map)
            codes_left <= keep[4:0] - 5'd1;
        else if (ev_code)
            codes_left <= codes_left - 5'd1;

        if (ev_ref)
            ref_code <= ref_next;

        if ((state == S_SEL_DATA) || (state == S_C_DATA))
            cq <= slot;

        if (state == S_REF_DATA)
            cmax <= slot;
    end

    // Dual Booth multiplier
    always @(posedge clk) begin
        if (rst) begin
            mac_run <= 1'b0;
            mac_tail <= 1'b0;
        end else begin
            mac_tail <= mac_run && (mac_step == 4'd8);
            if (mac_start)
                mac_run <= 1'b1;
            else if (mac_step == 4'd8)
                mac_run <= 1'b0;
        end

        // Register the Booth rows one step ahead of the sum
        mac_row1 <= row1;
        mac_row2 <= row2;
        mac_neg1 <= neg1;
        mac_neg2 <= neg2;
        mag <= mac_abs;

        // Step first, because a start never comes while the multiplier runs
        if (mac_run) begin
            mac_step <= mac_step + 4'd1;
            if (mac_step != 4'd0) begin
                mac_acc <= mac_sum[18:2];
                mac_lo <= {mac_sum[1:0], mac_lo[15:2]};
            end
            mac_y1 <= {2'b00, mac_y1[16:2]};
            mac_y2 <= {2'b00, mac_y2[16:2]};
        end else if (mac_start) begin
            mac_step <= 4'd0;
            mac_acc <= 17'd0;
            mac_sub <= ev_pre;
            if (ev_amp) begin
                mac_y1 <= {cmax[15:0], 1'b0};
                mac_y2 <= {cmax[31:16], 1'b0};
            end else if (ev_pre) begin
                mac_y1 <= {cmax[31:16], 1'b0};
                mac_y2 <= {cmax[15:0], 1'b0};
            end else begin
                mac_y1 <= {slot[15:0], 1'b0};
                mac_y2 <= {slot[31:16], 1'b0};
            end
        end

        if (ev_pre) begin
            pre_abs <= mag;
            pre_neg <= mac_acc[16];
        end

        // Compare the two magnitudes as they are loaded into the divider
        if (ev_pim) begin
            pim_neg <= mac_acc[16];
            amp_code <= amp_next;
            pim_larger <= mag > pre_abs;
        end

        if (ev_swap)
            swap <= pim_larger;
    end

    // Sequential divider
    always @(posedge clk) begin
        if (rst) begin
            div_run <= 1'b0;
            div_tail <= 1'b0;
        end else begin
            div_tail <= div_run && (div_step == 5'd16);
            if (div_start)
                div_run <= 1'b1;
            else if (div_step == 5'd16)
                div_run <= 1'b0;
        end

        // Decode the quotient a cycle after the last step
        level <= level_next;
        sector <= sector_next;

        if (div_start) begin
            div_step <= 5'd0;
        end else if (div_run) begin
            div_step <= div_step + 5'd1;
        end

        if (div_run)
            div_quo <= {div_quo[15:0], ~div_partial[33]};

        if (rem_load)
            div_rem <= rem_next;

        if (den_load)
            div_den <= den_next;
    end

    // Field port
    always @(posedge clk) begin
        if (rst)
            fld_valid <= 1'b0;
        else if (fld_load)
            fld_valid <= 1'b1;
        else if (fld_ready)
            fld_valid <= 1'b0;

        if (ev_start) begin
            fld_bits <= header;
            fld_width <= 7'd64;
            fld_align <= 1'b0;
            fld_end <= 1'b0;
        end else if (ev_ind) begin
            fld_bits <= {58'd0, strong_idx};
            fld_width <= 7'd6;
            fld_align <= 1'b1;
            fld_end <= 1'b0;
        end else if (ev_ref) begin
            fld_bits <= {60'd0, ref_next};
            fld_width <= 7'd4;
            fld_align <= 1'b0;
            fld_end <= 1'b0;
        end else if (ev_keep) begin
            fld_bits <= {58'd0, keep};
            fld_width <= 7'd6;
            fld_align <= 1'b0;
            fld_end <= 1'b0;
        end else if (ev_map) begin
            fld_bits <= bitmap;
            fld_width <= n_coef;
            fld_align <= 1'b0;
            fld_end <= last_layer && (keep == 6'd1);
        end else if (ev_code) begin
            fld_bits <= {57'd0, phase_code, amp_code};
            fld_width <= 7'd7;
            fld_align <= 1'b0;
            fld_end <= last_layer && (codes_left == 5'd1);
        end
    end

endmodule
