// AHB-Lite slave

module csi_ahb_slave (
    input         hclk,
    input         hresetn,
    input         test_mode,

    input         hsel,
    input  [11:0] haddr,
    input  [1:0]  htrans,
    input         hwrite,
    input  [2:0]  hsize,
    input  [31:0] hwdata,
    input         hready,
    output [31:0] hrdata,
    output        hreadyout,
    output        hresp,
    output        irq,

    input         irq_core,
    output        fabric_rst,

    output        bus_req,
    output        bus_write,
    output [9:0]  bus_addr,
    output [31:0] bus_wdata,
    input         bus_done,
    input  [31:0] bus_rdata,
    input         bus_err
);

    reg        waiting;
    reg        ready_q;
    reg        resp_q;
    reg        early;
    reg        write_q;
    reg [9:0]  addr_q;
    reg [31:0] rdata_q;

    wire irq_seen;

    csi_reset_sync u_reset_sync (
        .clk       (hclk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst       (fabric_rst),
        // Only the bypassed reset is used here
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_sync  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    csi_sync u_irq_sync (
        .clk (hclk),
        .d   (irq_core),
        .q   (irq_seen)
    );

    // Sample the address phase
    wire accept = hsel & htrans[1] & hready;
    wire size_bad = hwrite & (hsize != 3'd2);

    // Record an address phase that comes while the synchronized reset is still
    // high after hresetn has risen. The fabric reset does not clear this flop, the
    // pin does. The pin is sampled directly because it only changes while the
    // master offers no transfer, so the flop never resolves a live value.
    always @(posedge hclk) begin
        early <= hresetn & fabric_rst & (early | accept);
    end

    // Step through idle, wait, and the two ERROR cycles
    always @(posedge hclk) begin
        if (fabric_rst) begin
            waiting <= 1'b0;
            ready_q <= 1'b1;
            resp_q <= 1'b0;
        end else if (early) begin
            ready_q <= 1'b0;
            resp_q <= 1'b1;
        end else if (waiting) begin
            if (bus_done) begin
                waiting <= 1'b0;
                ready_q <= ~bus_err;
                resp_q <= bus_err;
            end
        end else if (resp_q & ~ready_q) begin
            ready_q <= 1'b1;
        end else if (accept) begin
            waiting <= ~size_bad;
            ready_q <= 1'b0;
            resp_q <= size_bad;
        end else begin
            ready_q <= 1'b1;
            resp_q <= 1'b0;
        end
    end

    // Hold the address for the bridge
    always @(posedge hclk) begin
        if (accept) begin
            write_q <= hwrite;
            addr_q <= haddr[11:2];
        end
    end

    // Capture read data
    always @(posedge hclk) begin
        if (waiting & bus_done)
            rdata_q <= bus_rdata;
    end

    // Drive the idle response straight from the pin, so the bus sees it from the
    // moment hresetn falls rather than after the synchronizer.
    assign hreadyout = ~hresetn | (ready_q & ~early);
    assign hresp = hresetn & resp_q;
    assign hrdata = rdata_q;
    assign irq = hresetn & ~fabric_rst & irq_seen;

    assign bus_req = waiting;
    assign bus_write = write_q;
    assign bus_addr = addr_q;
    assign bus_wdata = hwdata;

endmodule
