// Unit test of fvs_rx framing, entry formats, packet verdicts and RX_DROP
`timescale 1ns / 1ps
module rx_tb;

  localparam int VECTOR_WORDS = 4096;
  localparam logic [63:0] END_OF_VECTORS = '1;
  localparam logic [63:0] UNREAD = 64'hDEAD_0000_0000_BEEF;
  localparam logic [63:0] HEADER = 64'h0022_680D_9248_0800;

  localparam logic [1:0] GOOD = 2'd0;
  localparam logic [1:0] BAD_CRC = 2'd1;
  localparam logic [1:0] FRAMING = 2'd2;
  localparam logic [1:0] FOREIGN = 2'd3;

  logic        clk = 1'b0;
  logic        fab_reset;
  logic        fab_open;
  logic        stat_valid;
  logic        stat_sof;
  logic        stat_eof;
  logic [63:0] stat_data;
  logic        stat_ready;
  logic [6:0]  wr_free;
  logic        wr_valid;
  logic [63:0] wr_data;
  logic [15:0] drop_count_gray;

  fvs_rx dut (
    .clk             (clk),
    .fab_reset       (fab_reset),
    .fab_open        (fab_open),
    .stat_valid      (stat_valid),
    .stat_sof        (stat_sof),
    .stat_eof        (stat_eof),
    .stat_data       (stat_data),
    .stat_ready      (stat_ready),
    .wr_free         (wr_free),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .drop_count_gray (drop_count_gray)
  );

  always #0.8 clk = !clk;

  logic [63:0] vector_words [VECTOR_WORDS];
  logic [63:0] expected [$];
  string       vector_file;
  int          seed;
  int          passed;
  int          failed;
  int          drops;
  int          entries_checked;

  function automatic logic [63:0] start_entry(logic aborted, logic header_match);
    return {2'b01, 60'd0, aborted, header_match};
  endfunction

  function automatic logic [63:0] end_entry(logic aborted, logic [1:0] verdict);
    return {2'b11, 59'd0, aborted, verdict};
  endfunction

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Link driver on the falling edge, holds each word until it is taken and inserts random idle
  // cycles; stat_ready seen at a falling edge is the value the next rising edge uses
  task automatic send(logic sof, logic eof, logic [63:0] data);
    while ($urandom_range(3) == 0) begin
      @(negedge clk);
    end
    stat_valid = 1'b1;
    stat_sof = sof;
    stat_eof = eof;
    stat_data = data;
    while (!stat_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    stat_valid = 1'b0;
    stat_sof = 1'bx;
    stat_eof = 1'bx;
    stat_data = 'x;
  endtask

  task automatic send_status(logic [63:0] data);
    send(1'b0, 1'b0, data);
    expected.push_back({2'b00, data[61:0]});
  endtask

  task automatic send_dropped(logic sof, logic eof, logic [63:0] data);
    send(sof, eof, data);
    drops++;
  endtask

  // Sends the record at index as one packet and returns the index of the next record
  task automatic send_packet(int index, logic corrupt, output int next_index);
    int          count;
    logic [63:0] header;
    logic [31:0] crc;
    logic [1:0]  verdict;
    count = int'(vector_words[index]);
    header = vector_words[index + 1];
    crc = vector_words[index + count + 1][31:0];
    send(1'b1, 1'b0, header);
    expected.push_back(start_entry(1'b0, header == HEADER));
    for (int i = 1; i < count; i++) begin
      send(1'b0, 1'b0, vector_words[index + 1 + i]);
      if (i <= 8) begin
        expected.push_back({2'b10, vector_words[index + 1 + i][61:0]});
      end
    end
    if (corrupt) begin
      crc = crc ^ (32'd1 << $urandom_range(31));
    end
    send(1'b0, 1'b1, {32'hA5A5_5A5A, crc});
    if (count - 1 > 8) begin
      verdict = FRAMING;
    end else if (header != HEADER) begin
      verdict = FOREIGN;
    end else if (corrupt) begin
      verdict = BAD_CRC;
    end else begin
      verdict = GOOD;
    end
    expected.push_back(end_entry(1'b0, verdict));
    next_index = index + count + 2;
  endtask

  task automatic settle_and_check_drops(string phase);
    repeat (4) @(negedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: %s: %0d entries never written", phase, expected.size());
      failed++;
      expected.delete();
    end
    if (int'(gray_to_binary(drop_count_gray)) != drops) begin
      $display("FAIL: %s: RX_DROP %0d, expected %0d", phase, gray_to_binary(drop_count_gray), drops);
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic reset_receiver();
    fab_reset = 1'b1;
    repeat (3) @(negedge clk);
    fab_reset = 1'b0;
    drops = 0;
  endtask

  // Entry checker
  always @(negedge clk) begin
    if (wr_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL: unexpected entry %016x at %0t", wr_data, $time);
        failed++;
      end else begin
        if (wr_data !== expected[0]) begin
          $display("FAIL: entry %016x, expected %016x at %0t", wr_data, expected[0], $time);
          failed++;
        end
        entries_checked++;
        void'(expected.pop_front());
      end
    end
  end

  // stat_ready must follow fab_open
  logic fab_open_at_edge;

  always @(posedge clk) begin
    fab_open_at_edge <= fab_open;
  end

  always @(negedge clk) begin
    if (stat_ready && !fab_open_at_edge) begin
      $display("FAIL: stat_ready high one cycle after fab_open was low at %0t", $time);
      failed++;
    end
  end

  initial begin
    int index;
    int next_index;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/crc32_vectors.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (vector_words[i]) begin
      vector_words[i] = UNREAD;
    end
    $readmemh(vector_file, vector_words);
    if (vector_words[0] == UNREAD) begin
      $display("FAIL: vector file %s unreadable", vector_file);
      $fatal(1);
    end
    passed = 0;
    failed = 0;
    entries_checked = 0;
    stat_valid = 1'b0;
    stat_sof = 1'b0;
    stat_eof = 1'b0;
    stat_data = '0;
    wr_free = 7'd64;
    fab_open = 1'b1;
    fab_reset = 1'b1;
    repeat (3) @(negedge clk);
    reset_receiver();

    // Resync after reset: status-like words and the resync word are dropped
    send_dropped(1'b0, 1'b0, 64'h0000_0000_0002_0A45);
    send_dropped(1'b0, 1'b0, 64'h0000_0000_0001_0001);
    send_dropped(1'b0, 1'b1, 64'h0);
    send_status(64'h0000_0000_0003_0A45);
    send_status(64'hC000_0000_0002_1FFF);
    settle_and_check_drops("resync");

    // Every vector as a packet, good and with a broken CRC, with status words between
    index = 0;
    while (vector_words[index] != END_OF_VECTORS) begin
      if (index >= VECTOR_WORDS - 1) begin
        $display("FAIL: vector file not terminated");
        $fatal(1);
      end
      send_packet(index, 1'b0, next_index);
      send_status({$urandom, $urandom});
      send_packet(index, 1'b1, next_index);
      index = next_index;
    end
    settle_and_check_drops("packets");

    // Start and end on one word, outside a packet
    send(1'b1, 1'b1, HEADER);
    expected.push_back(end_entry(1'b0, FRAMING));
    send_status(64'h0000_0000_0001_0123);

    // Start inside a packet aborts the open one
    send(1'b1, 1'b0, HEADER);
    expected.push_back(start_entry(1'b0, 1'b1));
    send(1'b0, 1'b0, 64'h1000_0001_0000_0001);
    expected.push_back({2'b10, 62'h1000_0001_0000_0001});
    send(1'b1, 1'b0, 64'h0022_680D_9248_0801);
    expected.push_back(start_entry(1'b1, 1'b0));
    send(1'b0, 1'b1, 64'h0);
    expected.push_back(end_entry(1'b0, FOREIGN));

    // Start and end on one word inside a packet
    send(1'b1, 1'b0, HEADER);
    expected.push_back(start_entry(1'b0, 1'b1));
    send(1'b1, 1'b1, HEADER);
    expected.push_back(end_entry(1'b1, FRAMING));
    send_status(64'h0000_0000_0002_0777);

    // Stray ends outside a packet
    send_dropped(1'b0, 1'b1, 64'h0);
    send_status(64'h0000_0000_0002_0778);
    send_dropped(1'b0, 1'b1, 64'h1234);
    settle_and_check_drops("framing errors");

    // Reset inside a packet, then data words are dropped until a start
    send(1'b1, 1'b0, HEADER);
    expected.push_back(start_entry(1'b0, 1'b1));
    send(1'b0, 1'b0, 64'h1000_0001_0000_0001);
    expected.push_back({2'b10, 62'h1000_0001_0000_0001});
    repeat (4) @(negedge clk);
    reset_receiver();
    send_dropped(1'b0, 1'b0, 64'h1000_0001_0000_0002);
    send_dropped(1'b0, 1'b0, 64'h1000_0001_0000_0003);
    send(1'b1, 1'b0, HEADER);
    expected.push_back(start_entry(1'b0, 1'b1));
    send(1'b0, 1'b1, 64'h0);
    expected.push_back(end_entry(1'b0, BAD_CRC));
    send_status(64'h0000_0000_0003_0001);
    settle_and_check_drops("reset inside a packet");

    // Port closed: words wait and are neither lost nor counted
    fork
      begin
        send_status(64'h0000_0000_0001_0002);
        send_status(64'h0000_0000_0001_0003);
      end
      begin
        fab_open = 1'b0;
        repeat (20) @(negedge clk);
        fab_open = 1'b1;
      end
    join
    settle_and_check_drops("port closed");

    $display("%0d entries checked", entries_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
