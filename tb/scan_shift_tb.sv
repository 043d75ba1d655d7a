// Gate-level scan shift of every chain of fosston_vcs
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // Bits checked at scan_out of every chain once it is full
  localparam int WINDOW = 320;
  localparam int MAX_CYCLES = 4096;

  // Head of every pattern: alternating bits, then a walking one and a walking zero
  localparam int ALTERNATING_BITS = 32;
  localparam int WALKING_BITS = 64;

  logic shift_clk;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire stat_ready;
  wire crd_valid;
  wire [63:0] crd_data;

  fosston_vcs dut (
    .clk_core   (shift_clk),
    .clk_fab    (shift_clk),
    .rst_core_n (1'b1),
    .rst_fab_n  (1'b1),
    .stat_valid (1'b0),
    .stat_sof   (1'b0),
    .stat_eof   (1'b0),
    .stat_data  (64'd0),
    .stat_ready (stat_ready),
    .crd_valid  (crd_valid),
    .crd_data   (crd_data),
    .crd_ready  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int inversions [CHAINS];
  string domain [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int longest;
  int passed;
  int failed;
  int mismatches;
  int first_mismatch;
  int measured;
  int argument_number;
  string argument_text;
  string polarity;

  // Head of a chain's pattern, before its LFSR bits
  function automatic bit head_bit(int chain, int cycle);
    int offset;
    offset = cycle - ALTERNATING_BITS;
    if (cycle < ALTERNATING_BITS) return cycle[0] ^ chain[0];
    if (offset < WALKING_BITS) return (offset % 8) == ((offset / 8 + chain) % 8);
    return (offset % 8) != ((offset / 8 + chain) % 8);
  endfunction

  // Bit expected at scan_out after a delay through a number of inversions
  function automatic logic expected_bit(int chain, int cycle, int delay, int inversion_count);
    return sent[chain][cycle - delay] ^ inversion_count[0];
  endfunction

  // Delay over which scan_out repeats scan_in, assuming one inversion a flop, or 0
  function automatic int measured_length(int chain);
    bit agrees;
    for (int delay = 1; delay + WINDOW / 2 <= cycles; delay++) begin
      agrees = 1;
      for (int cycle = delay; cycle < cycles && agrees; cycle++)
        agrees = seen[chain][cycle] === expected_bit(chain, cycle, delay, delay);
      if (agrees) return delay;
    end
    return 0;
  endfunction

  initial begin
    // Chains from the stitching report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument_number) || argument_number < 1) begin
        $display("FAIL chain %0d has no length on the command line", chain);
        $finish;
      end
      length[chain] = argument_number;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), argument_number)) begin
        $display("FAIL chain %0d has no inversion count on the command line", chain);
        $finish;
      end
      inversions[chain] = argument_number;
      if (!$value$plusargs($sformatf("domain%0d=%%s", chain), argument_text)) begin
        $display("FAIL chain %0d has no domain on the command line", chain);
        $finish;
      end
      domain[chain] = argument_text;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h0101_0101 * (chain + 1));
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL longest chain %0d does not fit in %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Shift: scan_in changes and scan_out is sampled while the clock is low
    shift_clk = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < ALTERNATING_BITS + 2 * WALKING_BITS) begin
          sent[chain][cycle] = head_bit(chain, cycle);
        end else begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          sent[chain][cycle] = lfsr[chain][0];
        end
        scan_in[chain] = sent[chain][cycle];
      end
      #(SHIFT_PERIOD_NS / 2) shift_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2) shift_clk = 1'b0;
    end

    // Every chain must return its pattern after exactly its reported length
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== expected_bit(chain, cycle, length[chain], inversions[chain])) begin
          if (first_mismatch < 0) first_mismatch = cycle;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        polarity = inversions[chain] % 2 ? "inverted" : "not inverted";
        $display("PASS chain %0d %s length %0d, %0d bits back at scan_out[%0d], %s", chain, domain[chain],
                 length[chain], cycles - length[chain], chain, polarity);
        passed++;
      end else begin
        measured = measured_length(chain);
        if (measured > 0)
          $display("FAIL chain %0d %s length %0d at scan_out, report says %0d", chain, domain[chain],
                   measured, length[chain]);
        else
          $display("FAIL chain %0d %s pattern lost, %0d of %0d bits wrong from cycle %0d (scan_out %b, expected %b)",
                   chain, domain[chain], mismatches, cycles - length[chain], first_mismatch,
                   seen[chain][first_mismatch], expected_bit(chain, first_mismatch, length[chain], inversions[chain]));
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
