// Smoke test of fosston_vcs: status words in, credits and read responses out
`timescale 1ns/1ps
module fvs_smoke_tb;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        stat_valid = 1'b0;
  logic        stat_sof = 1'b0;
  logic        stat_eof = 1'b0;
  logic [63:0] stat_data = 64'd0;
  logic        stat_ready;
  logic        crd_valid;
  logic [63:0] crd_data;
  logic        crd_ready = 1'b1;
  logic [7:0]  scan_out;

  fosston_vcs dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .stat_valid (stat_valid),
    .stat_sof   (stat_sof),
    .stat_eof   (stat_eof),
    .stat_data  (stat_data),
    .stat_ready (stat_ready),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data),
    .crd_ready  (crd_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #0.5555 clk_core = !clk_core;
  always #0.8 clk_fab = !clk_fab;

  int errors = 0;
  int credits [8192];
  int credit_total = 0;
  logic active [8192];
  logic [63:0] responses [$];

  // Credit link monitor
  always @(posedge clk_fab) begin
    if (crd_valid && crd_ready) begin
      if (crd_data[63:62] == 2'b01) begin
        if (crd_data[61:13] != 49'd0 || !active[crd_data[12:0]]) begin
          $display("ERROR credit %h for an inactive VOQ", crd_data);
          errors++;
        end
        credits[crd_data[12:0]]++;
        credit_total++;
      end else if (crd_data[63:62] == 2'b10) begin
        responses.push_back(crd_data);
      end else begin
        $display("ERROR message type %h", crd_data);
        errors++;
      end
    end
  end

  // Inputs change on the falling edge, and a word is taken at the rising edge after a falling
  // edge that saw stat_ready high
  task automatic send_word(logic sof, logic eof, logic [63:0] data);
    @(negedge clk_fab);
    stat_valid = 1'b1;
    stat_sof = sof;
    stat_eof = eof;
    stat_data = data;
    while (!stat_ready) begin
      @(negedge clk_fab);
    end
    @(posedge clk_fab);
    #0.1;
    stat_valid = 1'b0;
    stat_sof = 1'b0;
    stat_eof = 1'b0;
  endtask

  task automatic send_status(logic [12:0] voq, logic [1:0] status);
    send_word(1'b0, 1'b0, {46'd0, status, 3'd0, voq});
    // Credits granted before an empty status are still legal, so the test clears the flag later
    if (status != 2'd0) begin
      active[voq] = 1'b1;
    end
  endtask

  // CRC-32 of the Ethernet frame check sequence, bytes taken least significant first
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [63:0] word);
    for (int index = 0; index < 64; index++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ word[index]) ? 32'hedb88320 : 32'd0);
    end
    return crc;
  endfunction

  task automatic send_packet(logic [63:0] commands [$]);
    logic [63:0] header;
    logic [31:0] crc;
    header = {48'h0022_680d_9248, 16'h0800};
    crc = crc_update(32'hffffffff, header);
    send_word(1'b1, 1'b0, header);
    foreach (commands[index]) begin
      crc = crc_update(crc, commands[index]);
      send_word(1'b0, 1'b0, commands[index]);
    end
    send_word(1'b0, 1'b1, {32'd0, ~crc});
  endtask

  function automatic logic [63:0] command(logic [1:0] opcode, logic [15:0] address, logic [31:0] data);
    return {2'b00, opcode, 12'd0, address, data};
  endfunction

  task automatic expect_response(logic [15:0] address, logic [31:0] data, logic [31:0] mask);
    int cycles;
    cycles = 0;
    while (responses.size() == 0 && cycles < 2000) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (responses.size() == 0) begin
      $display("ERROR no response for %h", address);
      errors++;
    end else begin
      logic [63:0] response;
      response = responses.pop_front();
      if (response[47:32] != address || ((response[31:0] ^ data) & mask) != 32'd0) begin
        $display("ERROR response %h, expected address %h data %h", response, address, data);
        errors++;
      end
    end
  endtask

  logic [12:0] voqs [6];

  initial begin
    logic [63:0] commands [$];
    int credits_before;
    int cycles;

    voqs[0] = 13'h0a45;
    voqs[1] = 13'h0a46;
    voqs[2] = 13'h1fc0;
    voqs[3] = 13'h0007;
    voqs[4] = 13'h1234;
    voqs[5] = 13'h0e3f;

    // Both resets for more than the minimum length
    repeat (300) @(posedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;

    cycles = 0;
    while (!stat_ready && cycles < 1000) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (!stat_ready) begin
      $display("UNIT FAIL stat_ready never rose");
      $finish;
    end

    // Resynchronization word, then status
    send_word(1'b0, 1'b1, 64'd0);
    send_status(voqs[0], 2'd2);
    send_status(voqs[1], 2'd3);
    send_status(voqs[2], 2'd1);
    send_status(voqs[3], 2'd2);
    send_status(voqs[4], 2'd3);
    send_status(voqs[5], 2'd2);
    repeat (400) @(posedge clk_fab);

    foreach (voqs[index]) begin
      if (credits[voqs[index]] == 0) begin
        $display("ERROR no credit for VOQ %h", voqs[index]);
        errors++;
      end
    end
    $display("credits after status: %0d", credit_total);

    // Config packet: ID, FLOW weight write and read back, STATUS_CNT, an unlisted address
    commands.push_back(command(2'd2, 16'h0000, 32'd0));
    commands.push_back(command(2'd1, 16'h2000 + 16'(voqs[0]), 32'd3));
    commands.push_back(command(2'd2, 16'h2000 + 16'(voqs[0]), 32'd0));
    commands.push_back(command(2'd2, 16'h0040, 32'd0));
    commands.push_back(command(2'd2, 16'h0100, 32'd0));
    commands.push_back(command(2'd2, 16'h0041, 32'd0));
    send_packet(commands);
    expect_response(16'h0000, 32'h4656_5301, 32'hffffffff);
    expect_response(16'h2000 + 16'(voqs[0]), {16'd0, 2'd2, 4'd3, 10'd0}, 32'hfffffc00);
    expect_response(16'h0040, 32'd6, 32'hffffffff);
    expect_response(16'h0100, 32'd0, 32'hffffffff);
    expect_response(16'h0041, 32'd1, 32'hffffffff);

    // A packet with a bad CRC is dropped and counted
    send_word(1'b1, 1'b0, {48'h0022_680d_9248, 16'h0800});
    send_word(1'b0, 1'b0, command(2'd1, 16'h0001, 32'd0));
    send_word(1'b0, 1'b1, 64'd0);
    commands.delete();
    commands.push_back(command(2'd2, 16'h0042, 32'd0));
    commands.push_back(command(2'd2, 16'h0001, 32'd0));
    send_packet(commands);
    expect_response(16'h0042, 32'd1, 32'hffffffff);
    expect_response(16'h0001, 32'd1, 32'hffffffff);

    // Back-pressure on the credit link
    @(negedge clk_fab);
    crd_ready = 1'b0;
    repeat (200) @(negedge clk_fab);
    crd_ready = 1'b1;
    repeat (100) @(posedge clk_fab);

    // Status empty stops the credits
    foreach (voqs[index]) begin
      send_status(voqs[index], 2'd0);
    end
    repeat (100) @(posedge clk_fab);
    foreach (voqs[index]) begin
      active[voqs[index]] = 1'b0;
    end
    credits_before = credit_total;
    repeat (300) @(posedge clk_fab);
    if (credit_total != credits_before) begin
      $display("ERROR %0d credits after every VOQ went empty", credit_total - credits_before);
      errors++;
    end
    if (responses.size() != 0) begin
      $display("ERROR %0d unexpected responses", responses.size());
      errors++;
    end

    $display("credits %0d", credit_total);
    if (errors == 0) begin
      $display("UNIT PASS fosston_vcs smoke");
    end else begin
      $display("UNIT FAIL fosston_vcs smoke, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL fosston_vcs smoke watchdog");
    $finish;
  end

endmodule
