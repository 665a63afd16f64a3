// Snapshot read path testbench

`timescale 1ns/1ps

module csi_snapshot_path_tb;

  localparam integer WORDS = 2048;
  localparam integer MAX_READS = 16384;
  localparam integer LATENCY = 3;

  reg          clk = 1'b0;
  reg          rst = 1'b1;
  reg          test_mode = 1'b0;
  reg          wr_en = 1'b0;
  reg  [2:0]   wr_bank = 3'd0;
  reg  [7:0]   wr_addr = 8'd0;
  reg  [255:0] wr_data = 256'd0;
  wire [255:0] rd_data;
  wire         rd_valid;

  // Stand in for the sequencer's address register and a lane operand register
  reg          rd_en_next = 1'b0;
  reg  [10:0]  rd_word_next = 11'd0;
  reg          rd_en = 1'b0;
  reg  [2:0]   rd_bank = 3'd0;
  reg  [7:0]   rd_addr = 8'd0;
  reg  [255:0] operand = 256'd0;
  reg  [255:0] rd_data_late = 256'd0;
  reg          late_operand = 1'b0;

  csi_snapshot_store dut (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    rd_en <= rd_en_next;
    rd_bank <= rd_word_next[10:8];
    rd_addr <= rd_word_next[7:0];
    rd_data_late <= rd_data;
    operand <= late_operand ? rd_data_late : rd_data;
  end

  reg [255:0]  reference [0:WORDS-1];
  reg [255:0]  read_expect [0:MAX_READS-1];
  integer      read_edge [0:MAX_READS-1];
  integer      reads = 0;
  integer      checked = 0;
  integer      edge_count = 0;
  integer      errors = 0;
  integer      latency_seen = -1;
  reg  [31:0]  rng_state = 32'h1F2E3D4C;
  integer      seed = 1;
  integer      word;

  function [31:0] rand32;
    input dummy;
    begin
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 17);
      rng_state = rng_state ^ (rng_state << 5);
      rand32 = rng_state;
    end
  endfunction

  function [255:0] rand256;
    input dummy;
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1)
        rand256[32 * k +: 32] = rand32(0);
    end
  endfunction

  task report_error;
    input [8*120-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 10)
        $display("SNAPSHOT FAIL: %0s (edge %0d)", message, edge_count);
    end
  endtask

  // Record each read as the address register loads it
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst && rd_en_next) begin
      read_edge[reads] <= edge_count;
      read_expect[reads] <= reference[rd_word_next];
      reads <= reads + 1;
    end
  end

  // Judge the operand register and the read register between edges
  always @(negedge clk) begin : judge
    integer age;
    if (!rst) begin
      while (checked < reads && edge_count - 1 - read_edge[checked] >= LATENCY) begin
        age = edge_count - 1 - read_edge[checked];
        if (age > LATENCY) begin
          report_error("read not judged in time");
        end else if (operand !== read_expect[checked]) begin
          $display("  read %0d: operand %h", checked, operand);
          $display("  expected      %h", read_expect[checked]);
          report_error("operand register does not hold the read word 3 edges after the address register");
        end else begin
          latency_seen = age;
        end
        checked = checked + 1;
      end
    end
  end

  // Check that the read register is zero with no read and the operand never early
  always @(negedge clk) begin : early
    integer i;
    reg     hit;
    if (!rst && edge_count > 4) begin
      hit = 1'b0;
      for (i = (reads > 4 ? reads - 4 : 0); i < reads; i = i + 1) begin
        if (edge_count - 1 - read_edge[i] == LATENCY - 1) begin
          hit = 1'b1;
          if (rd_data !== read_expect[i] || rd_valid !== 1'b1)
            report_error("read register not valid with the word 2 edges after the address register");
        end
        if (edge_count - 1 - read_edge[i] == LATENCY - 1 && operand === read_expect[i]
            && !(i > 0 && read_edge[i - 1] == read_edge[i] - 1 && read_expect[i - 1] === read_expect[i]))
          report_error("operand register holds the word after only 2 edges");
      end
      if (!hit && (rd_data !== 256'd0 || rd_valid !== 1'b0))
        report_error("read register not zero in a cycle with no read");
    end
  end

  task write_word;
    input [10:0]  address;
    input [255:0] data;
    begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_bank = address[10:8];
      wr_addr = address[7:0];
      wr_data = data;
      reference[address] = data;
      @(negedge clk);
      wr_en = 1'b0;
    end
  endtask

  task drain;
    begin
      rd_en_next = 1'b0;
      repeat (8) @(negedge clk);
      if (checked != reads)
        report_error("reads left unjudged");
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (seed * 32'h9E3779B9);

    // Load the operand one edge late to show that the check catches it
    if ($test$plusargs("late_operand"))
      late_operand = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Fill every bank with random words, back to back
    $display("writing %0d words to 8 banks", WORDS);
    @(negedge clk);
    for (word = 0; word < WORDS; word = word + 1) begin
      wr_en = 1'b1;
      wr_bank = word[10:8];
      wr_addr = word[7:0];
      wr_data = rand256(0);
      reference[word] = wr_data;
      @(negedge clk);
    end
    wr_en = 1'b0;
    repeat (4) @(negedge clk);

    // Read every word once in order, back to back
    $display("reading all words in order");
    for (word = 0; word < WORDS; word = word + 1) begin
      rd_en_next = 1'b1;
      rd_word_next = word;
      @(negedge clk);
    end
    drain;

    // Read random addresses back to back
    $display("reading random addresses back to back");
    for (word = 0; word < 4000; word = word + 1) begin
      rd_en_next = 1'b1;
      rd_word_next = rand32(0);
      @(negedge clk);
    end
    drain;

    // Read random addresses with gaps, some repeated
    $display("reading random addresses with gaps");
    for (word = 0; word < 3000; word = word + 1) begin
      rd_en_next = rand32(0) % 3 != 0;
      if (rand32(0) % 5 != 0)
        rd_word_next = rand32(0);
      @(negedge clk);
    end
    drain;

    // Rewrite some words, then read them back
    $display("rewriting 256 random words");
    for (word = 0; word < 256; word = word + 1)
      write_word(rand32(0), rand256(0));
    repeat (2) @(negedge clk);
    for (word = 0; word < 3000; word = word + 1) begin
      rd_en_next = 1'b1;
      rd_word_next = rand32(0);
      @(negedge clk);
    end
    drain;

    $display("%0d reads checked", checked);
    if (errors == 0 && latency_seen == LATENCY && checked == reads && checked > 10000) begin
      $display("FIGURE snapshot_read_cycles %0d", latency_seen);
      $display("SNAPSHOT PASS");
    end else begin
      $display("SNAPSHOT FAIL: %0d errors, latency %0d, %0d of %0d reads checked", errors, latency_seen, checked, reads);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("SNAPSHOT FAIL: watchdog");
    $finish;
  end

endmodule
