// Shimmy-CSI top

module shimmy_csi #(
    parameter LANES = 3
) (
    input          clk,
    input          rst_n,
    input          hclk,
    input          hresetn,
    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    input          chest_valid,
    output         chest_ready,
    input  [255:0] chest_data,
    input  [11:0]  chest_tag,

    input          wt_valid,
    output         wt_ready,
    input  [127:0] wt_data,
    input          wt_last,

    output         rpt_valid,
    input          rpt_ready,
    output [63:0]  rpt_data,
    output         rpt_last,

    input          hsel,
    input  [11:0]  haddr,
    input  [1:0]   htrans,
    input          hwrite,
    input  [2:0]   hsize,
    input  [31:0]  hwdata,
    input          hready,
    output [31:0]  hrdata,
    output         hreadyout,
    output         hresp,
    output         irq
);

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // core reset
    // The bridge takes the registered reset into hclk: the bypassed one would carry rst_n through to the hclk
    // synchronizer in test mode, a path of the clk port's input budget with no flop on it.
    wire rst;
    wire rst_sync;

    csi_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst),
        .rst_sync  (rst_sync)
    );

    // Synchronize the core reset again for the clock-gate enables alone
    // The gates sit early on the clock tree, and the main reset reaches them only after its own wide buffer tree.
    wire gate_rst;

    csi_reset_sync u_gate_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (gate_rst),
        // Only the bypassed reset is used here
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_sync  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // AHB-Lite slave, bridge and registers
    wire        fabric_rst;
    wire        irq_core;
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

    csi_ahb_slave u_ahb_slave (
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

    csi_cdc_bridge u_cdc_bridge (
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

    wire [3:0]   cfg_n4;
    wire         cfg_layout;
    wire         cfg_l4;
    wire         cfg_rank2;
    wire [2:0]   cfg_mv;
    wire         cfg_q2;
    wire [5:0]   cfg_k0;
    wire         ctrl_run;
    wire         dbg_bb_req;
    wire         dbg_cc_req;
    wire [1:0]   dbg_macro;
    wire [7:0]   dbg_addr;
    wire         dbg_bb_ack;
    wire [127:0] dbg_bb_data;
    wire         dbg_cc_ack;
    wire [127:0] dbg_cc_data;
    wire         eng_busy;
    wire         eng_weights_full;
    wire         eng_pending;
    wire         rpt_done;
    wire         last_taken;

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

    // west edge ingest and the snapshot store
    wire         chest_allow;
    wire         wt_allow;
    wire         snap_wr_en;
    wire [2:0]   snap_wr_bank;
    wire [7:0]   snap_wr_addr;
    wire [255:0] snap_wr_data;
    wire         wt_wr_en;
    wire [7:0]   wt_wr_addr;
    wire [127:0] wt_wr_data;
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

    wire         snap_rd_en;
    wire [2:0]   snap_rd_bank;
    wire [7:0]   snap_rd_addr;
    wire [255:0] snap_rd_data;
    wire         snap_rd_valid;

    csi_snapshot_store u_snapshot_store (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .wr_en     (snap_wr_en),
        .wr_bank   (snap_wr_bank),
        .wr_addr   (snap_wr_addr),
        .wr_data   (snap_wr_data),
        .rd_en     (snap_rd_en),
        .rd_bank   (snap_rd_bank),
        .rd_addr   (snap_rd_addr),
        .rd_data   (snap_rd_data),
        .rd_valid  (snap_rd_valid)
    );

    // weights, z store and scratch
    wire         w_rd_en;
    wire [7:0]   w_rd_addr;
    wire [127:0] w_rd_data;
    wire         z_wr_en;
    wire [7:0]   z_wr_addr;
    wire [255:0] z_wr_data;
    wire         z_rd_en;
    wire [7:0]   z_rd_addr;
    wire [255:0] z_rd_data;
    wire         sc_en;
    wire         sc_we;
    wire [7:0]   sc_addr;
    wire [127:0] sc_wdata;
    wire [127:0] sc_rdata;

    csi_beam_buffer u_beam_buffer (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .wt_wr_en   (wt_wr_en),
        .wt_wr_addr (wt_wr_addr),
        .wt_wr_data (wt_wr_data),
        .w_rd_en    (w_rd_en),
        .w_rd_addr  (w_rd_addr),
        .w_rd_data  (w_rd_data),
        .z_wr_en    (z_wr_en),
        .z_wr_addr  (z_wr_addr),
        .z_wr_data  (z_wr_data),
        .z_rd_en    (z_rd_en),
        .z_rd_addr  (z_rd_addr),
        .z_rd_data  (z_rd_data),
        .sc_en      (sc_en),
        .sc_we      (sc_we),
        .sc_addr    (sc_addr),
        .sc_wdata   (sc_wdata),
        .sc_rdata   (sc_rdata),
        .dbg_req    (dbg_bb_req),
        .dbg_macro  (dbg_macro),
        .dbg_addr   (dbg_addr),
        .dbg_ack    (dbg_bb_ack),
        .dbg_data   (dbg_bb_data)
    );

    // coefficient cube
    wire [1:0]   cc_en;
    wire         cc_we;
    wire [7:0]   cc_addr;
    wire [127:0] cc_wdata;
    wire [255:0] cc_rdata;

    csi_coef_cube u_coef_cube (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .cc_en     (cc_en),
        .cc_we     (cc_we),
        .cc_addr   (cc_addr),
        .cc_wdata  (cc_wdata),
        .cc_rdata  (cc_rdata),
        .dbg_req   (dbg_cc_req),
        .dbg_macro (dbg_macro[0]),
        .dbg_addr  (dbg_addr),
        .dbg_ack   (dbg_cc_ack),
        .dbg_data  (dbg_cc_data)
    );

    // sequencer
    wire                  op_valid;
    wire [48*LANES-1:0]   op_phase;
    wire                  op_y_first;
    wire                  op_y_last;
    wire                  op_e_first;
    wire                  op_e_last;
    wire                  op_shift;
    wire [LANES-1:0]      lane_y_valid;
    wire [32*LANES-1:0]   lane_y_data;
    wire [LANES-1:0]      lane_e_valid;
    wire [32*LANES-1:0]   lane_e_data;
    wire [LANES-1:0]      lane_clock_en;
    wire                  comb_clock_en;
    wire                  search_clock_en;
    wire                  comb_y_valid;
    wire [2:0]            comb_bp;
    wire [2:0]            comb_t;
    wire [3:0]            comb_f;
    wire [1:0]            comb_r;
    wire                  comb_final;
    wire                  comb_rank2;
    wire                  comb_w_done;
    wire                  comb_z_done;
    wire                  srch_clear;
    wire                  srch_in_valid;
    wire [31:0]           srch_in_energy;
    wire [9:0]            srch_in_index;
    wire [4:0]            srch_rd_pos;
    wire [31:0]           srch_rd_energy;
    wire [9:0]            srch_rd_index;
    wire                  srch_rd_valid;
    wire [5:0]            srch_count;
    wire                  quant_start;
    wire                  quant_done;
    wire [1:0]            set_n4_log2;
    wire                  set_layout;
    wire                  set_l4;
    wire                  set_rank2;
    wire [1:0]            set_mv_log2;
    wire                  set_qe2;
    wire [5:0]            set_k0;
    wire [3:0]            set_seq;
    wire [3:0]            sel_group;
    wire [15:0]           sel_beams;
    wire [7:0]            sel_bins;
    wire [15:0]           sel_delays;
    wire                  q_cc_en;
    wire [7:0]            q_cc_addr;
    wire                  q_clear_next;
    wire                  q_in_valid_next;
    wire [31:0]           q_in_energy;
    wire [9:0]            q_in_index;
    wire [4:0]            q_rd_pos_next;

    csi_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk              (clk),
        .rst              (rst),
        .gate_rst         (gate_rst),
        .cfg_n4           (cfg_n4),
        .cfg_layout       (cfg_layout),
        .cfg_l4           (cfg_l4),
        .cfg_rank2        (cfg_rank2),
        .cfg_mv           (cfg_mv),
        .cfg_q2           (cfg_q2),
        .cfg_k0           (cfg_k0),
        .ctrl_run         (ctrl_run),
        .eng_busy         (eng_busy),
        .eng_weights_full (eng_weights_full),
        .eng_pending      (eng_pending),
        .last_taken       (last_taken),
        .last_written     (last_written),
        .wt_set_done      (wt_set_done),
        .rpt_done         (rpt_done),
        .chest_allow      (chest_allow),
        .wt_allow         (wt_allow),
        .snap_rd_en       (snap_rd_en),
        .snap_rd_bank     (snap_rd_bank),
        .snap_rd_addr     (snap_rd_addr),
        .z_rd_en          (z_rd_en),
        .z_rd_addr        (z_rd_addr),
        .sc_en            (sc_en),
        .sc_we            (sc_we),
        .sc_addr          (sc_addr),
        .sc_wdata         (sc_wdata),
        .sc_rdata         (sc_rdata),
        .cc_en            (cc_en),
        .cc_we            (cc_we),
        .cc_addr          (cc_addr),
        .cc_wdata         (cc_wdata),
        .op_valid         (op_valid),
        .op_phase         (op_phase),
        .op_y_first       (op_y_first),
        .op_y_last        (op_y_last),
        .op_e_first       (op_e_first),
        .op_e_last        (op_e_last),
        .op_shift         (op_shift),
        .lane_y_valid     (lane_y_valid[0]),
        .lane_y_data      (lane_y_data),
        .lane_e_valid     (lane_e_valid[0]),
        .lane_e_data      (lane_e_data),
        .comb_y_valid     (comb_y_valid),
        .comb_bp          (comb_bp),
        .comb_t           (comb_t),
        .comb_f           (comb_f),
        .comb_r           (comb_r),
        .comb_final       (comb_final),
        .comb_rank2       (comb_rank2),
        .comb_w_done      (comb_w_done),
        .comb_z_done      (comb_z_done),
        .srch_clear       (srch_clear),
        .srch_in_valid    (srch_in_valid),
        .srch_in_energy   (srch_in_energy),
        .srch_in_index    (srch_in_index),
        .srch_rd_pos      (srch_rd_pos),
        .srch_rd_energy   (srch_rd_energy),
        .srch_rd_index    (srch_rd_index),
        .quant_start      (quant_start),
        .quant_done       (quant_done),
        .set_n4_log2      (set_n4_log2),
        .set_layout       (set_layout),
        .set_l4           (set_l4),
        .set_rank2        (set_rank2),
        .set_mv_log2      (set_mv_log2),
        .set_qe2          (set_qe2),
        .set_k0           (set_k0),
        .set_seq          (set_seq),
        .sel_group        (sel_group),
        .sel_beams        (sel_beams),
        .sel_bins         (sel_bins),
        .sel_delays       (sel_delays),
        .q_cc_en          (q_cc_en),
        .q_cc_addr        (q_cc_addr),
        .q_clear_next     (q_clear_next),
        .q_in_valid_next  (q_in_valid_next),
        .q_in_energy      (q_in_energy),
        .q_in_index       (q_in_index),
        .q_rd_pos_next    (q_rd_pos_next),
        .lane_clock_en    (lane_clock_en),
        .comb_clock_en    (comb_clock_en),
        .search_clock_en  (search_clock_en)
    );

    // operand bus, the OR of the two read registers (each zero when idle)
    wire [255:0] operand = snap_rd_data | z_rd_data;

    // lanes, each on its own gated clock
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire lane_clk;

            csi_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_clock_en[lane]),
                .test_enable (test_mode),
                .gclk        (lane_clk)
            );

            csi_lane u_lane (
                .clk        (lane_clk),
                .rst        (rst),
                .op_valid   (op_valid),
                .op_data    (operand),
                .op_phase   (op_phase[48*lane +: 48]),
                .op_y_first (op_y_first),
                .op_y_last  (op_y_last),
                .op_e_first (op_e_first),
                .op_e_last  (op_e_last),
                .op_shift   (op_shift),
                .y_valid    (lane_y_valid[lane]),
                .y_data     (lane_y_data[32*lane +: 32]),
                .e_valid    (lane_e_valid[lane]),
                .e_data     (lane_e_data[32*lane +: 32])
            );
        end
    endgenerate

    // combiner
    wire comb_clk;

    csi_clock_gate u_comb_gate (
        .clk         (clk),
        .enable      (comb_clock_en),
        .test_enable (test_mode),
        .gclk        (comb_clk)
    );

    csi_combiner u_combiner (
        .clk       (comb_clk),
        .rst       (rst),
        .rank2     (comb_rank2),
        .y_valid   (comb_y_valid),
        .y_data    (lane_y_data[31:0]),
        .tag_bp    (comb_bp),
        .tag_t     (comb_t),
        .tag_f     (comb_f),
        .tag_r     (comb_r),
        .tag_final (comb_final),
        .w_rd_en   (w_rd_en),
        .w_rd_addr (w_rd_addr),
        .w_rd_data (w_rd_data),
        .z_wr_en   (z_wr_en),
        .z_wr_addr (z_wr_addr),
        .z_wr_data (z_wr_data),
        .w_done    (comb_w_done),
        .z_done    (comb_z_done)
    );

    // search list
    wire search_clk;

    csi_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (search_clock_en),
        .test_enable (test_mode),
        .gclk        (search_clk)
    );

    csi_search u_search (
        .clk       (search_clk),
        .rst       (rst),
        .clear     (srch_clear),
        .in_valid  (srch_in_valid),
        .in_energy (srch_in_energy),
        .in_index  (srch_in_index),
        .rd_pos    (srch_rd_pos),
        .rd_energy (srch_rd_energy),
        .rd_index  (srch_rd_index),
        .rd_valid  (srch_rd_valid),
        .count     (srch_count)
    );

    // quantizer and packer
    wire        fld_valid;
    wire [63:0] fld_bits;
    wire [6:0]  fld_width;
    wire        fld_align;
    wire        fld_end;
    wire        fld_ready;

    csi_quantizer u_quantizer (
        .clk             (clk),
        .rst             (rst),
        .start           (quant_start),
        .done            (quant_done),
        .cfg_n4_log2     (set_n4_log2),
        .cfg_layout      (set_layout),
        .cfg_l4          (set_l4),
        .cfg_rank2       (set_rank2),
        .cfg_mv_log2     (set_mv_log2),
        .cfg_qe2         (set_qe2),
        .cfg_k0          (set_k0),
        .sel_group       (sel_group),
        .sel_beams       (sel_beams),
        .sel_bins        (sel_bins),
        .sel_delays      (sel_delays),
        .seq             (set_seq),
        .q_cc_en         (q_cc_en),
        .q_cc_addr       (q_cc_addr),
        .cc_rdata        (cc_rdata),
        .q_clear         (),
        .q_in_valid      (),
        .q_in_energy     (q_in_energy),
        .q_in_index      (q_in_index),
        .q_rd_pos        (),
        .q_clear_next    (q_clear_next),
        .q_in_valid_next (q_in_valid_next),
        .q_rd_pos_next   (q_rd_pos_next),
        .rd_energy       (srch_rd_energy),
        .rd_index        (srch_rd_index),
        .rd_valid        (srch_rd_valid),
        .count           (srch_count),
        .fld_valid       (fld_valid),
        .fld_bits        (fld_bits),
        .fld_width       (fld_width),
        .fld_align       (fld_align),
        .fld_end         (fld_end),
        .fld_ready       (fld_ready)
    );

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

endmodule
