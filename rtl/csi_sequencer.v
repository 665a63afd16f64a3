// Report sequencer

module csi_sequencer #(
    parameter LANES = 4
) (
    input                       clk,
    input                       rst,
    input                       gate_rst,

    input      [3:0]            cfg_n4,
    input                       cfg_layout,
    input                       cfg_l4,
    input                       cfg_rank2,
    input      [2:0]            cfg_mv,
    input                       cfg_q2,
    input      [5:0]            cfg_k0,
    input                       ctrl_run,
    output                      eng_busy,
    output                      eng_weights_full,
    output                      eng_pending,

    input                       last_taken,
    input                       last_written,
    input                       wt_set_done,
    input                       rpt_done,
    output                      chest_allow,
    output                      wt_allow,

    output reg                  snap_rd_en,
    output reg [2:0]            snap_rd_bank,
    output reg [7:0]            snap_rd_addr,
    output reg                  z_rd_en,
    output reg [7:0]            z_rd_addr,

    output reg                  sc_en,
    output reg                  sc_we,
    output reg [7:0]            sc_addr,
    output     [127:0]          sc_wdata,
    input      [127:0]          sc_rdata,

    output     [1:0]            cc_en,
    output                      cc_we,
    output     [7:0]            cc_addr,
    output     [127:0]          cc_wdata,

    output reg                  op_valid,
    output reg [48*LANES-1:0]   op_phase,
    output reg                  op_y_first,
    output reg                  op_y_last,
    output reg                  op_e_first,
    output reg                  op_e_last,
    output reg                  op_shift,
    input                       lane_y_valid,
    input      [32*LANES-1:0]   lane_y_data,
    input                       lane_e_valid,
    input      [32*LANES-1:0]   lane_e_data,

    output                      comb_y_valid,
    output     [2:0]            comb_bp,
    output     [2:0]            comb_t,
    output     [3:0]            comb_f,
    output     [1:0]            comb_r,
    output                      comb_final,
    output                      comb_rank2,
    input                       comb_w_done,
    input                       comb_z_done,

    output reg                  srch_clear,
    output reg                  srch_in_valid,
    output reg [31:0]           srch_in_energy,
    output reg [9:0]            srch_in_index,
    output reg [4:0]            srch_rd_pos,
    input      [31:0]           srch_rd_energy,
    input      [9:0]            srch_rd_index,

    output reg                  quant_start,
    input                       quant_done,
    output     [1:0]            set_n4_log2,
    output                      set_layout,
    output                      set_l4,
    output                      set_rank2,
    output     [1:0]            set_mv_log2,
    output                      set_qe2,
    output     [5:0]            set_k0,
    output     [3:0]            set_seq,
    output reg [3:0]            sel_group,
    output reg [15:0]           sel_beams,
    output reg [7:0]            sel_bins,
    output reg [15:0]           sel_delays,
    input                       q_cc_en,
    input      [7:0]            q_cc_addr,
    input                       q_clear_next,
    input                       q_in_valid_next,
    input      [31:0]           q_in_energy,
    input      [9:0]            q_in_index,
    input      [4:0]            q_rd_pos_next,

    output     [LANES-1:0]      lane_clock_en,
    output                      comb_clock_en,
    output                      search_clock_en
);

    localparam [3:0] IDLE           = 4'd0;
    localparam [3:0] ENERGY         = 4'd1;
    localparam [3:0] BEAMS          = 4'd2;
    localparam [3:0] WEIGHTS        = 4'd3;
    localparam [3:0] PROJECT        = 4'd4;
    localparam [3:0] DELAY_DOPPLER  = 4'd5;
    localparam [3:0] DOPPLER_SEARCH = 4'd6;
    localparam [3:0] DELAY_SEARCH   = 4'd7;
    localparam [3:0] QUANTIZE       = 4'd8;
    localparam [3:0] TAIL           = 4'd9;

    localparam [2:0] LANE_COUNT = LANES[2:0];
    localparam [8:0] LAST_PASS_S = 9'd256 - LANES[8:0];

    localparam [1:0] KIND_ENERGY  = 2'd0;
    localparam [1:0] KIND_PROJECT = 2'd1;
    localparam [1:0] KIND_DD      = 2'd2;

    // phase index of beam s at slot j of a port-group word, b = port group bit 0
    function [4:0] beam_phase;
        input [7:0] s;
        input       layout;
        input [2:0] j;
        input       b;
        reg   [4:0] l;
        reg   [4:0] m;
        begin
            if (layout) begin
                l = {s[2:0], s[5:4]};
                m = {2'b00, s[3], s[7:6]};
                beam_phase = l * {2'b00, j} + ({m[2:0], 2'b00} & {5{b}});
            end else begin
                l = {1'b0, s[1:0], s[5:4]};
                m = {1'b0, s[3:2], s[7:6]};
                beam_phase = ({l[3:0], 1'b0} * {3'b000, j[1:0]}) + ({m[3:0], 1'b0} * {3'b000, b, j[2]});
            end
        end
    endfunction

    // position of the one set bit of a one-hot mask, 0 when empty
    function [3:0] one_hot_position;
        input [15:0] one_hot;
        begin
            one_hot_position[0] = |(one_hot & 16'haaaa);
            one_hot_position[1] = |(one_hot & 16'hcccc);
            one_hot_position[2] = |(one_hot & 16'hf0f0);
            one_hot_position[3] = |(one_hot & 16'hff00);
        end
    endfunction

    // next pass of the delay-Doppler loops {tau, dq, h, bp, sub}
    function [9:0] nest_next;
        input [9:0] nest;
        input       sub_last;
        input [2:0] bp_last;
        input       h_last;
        input       dq_last;
        begin
            nest_next = nest;
            if (nest[0] != sub_last) begin
                nest_next[0] = 1'b1;
            end else begin
                nest_next[0] = 1'b0;
                if (nest[3:1] != bp_last) begin
                    nest_next[3:1] = nest[3:1] + 3'd1;
                end else begin
                    nest_next[3:1] = 3'd0;
                    if (nest[4] != h_last) begin
                        nest_next[4] = 1'b1;
                    end else begin
                        nest_next[4] = 1'b0;
                        if (nest[5] != dq_last) begin
                            nest_next[5] = 1'b1;
                        end else begin
                            nest_next[5] = 1'b0;
                            nest_next[9:6] = nest[9:6] + 4'd1;
                        end
                    end
                end
            end
        end
    endfunction

    reg [3:0] state;
    reg [2:0] step;
    reg [4:0] item;
    reg       energy_phase;
    reg       project_phase;
    reg       dd_phase;
    reg       doppler_feed;
    reg       quantizing;
    reg [2:0] delay_micro;
    reg [3:0] tau_count;

    // report settings, the running one and one waiting
    reg       have_report;
    reg       have_pending;
    reg [1:0] run_n4_log2;
    reg       run_layout;
    reg       run_l4;
    reg       run_rank2;
    reg [1:0] run_mv_log2;
    reg       run_qe2;
    reg [5:0] run_k0;
    reg [3:0] run_seq;
    reg [1:0] wait_n4_log2;
    reg       wait_layout;
    reg       wait_l4;
    reg       wait_rank2;
    reg [1:0] wait_mv_log2;
    reg       wait_qe2;
    reg [5:0] wait_k0;
    reg [3:0] wait_seq;
    reg [3:0] seq_count;
    reg       store_ready;
    reg       store_busy;
    reg       set_held;
    reg       report_sent;

    // Loop limits of the running report, registered for their fanout. They
    // settle a cycle after the settings, before the report can start.
    reg  [2:0] n4_last;
    reg  [3:0] n4_count;
    reg  [2:0] bp_last;
    reg  [1:0] beam_last;
    reg  [1:0] mv_last;
    reg        dq_last;
    reg        sub_last;
    wire [1:0] bins_last = run_n4_log2[1] ? 2'd3 : {1'b0, run_n4_log2[0]};

    always @(posedge clk) begin
        case (run_n4_log2)
            2'd0:    n4_last <= 3'd0;
            2'd1:    n4_last <= 3'd1;
            2'd2:    n4_last <= 3'd3;
            default: n4_last <= 3'd7;
        endcase
        n4_count <= 4'd1 << run_n4_log2;
        bp_last <= run_l4 ? 3'd7 : 3'd3;
        beam_last <= run_l4 ? 2'd3 : 2'd1;
        mv_last <= (run_mv_log2 == 2'd2) ? 2'd3 : {1'b0, run_mv_log2[0]};
        dq_last <= (run_n4_log2 == 2'd3);
        sub_last <= ({1'b0, bins_last} >= LANE_COUNT);
    end

    wire finishing = (state == TAIL) & (report_sent | rpt_done);
    wire starting = (state == IDLE) & have_report & store_ready;

    // capture CFG at the last word, into the waiting copy while a report runs
    always @(posedge clk) begin
        if (last_taken & have_report & ~finishing) begin
            wait_n4_log2 <= {cfg_n4[3] | cfg_n4[2], cfg_n4[3] | cfg_n4[1]};
            wait_layout <= cfg_layout;
            wait_l4 <= cfg_l4;
            wait_rank2 <= cfg_rank2;
            wait_mv_log2 <= {cfg_mv[2], cfg_mv[1]};
            wait_qe2 <= cfg_q2 & ~cfg_n4[0];
            wait_k0 <= cfg_k0;
            wait_seq <= seq_count;
        end
    end

    always @(posedge clk) begin
        if (last_taken & (~have_report | finishing)) begin
            run_n4_log2 <= {cfg_n4[3] | cfg_n4[2], cfg_n4[3] | cfg_n4[1]};
            run_layout <= cfg_layout;
            run_l4 <= cfg_l4;
            run_rank2 <= cfg_rank2;
            run_mv_log2 <= {cfg_mv[2], cfg_mv[1]};
            run_qe2 <= cfg_q2 & ~cfg_n4[0];
            run_k0 <= cfg_k0;
            run_seq <= seq_count;
        end else if (finishing) begin
            run_n4_log2 <= wait_n4_log2;
            run_layout <= wait_layout;
            run_l4 <= wait_l4;
            run_rank2 <= wait_rank2;
            run_mv_log2 <= wait_mv_log2;
            run_qe2 <= wait_qe2;
            run_k0 <= wait_k0;
            run_seq <= wait_seq;
        end
    end

    // report and store bookkeeping
    wire project_last_read;

    always @(posedge clk) begin
        if (rst) begin
            have_report <= 1'b0;
            have_pending <= 1'b0;
            seq_count <= 4'd0;
            store_ready <= 1'b0;
            store_busy <= 1'b0;
            set_held <= 1'b0;
            report_sent <= 1'b0;
        end else begin
            if (last_taken) begin
                seq_count <= seq_count + 4'd1;
                if (have_report & ~finishing)
                    have_pending <= 1'b1;
                else
                    have_report <= 1'b1;
            end else if (finishing) begin
                have_report <= have_pending;
                have_pending <= 1'b0;
            end

            if (last_written)
                store_ready <= 1'b1;
            else if (starting)
                store_ready <= 1'b0;

            if (last_taken)
                store_busy <= 1'b1;
            else if (project_last_read)
                store_busy <= 1'b0;

            if (wt_set_done)
                set_held <= 1'b1;
            else if (comb_w_done)
                set_held <= 1'b0;

            if (starting | finishing)
                report_sent <= 1'b0;
            else if (rpt_done & (quantizing | (state == TAIL)))
                report_sent <= 1'b1;
        end
    end

    assign eng_busy = have_report | have_pending;
    assign eng_pending = have_pending;
    assign eng_weights_full = set_held;
    assign chest_allow = ctrl_run & ~store_busy & ~rst;
    assign wt_allow = ctrl_run & ~set_held & ~rst;

    // issue counters
    reg       issue_on;
    reg [2:0] issue_t;
    reg [7:0] issue_addr;
    reg       issue_half;
    reg [8:0] issue_s;
    reg [2:0] issue_bp;
    reg [9:0] issue_nest;

    wire energy_issue = energy_phase & issue_on;
    wire project_issue = project_phase & issue_on & ~issue_half;
    wire dd_issue = dd_phase & issue_on;
    wire energy_pass_end = (issue_addr == 8'd255) & (issue_t == n4_last);
    wire project_pass_end = (issue_addr[6:0] == 7'd127) & (issue_t == n4_last);
    wire dd_pass_end = issue_addr[0] & (issue_t == n4_last);
    wire dd_issue_final = (issue_nest[9:6] == 4'd15) & (issue_nest[5] == dq_last) & (issue_nest[4] == run_rank2) & (issue_nest[3:1] == bp_last) & (issue_nest[0] == sub_last);
    wire project_polarization = run_l4 ? issue_bp[2] : issue_bp[1];
    wire [1:0] project_beam = run_l4 ? issue_bp[1:0] : {1'b0, issue_bp[0]};

    assign project_last_read = project_issue & project_pass_end & (issue_bp == bp_last);

    // state machine
    wire      energy_done;
    wire      dd_done;
    reg [3:0] state_next;
    reg [2:0] step_next;
    reg [4:0] item_next;

    // phase flags a cycle ahead
    wire      energy_next = ((state == IDLE) & starting) | (energy_phase & ~energy_done);
    wire      project_next = ((state == WEIGHTS) & set_held) | (project_phase & ~comb_z_done);
    wire      dd_next = (project_phase & comb_z_done) | (dd_phase & ~dd_done);
    wire      doppler_feed_next = (state == DOPPLER_SEARCH) & ((step == 3'd0) | ((step == 3'd1) & (item[2:0] != n4_last)));
    wire      quantizing_next = ((state == DELAY_SEARCH) & (step == 3'd5)) | (quantizing & ~quant_done);

    always @(*) begin
        state_next = state;
        step_next = step;
        item_next = item;
        case (state)
            IDLE: begin
                if (starting)
                    state_next = ENERGY;
            end
            ENERGY: begin
                if (energy_done) begin
                    state_next = BEAMS;
                    step_next = 3'd0;
                end
            end
            BEAMS: begin
                step_next = step + 3'd1;
                if (step == 3'd5)
                    state_next = WEIGHTS;
            end
            WEIGHTS: begin
                if (set_held)
                    state_next = PROJECT;
            end
            PROJECT: begin
                if (comb_z_done)
                    state_next = DELAY_DOPPLER;
            end
            DELAY_DOPPLER: begin
                if (dd_done) begin
                    state_next = DOPPLER_SEARCH;
                    step_next = 3'd0;
                    item_next = 5'd0;
                end
            end
            DOPPLER_SEARCH: begin
                case (step)
                    3'd0: begin
                        step_next = 3'd1;
                    end
                    3'd1: begin
                        item_next = item + 5'd1;
                        if (item[2:0] == n4_last) begin
                            step_next = 3'd2;
                            item_next = 5'd0;
                        end
                    end
                    3'd2: begin
                        item_next = item + 5'd1;
                        if (item[0] == run_qe2) begin
                            step_next = 3'd3;
                            item_next = 5'd0;
                        end
                    end
                    3'd3: begin
                        item_next = item + 5'd1;
                        if (item[0]) begin
                            step_next = 3'd4;
                            item_next = 5'd0;
                        end
                    end
                    3'd4: begin
                        item_next = item + 5'd1;
                        if (item[1:0] == 2'd3)
                            step_next = 3'd5;
                    end
                    default: begin
                        state_next = DELAY_SEARCH;
                        step_next = 3'd0;
                        item_next = 5'd0;
                    end
                endcase
            end
            DELAY_SEARCH: begin
                case (step)
                    3'd0: begin
                        step_next = 3'd1;
                    end
                    3'd1: begin
                        if ((tau_count == 4'd15) & (delay_micro == 3'd5))
                            step_next = 3'd2;
                    end
                    3'd2: begin
                        item_next = item + 5'd1;
                        if (item[1:0] == mv_last) begin
                            step_next = 3'd3;
                            item_next = 5'd0;
                        end
                    end
                    3'd3: begin
                        item_next = item + 5'd1;
                        if (item[0]) begin
                            step_next = 3'd4;
                            item_next = 5'd0;
                        end
                    end
                    3'd4: begin
                        item_next = item + 5'd1;
                        if (item[1:0] == 2'd3)
                            step_next = 3'd5;
                    end
                    default: begin
                        state_next = QUANTIZE;
                        step_next = 3'd0;
                    end
                endcase
            end
            QUANTIZE: begin
                if (quant_done)
                    state_next = TAIL;
            end
            TAIL: begin
                if (finishing)
                    state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // The phase flags stand in for state decodes on wide banks and ports
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            step <= 3'd0;
            item <= 5'd0;
            energy_phase <= 1'b0;
            project_phase <= 1'b0;
            dd_phase <= 1'b0;
            doppler_feed <= 1'b0;
            quantizing <= 1'b0;
        end else begin
            state <= state_next;
            step <= step_next;
            item <= item_next;
            energy_phase <= energy_next;
            project_phase <= project_next;
            dd_phase <= dd_next;
            doppler_feed <= doppler_feed_next;
            quantizing <= quantizing_next;
        end
    end

    // snapshot and z reads, with the tags that travel to the lanes
    reg       a_valid;
    reg [1:0] a_kind;
    reg       a_y_first;
    reg       a_y_last;
    reg       a_e_first;
    reg       a_e_last;
    reg [8:0] a_s;
    reg       a_b;
    reg [3:0] a_tau;
    reg [2:0] a_t;
    reg       a_dq;
    reg       a_sub;

    always @(posedge clk) begin
        if (rst) begin
            issue_on <= 1'b0;
            snap_rd_en <= 1'b0;
            z_rd_en <= 1'b0;
            a_valid <= 1'b0;
        end else begin
            snap_rd_en <= energy_issue | project_issue;
            z_rd_en <= dd_issue;
            a_valid <= energy_issue | project_issue | dd_issue;
            if (starting | ((state == WEIGHTS) & set_held) | (project_phase & comb_z_done))
                issue_on <= 1'b1;
            else if ((energy_issue & energy_pass_end & (issue_s >= LAST_PASS_S)) | project_last_read | (dd_issue & dd_pass_end & dd_issue_final))
                issue_on <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (starting | ((state == WEIGHTS) & set_held) | (project_phase & comb_z_done)) begin
            issue_t <= 3'd0;
            issue_addr <= 8'd0;
            issue_half <= 1'b0;
            issue_s <= 9'd0;
            issue_bp <= 3'd0;
            issue_nest <= 10'd0;
        end else if (energy_issue) begin
            issue_addr <= issue_addr + 8'd1;
            if (issue_addr == 8'd255)
                issue_t <= energy_pass_end ? 3'd0 : issue_t + 3'd1;
            if (energy_pass_end)
                issue_s <= issue_s + {6'd0, LANE_COUNT};
        end else if (project_phase) begin
            issue_half <= ~issue_half;
            if (project_issue) begin
                issue_addr[6:0] <= issue_addr[6:0] + 7'd1;
                if (issue_addr[6:0] == 7'd127)
                    issue_t <= project_pass_end ? 3'd0 : issue_t + 3'd1;
                if (project_pass_end)
                    issue_bp <= issue_bp + 3'd1;
            end
        end else if (dd_issue) begin
            issue_addr[0] <= ~issue_addr[0];
            if (issue_addr[0])
                issue_t <= dd_pass_end ? 3'd0 : issue_t + 3'd1;
            if (dd_pass_end)
                issue_nest <= nest_next(issue_nest, sub_last, bp_last, run_rank2, dq_last);
        end
    end

    always @(posedge clk) begin
        snap_rd_bank <= issue_t;
        snap_rd_addr <= project_phase ? {issue_addr[6:1], project_polarization, issue_addr[0]} : issue_addr;
        z_rd_addr <= {issue_nest[4:1], issue_t, issue_addr[0]};
        a_kind <= project_phase ? KIND_PROJECT : (dd_phase ? KIND_DD : KIND_ENERGY);
        a_s <= project_phase ? {1'b0, sel_group, sel_beams[4*project_beam +: 4]} : issue_s;
        a_b <= issue_addr[0];
        a_tau <= issue_nest[9:6];
        a_t <= issue_t;
        a_dq <= issue_nest[5];
        a_sub <= issue_nest[0];
        if (dd_phase) begin
            a_y_first <= (issue_t == 3'd0) & ~issue_addr[0];
            a_y_last <= dd_pass_end;
            a_e_first <= (issue_t == 3'd0) & ~issue_addr[0];
            a_e_last <= dd_pass_end;
        end else begin
            a_y_first <= ~issue_addr[0];
            a_y_last <= issue_addr[0];
            a_e_first <= energy_phase & (issue_t == 3'd0) & (issue_addr == 8'd0);
            a_e_last <= energy_phase & energy_pass_end;
        end
    end

    // second tag stage, in the cycle the store selects its bank
    reg       b_valid;
    reg [1:0] b_kind;
    reg       b_y_first;
    reg       b_y_last;
    reg       b_e_first;
    reg       b_e_last;
    reg       b_b;
    reg [3:0] b_tau;
    reg [2:0] b_t;
    reg       b_dq;
    reg       b_sub;

    always @(posedge clk) begin
        if (rst)
            b_valid <= 1'b0;
        else
            b_valid <= a_valid;
    end

    always @(posedge clk) begin
        b_kind <= a_kind;
        b_y_first <= a_y_first;
        b_y_last <= a_y_last;
        b_e_first <= a_e_first;
        b_e_last <= a_e_last;
        b_b <= a_b;
        b_tau <= a_tau;
        b_t <= a_t;
        b_dq <= a_dq;
        b_sub <= a_sub;
    end

    // lane commands, registered to meet the read data in cycle 3
    always @(posedge clk) begin
        if (rst)
            op_valid <= 1'b0;
        else
            op_valid <= b_valid;
    end

    always @(posedge clk) begin
        op_y_first <= b_y_first;
        op_y_last <= b_y_last;
        op_e_first <= b_e_first;
        op_e_last <= b_e_last;
        op_shift <= (b_kind == KIND_DD);
    end

    genvar lane;
    genvar slot;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_phases
            wire [2:0] lane_number = lane;
            reg  [8:0] lane_s;

            // add the lane's beam offset a stage ahead of the phase tables
            always @(posedge clk) begin
                lane_s <= (a_kind == KIND_ENERGY) ? a_s + {6'd0, lane_number} : a_s;
            end

            wire [2:0] bin_offset = (b_sub ? LANE_COUNT : 3'd0) + lane_number;
            wire [4:0] bin = {2'b00, b_dq, 2'b00} + {2'b00, bin_offset};
            wire [5:0] time_bin = b_t * bin[2:0];
            wire [4:0] doppler_term = {time_bin[2:0], 2'b00} << (2'd3 - run_n4_log2);
            wire       bin_on = ({1'b0, bin} < {2'b00, n4_count}) & (bin_offset < 3'd4);
            wire       lane_on = (b_kind == KIND_ENERGY) ? ~lane_s[8] : ((b_kind == KIND_PROJECT) ? (lane == 0) : bin_on);

            for (slot = 0; slot < 8; slot = slot + 1) begin : slots
                wire [4:0] delay_term = ({1'b0, b_tau} * (2 * slot)) + {b_b & b_tau[0], 4'd0};
                wire [4:0] index = (b_kind == KIND_DD) ? delay_term + doppler_term : beam_phase(lane_s[7:0], run_layout, slot, b_b);

                always @(posedge clk) begin
                    op_phase[48*lane+6*slot +: 6] <= lane_on ? {1'b0, index} : 6'b100000;
                end
            end
        end
    endgenerate

    // energy phase: each pass's energies to the search list in order of s
    reg [32*LANES-1:0] energy_hold;
    reg                feeding;
    reg [2:0]          feed_left;
    reg [8:0]          feed_s;
    reg                group_read;
    reg [2:0]          feed_left_next;
    reg [8:0]          feed_s_next;
    reg                group_read_next;
    reg                group_compare;
    reg                group_better;
    reg                group_update;
    reg [1:0]          read_step;
    reg                read_wait;
    reg                read_take;
    reg                last_wait;
    reg                last_take;
    reg [31:0]         list_energy;
    reg [3:0]          list_index;
    reg [33:0]         group_sum;
    reg [3:0]          group_id;
    reg [15:0]         mask;
    reg [33:0]         best_sum;
    reg [15:0]         best_mask;
    reg [127:0]        slot_word;

    wire group_last = group_read & (read_step == beam_last);

    assign energy_done = feed_s[8] & ~group_read & ~read_wait & ~read_take & ~group_compare & ~group_update;

    // Feeding enables most energy-phase registers, so it is a flip-flop
    // loaded from the next values of its terms.
    always @(*) begin
        feed_left_next = feed_left;
        feed_s_next = feed_s;
        group_read_next = group_read;
        if (rst | starting) begin
            feed_left_next = 3'd0;
            feed_s_next = 9'd0;
            group_read_next = 1'b0;
        end else begin
            if (lane_e_valid & energy_phase)
                feed_left_next = LANE_COUNT;
            else if (feeding)
                feed_left_next = feed_left - 3'd1;

            if (feeding)
                feed_s_next = feed_s + 9'd1;

            if (feeding & (feed_s[3:0] == 4'd15))
                group_read_next = 1'b1;
            else if (group_last)
                group_read_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        feed_left <= feed_left_next;
        feed_s <= feed_s_next;
        group_read <= group_read_next;
        if (rst) begin
            feeding <= 1'b0;
            group_compare <= 1'b0;
            group_update <= 1'b0;
        end else begin
            feeding <= energy_next & (feed_left_next != 3'd0) & ~group_read_next & ~feed_s_next[8];
            group_compare <= ~starting & last_take;
            group_update <= ~starting & group_compare;
        end
    end

    always @(posedge clk) begin
        if (lane_e_valid & energy_phase)
            energy_hold <= lane_e_data;
        else if (feeding)
            energy_hold <= energy_hold >> 32;
    end

    // A list read reaches the list a cycle after it is issued, and its data is
    // registered before use, so every read is taken two cycles after issue.
    wire list_read = group_read | (((state == DOPPLER_SEARCH) | (state == DELAY_SEARCH)) & (step == 3'd2));

    always @(posedge clk) begin
        if (rst) begin
            read_wait <= 1'b0;
            read_take <= 1'b0;
            last_wait <= 1'b0;
            last_take <= 1'b0;
        end else begin
            read_wait <= list_read;
            read_take <= read_wait;
            last_wait <= group_last;
            last_take <= last_wait;
        end
    end

    always @(posedge clk) begin
        list_energy <= srch_rd_energy;
        list_index <= srch_rd_index[3:0];
    end

    // top L of each group, summed, and the best group so far
    always @(posedge clk) begin
        if (feeding & (feed_s[3:0] == 4'd15)) begin
            read_step <= 2'd0;
            group_sum <= 34'd0;
            group_id <= feed_s[7:4];
        end else begin
            if (group_read)
                read_step <= read_step + 2'd1;
            if (read_take)
                group_sum <= group_sum + {2'b00, list_energy};
        end
    end

    // compare a cycle ahead of the update
    always @(posedge clk) begin
        group_better <= (group_id == 4'd0) | (group_sum > best_sum);
    end

    always @(posedge clk) begin
        if (group_update & group_better) begin
            best_sum <= group_sum;
            sel_group <= group_id;
            best_mask <= mask;
        end
    end

    // choice masks, built from the list and sorted into ascending order
    wire [15:0] lowest_bit = mask & (~mask + 16'd1);
    wire [3:0]  lowest = one_hot_position(lowest_bit);
    wire        sorting = ((state == BEAMS) & (step >= 3'd1) & (step <= 3'd4)) | (((state == DOPPLER_SEARCH) | (state == DELAY_SEARCH)) & (step == 3'd4));
    reg [15:0] sorted;

    always @(posedge clk) begin
        if ((feeding & (feed_s[3:0] == 4'd15)) | ((state == DOPPLER_SEARCH) & (step == 3'd1)) | ((state == DELAY_SEARCH) & (step == 3'd1)))
            mask <= 16'd0;
        else if (read_take)
            mask <= mask | (16'd1 << list_index);
        else if ((state == BEAMS) & (step == 3'd0))
            mask <= best_mask;
        else if (sorting)
            mask <= mask & ~lowest_bit;
    end

    always @(posedge clk) begin
        if (sorting)
            sorted <= {lowest, sorted[15:4]};
    end

    always @(posedge clk) begin
        if ((state == BEAMS) & (step == 3'd5))
            sel_beams <= sorted;
        if ((state == DOPPLER_SEARCH) & (step == 3'd5))
            sel_bins <= sorted[7:0];
        if ((state == DELAY_SEARCH) & (step == 3'd5))
            sel_delays <= sorted;
    end

    // cube words, assembled over the sub-passes of lane results
    reg [9:0]   y_nest;
    reg [9:0]   e_nest;
    reg [127:0] cube_word;
    reg         cube_write;
    reg         cube_dq;
    reg [7:0]   cube_addr;

    wire dd_y = lane_y_valid & dd_phase;
    wire dd_e = lane_e_valid & dd_phase;
    wire e_group_first = (e_nest[4:0] == 5'd0);
    wire e_group_last = (e_nest[4] == run_rank2) & (e_nest[3:1] == bp_last) & (e_nest[0] == sub_last);
    wire e_final = e_group_last & (e_nest[9:6] == 4'd15) & (e_nest[5] == dq_last);

    assign dd_done = dd_e & e_final;

    always @(posedge clk) begin
        if (project_phase & comb_z_done) begin
            y_nest <= 10'd0;
            e_nest <= 10'd0;
        end else begin
            if (dd_y)
                y_nest <= nest_next(y_nest, sub_last, bp_last, run_rank2, dq_last);
            if (dd_e)
                e_nest <= nest_next(e_nest, sub_last, bp_last, run_rank2, dq_last);
        end
    end

    // Slot k of a cube word comes from lane k in sub-pass 0 and from lane
    // k - LANES in sub-pass 1, which only exists with fewer than four lanes.
    wire [127:0] first_y;
    wire [127:0] second_y;
    wire [127:0] first_e;
    wire [127:0] second_e;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : result_slots
            if (slot < LANES) begin : first_pass
                assign first_y[32*slot +: 32] = lane_y_data[32*slot +: 32];
                assign first_e[32*slot +: 32] = lane_e_data[32*slot +: 32];
                assign second_y[32*slot +: 32] = 32'd0;
                assign second_e[32*slot +: 32] = 32'd0;
            end else begin : second_pass
                assign first_y[32*slot +: 32] = 32'd0;
                assign first_e[32*slot +: 32] = 32'd0;
                assign second_y[32*slot +: 32] = lane_y_data[32*(slot-LANES) +: 32];
                assign second_e[32*slot +: 32] = lane_e_data[32*(slot-LANES) +: 32];
            end

            always @(posedge clk) begin
                if (dd_y & ~y_nest[0])
                    cube_word[32*slot +: 32] <= first_y[32*slot +: 32];
                else if (dd_y & (slot >= LANES))
                    cube_word[32*slot +: 32] <= second_y[32*slot +: 32];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            cube_write <= 1'b0;
        else
            cube_write <= dd_y & (y_nest[0] == sub_last);
    end

    always @(posedge clk) begin
        if (dd_y) begin
            cube_dq <= y_nest[5];
            cube_addr <= {y_nest[4:1], y_nest[9:6]};
        end
    end

    // pair energies of (tau, dq) in the slot word, then into the Doppler sums
    reg         add_in_place;
    reg         doppler_swap;
    reg         low_load;
    reg         high_load;
    reg [255:0] doppler;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : pair_slots
            wire        covered = e_nest[0] ? (slot >= LANES) : (slot < LANES);
            wire [31:0] energy = (slot < LANES) ? first_e[32*slot +: 32] : second_e[32*slot +: 32];

            always @(posedge clk) begin
                if (feeding & (feed_s[1:0] == slot))
                    slot_word[32*slot +: 32] <= energy_hold[31:0];
                else if (dd_e & e_group_first)
                    slot_word[32*slot +: 32] <= first_e[32*slot +: 32];
                else if (dd_e & covered)
                    slot_word[32*slot +: 32] <= slot_word[32*slot +: 32] + energy;
            end
        end
    endgenerate

    wire sum_ready = dd_e & e_group_last;
    wire clear_sums = project_phase & comb_z_done;

    // Every load of the sums has its own enable and select flip-flops. The
    // clear is a load with no select, a cycle after the projection ends.
    always @(posedge clk) begin
        if (rst) begin
            add_in_place <= 1'b0;
            doppler_swap <= 1'b0;
            low_load <= 1'b0;
            high_load <= 1'b0;
        end else begin
            add_in_place <= sum_ready & ~dq_last;
            doppler_swap <= sum_ready & dq_last;
            low_load <= sum_ready | clear_sums | doppler_feed_next;
            high_load <= (sum_ready & dq_last) | clear_sums | doppler_feed_next;
        end
    end

    // Four adders serve the eight sums. With eight bins the (tau, dq) groups
    // alternate between dq 0 and 1, so the halves swap after every sum and the
    // adders always take slots 0 to 3. The last swap restores bin order.
    wire [127:0] doppler_sum;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : doppler_adders
            assign doppler_sum[32*slot +: 32] = doppler[32*slot +: 32] + slot_word[32*slot +: 32];
        end

        for (slot = 0; slot < 8; slot = slot + 1) begin : doppler_slots
            wire [31:0] above;
            wire [31:0] loaded;

            if (slot == 7) begin : top
                assign above = 32'd0;
            end else begin : below
                assign above = doppler[32*slot+32 +: 32];
            end

            if (slot < 4) begin : low_half
                assign loaded = ({32{add_in_place}} & doppler_sum[32*slot +: 32])
                              | ({32{doppler_swap}} & doppler[32*slot+128 +: 32])
                              | ({32{doppler_feed}} & above);

                always @(posedge clk) begin
                    if (low_load)
                        doppler[32*slot +: 32] <= loaded;
                end
            end else begin : high_half
                assign loaded = ({32{doppler_swap}} & doppler_sum[32*slot-128 +: 32])
                              | ({32{doppler_feed}} & above);

                always @(posedge clk) begin
                    if (high_load)
                        doppler[32*slot +: 32] <= loaded;
                end
            end
        end
    endgenerate

    // delay energies: sum the chosen bins' pair energies of each tau
    reg  [31:0] part_0;
    reg  [31:0] part_1;
    reg  [31:0] delay_energy;

    // scratch port: beam energies, pair energies, delay-search reads
    always @(posedge clk) begin
        if (rst) begin
            sc_en <= 1'b0;
            sc_we <= 1'b0;
        end else if (feeding & (feed_s[1:0] == 2'd3)) begin
            sc_en <= 1'b1;
            sc_we <= 1'b1;
        end else if (dd_e & e_group_last) begin
            sc_en <= 1'b1;
            sc_we <= 1'b1;
        end else if ((state == DELAY_SEARCH) & (step == 3'd1) & ((delay_micro == 3'd0) | ((delay_micro == 3'd1) & dq_last))) begin
            sc_en <= 1'b1;
            sc_we <= 1'b0;
        end else begin
            sc_en <= 1'b0;
            sc_we <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (feeding)
            sc_addr <= {2'b00, feed_s[7:2]};
        else if (dd_e)
            sc_addr <= {3'b010, e_nest[9:6], e_nest[5]};
        else
            sc_addr <= {3'b010, tau_count, delay_micro[0]};
    end

    assign sc_wdata = slot_word;

    wire [3:0] bin_0 = sel_bins[3:0];
    wire [3:0] bin_1 = sel_bins[7:4];
    wire       word_dq = (delay_micro == 3'd3);
    wire       use_0 = (bin_0[2] == word_dq);
    wire       use_1 = run_qe2 & (bin_1[2] == word_dq);
    wire       word_live = (delay_micro == 3'd2) | ((delay_micro == 3'd3) & dq_last);

    always @(posedge clk) begin
        if ((state != DELAY_SEARCH) | (step != 3'd1) | (delay_micro == 3'd5)) begin
            delay_micro <= 3'd0;
        end else begin
            delay_micro <= delay_micro + 3'd1;
        end
    end

    always @(posedge clk) begin
        if ((state == DELAY_SEARCH) & (step == 3'd0))
            tau_count <= 4'd0;
        else if ((state == DELAY_SEARCH) & (step == 3'd1) & (delay_micro == 3'd5))
            tau_count <= tau_count + 4'd1;
    end

    always @(posedge clk) begin
        part_0 <= (word_live & use_0) ? sc_rdata[32*bin_0[1:0] +: 32] : 32'd0;
        part_1 <= (word_live & use_1) ? sc_rdata[32*bin_1[1:0] +: 32] : 32'd0;
        if (delay_micro == 3'd3)
            delay_energy <= part_0 + part_1;
        else if (delay_micro == 3'd4)
            delay_energy <= delay_energy + part_0 + part_1;
    end

    // search list port, handed to the quantizer while it runs
    reg        own_clear;
    reg        own_valid;
    reg [31:0] own_energy;
    reg [9:0]  own_index;
    reg [4:0]  own_pos;

    // The list still holds the previous report's coefficients, so it is
    // cleared while the energy phase waits for its first pass.
    always @(*) begin
        own_clear = 1'b0;
        own_valid = 1'b0;
        own_energy = energy_hold[31:0];
        own_index = {1'b0, feed_s};
        own_pos = {3'b000, read_step};
        if (energy_phase) begin
            own_clear = group_last | ((feed_s == 9'd0) & ~feeding);
            own_valid = feeding;
        end else if (state == DOPPLER_SEARCH) begin
            own_clear = (step == 3'd0);
            own_valid = (step == 3'd1);
            own_energy = doppler[31:0];
            own_index = {5'd0, item};
            own_pos = item;
        end else if (state == DELAY_SEARCH) begin
            own_clear = (step == 3'd0);
            own_valid = (step == 3'd1) & (delay_micro == 3'd5);
            own_energy = delay_energy;
            own_index = {6'd0, tau_count};
            own_pos = item;
        end
    end

    // The list port is registered, so the sequencer's own accesses reach the
    // list a cycle late. The quantizer's port is taken a cycle ahead and
    // arrives on time.
    always @(posedge clk) begin
        if (rst) begin
            srch_clear <= 1'b0;
            srch_in_valid <= 1'b0;
        end else if (quantizing) begin
            srch_clear <= q_clear_next;
            srch_in_valid <= q_in_valid_next;
        end else begin
            srch_clear <= own_clear;
            srch_in_valid <= own_valid;
        end
    end

    always @(posedge clk) begin
        if (quantizing) begin
            srch_in_energy <= q_in_energy;
            srch_in_index <= q_in_index;
            srch_rd_pos <= q_rd_pos_next;
        end else begin
            srch_in_energy <= own_energy;
            srch_in_index <= own_index;
            srch_rd_pos <= own_pos;
        end
    end

    // coefficient cube port, handed to the quantizer the same way
    assign cc_en = quantizing ? {2{q_cc_en}} : ({2{cube_write}} & {cube_dq, ~cube_dq});
    assign cc_we = ~quantizing & cube_write;
    assign cc_addr = quantizing ? q_cc_addr : cube_addr;
    assign cc_wdata = cube_word;

    // start the quantizer
    always @(posedge clk) begin
        if (rst)
            quant_start <= 1'b0;
        else
            quant_start <= (state == DELAY_SEARCH) & (step == 3'd5);
    end

    assign set_n4_log2 = run_n4_log2;
    assign set_layout = run_layout;
    assign set_l4 = run_l4;
    assign set_rank2 = run_rank2;
    assign set_mv_log2 = run_mv_log2;
    assign set_qe2 = run_qe2;
    assign set_k0 = run_k0;
    assign set_seq = run_seq;

    // combiner tags, counted on lane 0's results
    reg [2:0] comb_bp_count;
    reg [2:0] comb_t_count;
    reg [5:0] comb_fr_count;

    assign comb_y_valid = lane_y_valid & project_phase;
    assign comb_bp = comb_bp_count;
    assign comb_t = comb_t_count;
    assign comb_f = comb_fr_count[5:2];
    assign comb_r = comb_fr_count[1:0];
    assign comb_final = (comb_bp_count == bp_last) & (comb_t_count == n4_last) & (comb_fr_count == 6'd63);
    assign comb_rank2 = run_rank2;

    always @(posedge clk) begin
        if ((state == WEIGHTS) & set_held) begin
            comb_bp_count <= 3'd0;
            comb_t_count <= 3'd0;
            comb_fr_count <= 6'd0;
        end else if (comb_y_valid) begin
            comb_fr_count <= comb_fr_count + 6'd1;
            if (comb_fr_count == 6'd63) begin
                comb_t_count <= (comb_t_count == n4_last) ? 3'd0 : comb_t_count + 3'd1;
                if (comb_t_count == n4_last)
                    comb_bp_count <= comb_bp_count + 3'd1;
            end
        end
    end

    // clock enables, held on through reset so gated registers see it
    // The enables take their own copy of the reset, because the main one reaches the gates only through its wide
    // buffer tree, after the gates' early clock.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_gates
            assign lane_clock_en[lane] = gate_rst | energy_phase | dd_phase | ((lane == 0) & project_phase);
        end
    endgenerate

    assign comb_clock_en = gate_rst | project_phase;
    assign search_clock_en = gate_rst | energy_phase | (state == DOPPLER_SEARCH) | (state == DELAY_SEARCH) | quantizing;

endmodule
