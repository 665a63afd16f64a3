// Register file

module csi_regfile #(
    parameter LANES = 4
) (
    input              clk,
    input              rst,

    input              req,
    input              write,
    input      [9:0]   addr,
    input      [31:0]  wdata,
    input              cancel,
    output reg         done,
    output reg [31:0]  rdata,
    output reg         err,

    output     [3:0]   cfg_n4,
    output             cfg_layout,
    output             cfg_l4,
    output             cfg_rank2,
    output     [2:0]   cfg_mv,
    output             cfg_q2,
    output     [5:0]   cfg_k0,
    output             ctrl_run,
    output reg         dbg_bb_req,
    output reg         dbg_cc_req,
    output     [1:0]   dbg_macro,
    output     [7:0]   dbg_addr,
    output reg         irq_core,

    input              eng_busy,
    input              eng_weights_full,
    input              eng_pending,
    input              rpt_done,
    input              last_taken,
    input              dbg_bb_ack,
    input      [127:0] dbg_bb_data,
    input              dbg_cc_ack,
    input      [127:0] dbg_cc_data
);

    localparam [2:0] REG_ID       = 3'd0;
    localparam [2:0] REG_CAP      = 3'd1;
    localparam [2:0] REG_CTRL     = 3'd2;
    localparam [2:0] REG_CFG      = 3'd3;
    localparam [2:0] REG_STATUS   = 3'd4;
    localparam [2:0] REG_IRQ      = 3'd5;
    localparam [2:0] REG_DBG_ADDR = 3'd6;
    localparam [2:0] REG_DBG_DATA = 3'd7;

    localparam [31:0] ID_VALUE   = 32'h43534931;
    localparam [7:0]  MACRO_COUNT = 8'd22;

    reg         run_q;
    reg         irq_en_q;
    reg  [3:0]  n4_q;
    reg         layout_q;
    reg         l4_q;
    reg         rank2_q;
    reg  [2:0]  mv_q;
    reg         q2_q;
    reg  [5:0]  k0_q;
    reg  [7:0]  reports_q;
    reg         irq_done_q;
    reg  [7:0]  dbg_word_q;
    reg  [2:0]  dbg_memory_q;
    reg  [1:0]  dbg_part_q;

    // Decode the access
    wire       mapped = (addr[9:3] == 7'd0);
    wire [2:0] index = addr[2:0];
    wire       write_hit = req & write & mapped;
    wire       read_hit = req & ~write & mapped;

    // Check a CFG write
    wire [3:0] new_n4 = wdata[3:0];
    wire [2:0] new_mv = wdata[10:8];
    wire [5:0] new_k0 = wdata[21:16];
    wire       n4_ok = (new_n4 == 4'd1) | (new_n4 == 4'd2) | (new_n4 == 4'd4) | (new_n4 == 4'd8);
    wire       mv_ok = (new_mv == 3'd1) | (new_mv == 3'd2) | (new_mv == 3'd4);
    wire       k0_ok = (new_k0 != 6'd0) & (new_k0 <= 6'd32);
    wire       cfg_ok = n4_ok & mv_ok & k0_ok;
    wire       cfg_refused = write_hit & (index == REG_CFG) & ~cfg_ok;

    // Start or refuse a debug read
    wire dbg_read = read_hit & (index == REG_DBG_DATA);
    wire dbg_memory_bad = dbg_memory_q[2] & dbg_memory_q[1];
    wire dbg_refused = dbg_read & (eng_busy | last_taken | dbg_memory_bad);
    wire dbg_start = dbg_read & ~dbg_refused;

    // A waiting debug read ends with the engine answer. A last word accepted in
    // the same cycle as the answer is too late to spoil the data, so the answer wins.
    wire dbg_waiting = dbg_bb_req | dbg_cc_req;
    wire dbg_answered = (dbg_bb_req & dbg_bb_ack) | (dbg_cc_req & dbg_cc_ack);
    wire dbg_aborted = dbg_waiting & ~dbg_answered & last_taken;

    // Pick the 32-bit part of each memory first, so the request flops select
    // 32 bits rather than 128
    reg [31:0] bb_part;
    reg [31:0] cc_part;
    always @(*) begin
        case (dbg_part_q)
            2'd0: begin
                bb_part = dbg_bb_data[31:0];
                cc_part = dbg_cc_data[31:0];
            end
            2'd1: begin
                bb_part = dbg_bb_data[63:32];
                cc_part = dbg_cc_data[63:32];
            end
            2'd2: begin
                bb_part = dbg_bb_data[95:64];
                cc_part = dbg_cc_data[95:64];
            end
            default: begin
                bb_part = dbg_bb_data[127:96];
                cc_part = dbg_cc_data[127:96];
            end
        endcase
    end

    wire [31:0] dbg_part = dbg_bb_req ? bb_part : cc_part;

    // Select the read value
    reg [31:0] read_value;
    always @(*) begin
        case (index)
            REG_ID:       read_value = ID_VALUE;
            REG_CAP:      read_value = {16'd0, MACRO_COUNT, 5'd0, LANES[2:0]};
            REG_CTRL:     read_value = {30'd0, irq_en_q, run_q};
            REG_CFG:      read_value = {10'd0, k0_q, 3'd0, q2_q, 1'b0, mv_q, 1'b0, rank2_q, l4_q, layout_q, n4_q};
            REG_STATUS:   read_value = {16'd0, reports_q, 5'd0, eng_pending, eng_weights_full, eng_busy};
            REG_IRQ:      read_value = {31'd0, irq_done_q};
            REG_DBG_ADDR: read_value = {18'd0, dbg_part_q, 1'b0, dbg_memory_q, dbg_word_q};
            default:      read_value = 32'd0;
        endcase
    end

    // Answer the access
    always @(posedge clk) begin
        if (rst)
            done <= 1'b0;
        else
            done <= (req & ~dbg_start) | dbg_answered | dbg_aborted;
    end

    always @(posedge clk) begin
        if (req) begin
            rdata <= read_value;
            err <= ~mapped | cfg_refused | dbg_refused;
        end else if (dbg_waiting) begin
            rdata <= dbg_part;
            err <= dbg_aborted;
        end
    end

    // Drive the debug request
    always @(posedge clk) begin
        if (rst) begin
            dbg_bb_req <= 1'b0;
            dbg_cc_req <= 1'b0;
        end else if (dbg_start) begin
            dbg_bb_req <= ~dbg_memory_q[2];
            dbg_cc_req <= dbg_memory_q[2];
        end else if (dbg_answered | last_taken | cancel) begin
            dbg_bb_req <= 1'b0;
            dbg_cc_req <= 1'b0;
        end
    end

    // Write CTRL
    always @(posedge clk) begin
        if (rst) begin
            run_q <= 1'b0;
            irq_en_q <= 1'b0;
        end else if (write_hit & (index == REG_CTRL)) begin
            run_q <= wdata[0];
            irq_en_q <= wdata[1];
        end
    end

    // Write CFG
    always @(posedge clk) begin
        if (rst) begin
            n4_q <= 4'd1;
            layout_q <= 1'b0;
            l4_q <= 1'b0;
            rank2_q <= 1'b0;
            mv_q <= 3'd1;
            q2_q <= 1'b0;
            k0_q <= 6'd8;
        end else if (write_hit & (index == REG_CFG) & cfg_ok) begin
            n4_q <= new_n4;
            layout_q <= wdata[4];
            l4_q <= wdata[5];
            rank2_q <= wdata[6];
            mv_q <= new_mv;
            q2_q <= wdata[12];
            k0_q <= new_k0;
        end
    end

    // Write DBG_ADDR
    always @(posedge clk) begin
        if (rst) begin
            dbg_word_q <= 8'd0;
            dbg_memory_q <= 3'd0;
            dbg_part_q <= 2'd0;
        end else if (write_hit & (index == REG_DBG_ADDR)) begin
            dbg_word_q <= wdata[7:0];
            dbg_memory_q <= wdata[10:8];
            dbg_part_q <= wdata[13:12];
        end
    end

    // Count reports
    always @(posedge clk) begin
        if (rst)
            reports_q <= 8'd0;
        else if (rpt_done)
            reports_q <= reports_q + 8'd1;
    end

    // Set or clear IRQ.DONE, set first
    always @(posedge clk) begin
        if (rst)
            irq_done_q <= 1'b0;
        else if (rpt_done)
            irq_done_q <= 1'b1;
        else if (write_hit & (index == REG_IRQ) & wdata[0])
            irq_done_q <= 1'b0;
    end

    // Register the interrupt ahead of its synchronizer
    always @(posedge clk) begin
        if (rst)
            irq_core <= 1'b0;
        else
            irq_core <= irq_done_q & irq_en_q;
    end

    assign cfg_n4 = n4_q;
    assign cfg_layout = layout_q;
    assign cfg_l4 = l4_q;
    assign cfg_rank2 = rank2_q;
    assign cfg_mv = mv_q;
    assign cfg_q2 = q2_q;
    assign cfg_k0 = k0_q;
    assign ctrl_run = run_q;
    assign dbg_macro = dbg_memory_q[1:0];
    assign dbg_addr = dbg_word_q;

endmodule
