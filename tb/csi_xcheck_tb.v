// Four-state reset check

`timescale 1ns/1ps

module csi_xcheck_tb;

  reg          clk = 1'b0;
  reg          hclk = 1'b0;
  reg          rst_n_drive = 1'bx;
  reg          hresetn_drive = 1'bx;
  reg          leave_hresetn = 1'b0;
  wire         rst_n = rst_n_drive;
  wire         hresetn = leave_hresetn ? 1'bz : hresetn_drive;
  reg          test_mode = 1'bx;
  reg          scan_en = 1'bx;
  reg  [7:0]   scan_in = 8'bx;
  wire [7:0]   scan_out;
  reg          chest_valid = 1'bx;
  wire         chest_ready;
  reg  [255:0] chest_data = {256{1'bx}};
  reg  [11:0]  chest_tag = 12'bx;
  reg          wt_valid = 1'bx;
  wire         wt_ready;
  reg  [127:0] wt_data = {128{1'bx}};
  reg          wt_last = 1'bx;
  wire         rpt_valid;
  reg          rpt_ready = 1'bx;
  wire [63:0]  rpt_data;
  wire         rpt_last;
  reg          hsel = 1'bx;
  reg  [11:0]  haddr = 12'bx;
  reg  [1:0]   htrans = 2'bx;
  reg          hwrite = 1'bx;
  reg  [2:0]   hsize = 3'bx;
  reg  [31:0]  hwdata = 32'bx;
  reg          hready = 1'bx;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  shimmy_csi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .chest_valid (chest_valid),
    .chest_ready (chest_ready),
    .chest_data  (chest_data),
    .chest_tag   (chest_tag),
    .wt_valid    (wt_valid),
    .wt_ready    (wt_ready),
    .wt_data     (wt_data),
    .wt_last     (wt_last),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq)
  );

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever begin
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #2.0;
    end
  end

  reg     checking_core = 1'b0;
  reg     checking_fabric = 1'b0;
  integer errors = 0;
  integer core_checks = 0;
  integer fabric_checks = 0;

  // Judge the outputs between edges, once per cycle of each clock
  always @(negedge clk) begin
    if (checking_core) begin
      core_checks = core_checks + 1;
      if (^{chest_ready, wt_ready, rpt_valid, rpt_last} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL: at %0.1f ns chest_ready %b wt_ready %b rpt_valid %b rpt_last %b",
                   $realtime, chest_ready, wt_ready, rpt_valid, rpt_last);
      end
    end
  end

  always @(negedge hclk) begin
    if (checking_fabric) begin
      fabric_checks = fabric_checks + 1;
      if (^{hreadyout, hresp, irq} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK FAIL: at %0.1f ns hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp, irq);
      end
    end
  end

  initial begin
    if ($test$plusargs("leave_hresetn"))
      leave_hresetn = 1'b1;

    // Leave every input unknown for a few cycles
    $display("inputs unknown");
    #20.2;

    // Hold both resets for 40 ns with idle inputs
    $display("resets asserted%0s", leave_hresetn ? ", hresetn left undriven" : "");
    rst_n_drive = 1'b0;
    hresetn_drive = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    chest_valid = 1'b0;
    chest_data = 256'd0;
    chest_tag = 12'd0;
    wt_valid = 1'b0;
    wt_data = 128'd0;
    wt_last = 1'b0;
    rpt_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    hready = 1'b1;
    #40.0;
    rst_n_drive = 1'b1;
    hresetn_drive = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    // Start judging once three cycles of each clock have passed
    repeat (3) @(posedge hclk);
    checking_fabric = 1'b1;
    checking_core = 1'b1;
    repeat (100) @(posedge hclk);
    checking_core = 1'b0;
    checking_fabric = 1'b0;

    $display("%0d clk and %0d hclk cycles judged", core_checks, fabric_checks);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
