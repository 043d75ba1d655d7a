// Four-state reset check of fosston_vcs from an all-X start
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real FAB_PERIOD_NS = 1.6;
  localparam real CORE_PERIOD_NS = 1.111;
  localparam real CORE_PHASE_NS = 0.37;

  // Minimum reset length of the specification, in clk_fab cycles
  localparam int RESET_CYCLES = 128;

  // Outputs are checked from the release of both resets for this many clk_fab cycles
  localparam int CHECK_CYCLES = 600;

  localparam int STATUS_WORDS = 16;
  localparam logic [1:0] STATUS_NORMAL = 2'd2;

  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;
  logic stat_valid;
  logic stat_sof;
  logic stat_eof;
  logic [63:0] stat_data;
  wire stat_ready;
  wire crd_valid;
  wire [63:0] crd_data;
  logic crd_ready;
  wire [7:0] scan_out;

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

  // Clocks
  initial begin
    clk_fab = 1'b0;
    forever #(FAB_PERIOD_NS / 2) clk_fab = !clk_fab;
  end

  initial begin
    clk_core = 1'b0;
    #(CORE_PHASE_NS);
    forever #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  end

  // Output checks
  bit checking;
  real release_time;
  real known_time [3];
  int x_count;
  int data_x_count;
  int credits;
  int ready_cycles;
  int fab_cycle;

  task automatic check_outputs(string moment);
    if ($isunknown(stat_ready) || $isunknown(crd_valid) || $isunknown(scan_out)) begin
      x_count++;
      if (x_count <= 10)
        $display("FAIL %0.3f ns (%s, %0.1f ns after release): stat_ready %b crd_valid %b scan_out %b",
                 $realtime, moment, $realtime - release_time, stat_ready, crd_valid, scan_out);
    end
  endtask

  always @(stat_ready, crd_valid, scan_out) begin
    if (!$isunknown(stat_ready) && known_time[0] < 0) known_time[0] = $realtime;
    if (!$isunknown(crd_valid) && known_time[1] < 0) known_time[1] = $realtime;
    if (!$isunknown(scan_out) && known_time[2] < 0) known_time[2] = $realtime;
    if (checking) check_outputs("change");
  end

  always @(posedge clk_fab) begin
    fab_cycle++;
    if (checking) begin
      check_outputs("clk_fab edge");
      if (crd_valid === 1'b1 && $isunknown(crd_data)) begin
        data_x_count++;
        if (data_x_count <= 10) $display("FAIL %0.3f ns: crd_data %h while crd_valid is high", $realtime, crd_data);
      end
      if (crd_valid === 1'b1 && crd_ready === 1'b1) credits++;
      if (stat_ready === 1'b1) ready_cycles++;
    end
  end

  // Status link: a resynchronization word, then normal status for VOQs on several ports
  initial begin
    stat_valid = 1'b0;
    stat_sof = 1'b0;
    stat_eof = 1'b0;
    stat_data = 64'd0;
    wait (checking && stat_ready === 1'b1);
    for (int word = 0; word <= STATUS_WORDS; word++) begin
      @(posedge clk_fab) #0.1;
      stat_valid = 1'b1;
      stat_eof = word == 0;
      stat_data = word == 0 ? 64'd0 : {46'd0, STATUS_NORMAL, 3'd0, 4'(word - 1), 3'd0, 6'(word)};
      do @(posedge clk_fab); while (stat_ready !== 1'b1);
      #0.1;
      stat_valid = 1'b0;
      stat_eof = 1'b0;
    end
  end

  // Credit link: ready three cycles in four
  initial begin
    crd_ready = 1'b1;
    forever begin
      @(posedge clk_fab) #0.1;
      crd_ready = (fab_cycle % 4) != 3;
    end
  end

  // Both resets for the minimum length, then the checked window
  initial begin
    known_time = '{-1.0, -1.0, -1.0};
    x_count = 0;
    data_x_count = 0;
    credits = 0;
    ready_cycles = 0;
    fab_cycle = 0;
    checking = 1'b0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_CYCLES * FAB_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    check_outputs("release");
    repeat (CHECK_CYCLES) @(posedge clk_fab);

    $display("xcheck: resets held %0.1f ns, released at %0.1f ns, checked to %0.1f ns",
             RESET_CYCLES * FAB_PERIOD_NS, release_time, $realtime);
    $display("xcheck: first known at %0.1f ns (stat_ready), %0.1f ns (crd_valid), %0.1f ns (scan_out)",
             known_time[0], known_time[1], known_time[2]);
    $display("xcheck: %0d cycles with stat_ready high, %0d credits taken", ready_cycles, credits);
    if (ready_cycles == 0 || credits == 0)
      $display("FAIL no traffic in the checked window, so stat_ready and crd_valid were not exercised");
    if (x_count == 0 && data_x_count == 0 && ready_cycles > 0 && credits > 0)
      $display("xcheck: 1 passed, 0 failed");
    else
      $display("xcheck: 0 passed, 1 failed (%0d unknown outputs, %0d unknown crd_data)", x_count, data_x_count);
    $finish;
  end

endmodule
