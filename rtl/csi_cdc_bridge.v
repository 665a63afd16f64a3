// AHB to core clock bridge

module csi_cdc_bridge (
    input         hclk,
    input         fabric_rst,
    input         bus_req,
    input         bus_write,
    input  [9:0]  bus_addr,
    input  [31:0] bus_wdata,
    output        bus_done,
    output [31:0] bus_rdata,
    output        bus_err,

    input         clk,
    input         rst,
    input         rst_sync,
    output        rf_req,
    output        rf_write,
    output [9:0]  rf_addr,
    output [31:0] rf_wdata,
    output        rf_cancel,
    input         rf_done,
    input  [31:0] rf_rdata,
    input         rf_err
);

    // hclk side

    reg        host_req;
    reg        host_idle;
    reg        host_write;
    reg [9:0]  host_addr;
    reg [31:0] host_wdata;
    reg        core_rst_late;

    wire core_ack;
    wire core_rst_seen;

    reg        core_ack_q;
    reg [31:0] core_rdata;
    reg        core_err;

    csi_sync u_ack_sync (
        .clk (hclk),
        .d   (core_ack_q),
        .q   (core_ack)
    );

    // The registered core reset, which carries no test-mode bypass
    csi_sync u_core_rst_sync (
        .clk (hclk),
        .d   (rst_sync),
        .q   (core_rst_seen)
    );

    // Delay the core reset by one more hclk cycle. The acknowledge and the core
    // reset can change at the same clk edge and resolve one hclk cycle apart, and
    // the delay makes sure an access acknowledged before the reset ends OKAY.
    always @(posedge hclk) begin
        core_rst_late <= core_rst_seen;
    end

    // End the access on the acknowledge, or with ERROR while the core is in reset
    wire host_ack = host_req & core_ack;
    wire host_fail = bus_req & core_rst_late & ~host_ack;
    wire host_start = bus_req & host_idle & ~host_req & ~core_ack & ~core_rst_late;

    assign bus_done = host_ack | host_fail;
    assign bus_err = host_fail | core_err;
    assign bus_rdata = core_rdata;

    // Raise and drop the request
    always @(posedge hclk) begin
        if (fabric_rst)
            host_req <= 1'b0;
        else if (bus_done)
            host_req <= 1'b0;
        else if (host_start)
            host_req <= 1'b1;
    end

    // Wait for an idle core side after reset
    always @(posedge hclk) begin
        if (fabric_rst)
            host_idle <= 1'b0;
        else if (~host_req & ~core_ack)
            host_idle <= 1'b1;
    end

    // Hold the access while the request is up
    always @(posedge hclk) begin
        if (host_start) begin
            host_write <= bus_write;
            host_addr <= bus_addr;
            host_wdata <= bus_wdata;
        end
    end

    // clk side

    wire core_req;

    reg core_idle;
    reg core_issue;
    reg core_busy;

    csi_sync u_req_sync (
        .clk (clk),
        .d   (host_req),
        .q   (core_req)
    );

    wire core_start = core_req & core_idle & ~core_ack_q & ~core_busy;

    // Wait for an idle hclk side after reset
    always @(posedge clk) begin
        if (rst)
            core_idle <= 1'b0;
        else if (~core_req & ~core_ack_q)
            core_idle <= 1'b1;
    end

    // Issue one access to the register file
    always @(posedge clk) begin
        if (rst) begin
            core_issue <= 1'b0;
            core_busy <= 1'b0;
        end else begin
            core_issue <= core_start;
            if (core_start)
                core_busy <= 1'b1;
            else if (rf_done | ~core_req)
                core_busy <= 1'b0;
        end
    end

    // The acknowledge is left out of the core reset on purpose. An access the
    // register file has answered keeps its acknowledge until the request falls,
    // so the hclk side ends it OKAY even if the core reset arrives meanwhile.
    always @(posedge clk) begin
        core_ack_q <= core_req & (core_ack_q | (core_busy & rf_done));
    end

    // Hold the answer while the acknowledge is up
    always @(posedge clk) begin
        if (core_busy & rf_done) begin
            core_rdata <= rf_rdata;
            core_err <= rf_err;
        end
    end

    // Issue only while the request is still up
    assign rf_req = core_issue & core_req;

    // Drop a debug read the hclk side has abandoned
    assign rf_cancel = core_busy & ~core_req;

    assign rf_write = host_write;
    assign rf_addr = host_addr;
    assign rf_wdata = host_wdata;

endmodule
