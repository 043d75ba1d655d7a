// Unit test of both FIFOs and the reset handshake on two asynchronous clocks.
// Sequence-numbered status words and credits run through the real receiver, FIFOs and reset
// controllers while resets of either domain, or both in either order, hit at random times, and
// the checkers look for loss, duplicates, replay and the port timing of the Resets section.
`timescale 1ns / 1ps
module crossing_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime FAB_PERIOD = 1.6ns;
  localparam int MINIMUM_RESET_CYCLES = 128;
  localparam int INIT_CYCLES = 256;
  localparam int CREDIT_SLOTS = 16;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n;
  logic rst_fab_n;
  logic test_mode = 1'b0;

  // Reset controllers
  logic core_request;
  logic core_reset;
  logic core_freeze;
  logic core_flush;
  logic core_ack;
  logic core_clear;
  logic core_ready;
  logic fab_request;
  logic fab_reset;
  logic fab_clear;
  logic fab_ack;
  logic fab_open;
  logic drained;
  logic init_done;

  fvs_core_reset u_reset_core (
    .clk          (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .fab_request  (fab_request),
    .fab_ack      (fab_ack),
    .drained      (drained),
    .init_done    (init_done),
    .core_request (core_request),
    .core_reset   (core_reset),
    .core_freeze  (core_freeze),
    .core_flush   (core_flush),
    .core_ack     (core_ack),
    .core_clear   (core_clear),
    .core_ready   (core_ready)
  );

  fvs_fab_reset u_reset_fab (
    .clk          (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .test_mode    (test_mode),
    .core_request (core_request),
    .core_ack     (core_ack),
    .core_ready   (core_ready),
    .fab_request  (fab_request),
    .fab_reset    (fab_reset),
    .fab_clear    (fab_clear),
    .fab_ack      (fab_ack),
    .fab_open     (fab_open)
  );

  // Status path
  logic        stat_valid;
  logic        stat_sof;
  logic        stat_eof;
  logic [63:0] stat_data;
  logic        stat_ready;
  logic [6:0]  wr_free;
  logic        status_wr_valid;
  logic [63:0] status_wr_data;
  logic [15:0] drop_count_gray;
  logic        status_rd_valid;
  logic [63:0] status_rd_data;
  logic        status_rd_ready;

  fvs_rx u_rx (
    .clk             (clk_fab),
    .fab_reset       (fab_reset),
    .fab_open        (fab_open),
    .stat_valid      (stat_valid),
    .stat_sof        (stat_sof),
    .stat_eof        (stat_eof),
    .stat_data       (stat_data),
    .stat_ready      (stat_ready),
    .wr_free         (wr_free),
    .wr_valid        (status_wr_valid),
    .wr_data         (status_wr_data),
    .drop_count_gray (drop_count_gray)
  );

  fvs_status_fifo u_status_fifo (
    .clk_fab  (clk_fab),
    .wr_clear (fab_clear),
    .wr_valid (status_wr_valid),
    .wr_data  (status_wr_data),
    .wr_free  (wr_free),
    .clk_core (clk_core),
    .rd_clear (core_clear),
    .rd_valid (status_rd_valid),
    .rd_data  (status_rd_data),
    .rd_ready (status_rd_ready)
  );

  // Credit path
  logic        credit_wr_valid;
  logic [63:0] credit_wr_data;
  logic [4:0]  wr_used;
  logic        crd_valid;
  logic [63:0] crd_data;
  logic        crd_ready;

  fvs_credit_fifo u_credit_fifo (
    .clk_core  (clk_core),
    .wr_clear  (core_clear),
    .wr_valid  (credit_wr_valid),
    .wr_data   (credit_wr_data),
    .wr_used   (wr_used),
    .clk_fab   (clk_fab),
    .rd_clear  (fab_clear),
    .rd_open   (fab_open),
    .crd_valid (crd_valid),
    .crd_data  (crd_data),
    .crd_ready (crd_ready)
  );

  // Clocks with a random start phase
  int seed;
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom_range(1000) * 1ps);
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    #($urandom_range(1000) * 1ps);
    forever #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  end

  // Checks start once the first reset has completed
  logic armed = 1'b0;
  int   failed = 0;
  int   passed = 0;

  task automatic fail(string message);
    $display("FAIL: %s at %0t", message, $time);
    failed++;
  endtask

  // Core stand-in: init sequencer
  int init_count;

  always @(posedge clk_core) begin
    if (core_reset) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (init_count == INIT_CYCLES - 1) begin
      init_done <= 1'b1;
    end else begin
      init_count <= init_count + 1;
    end
  end

  // Core stand-in: status reader with bursts of stalls
  int          read_stall_percent;
  logic        read_chance;
  logic [47:0] last_popped;
  logic        status_gap_allowed;
  logic [47:0] status_barrier;
  longint      pops;

  always @(posedge clk_core) begin
    read_chance <= $urandom_range(99) >= read_stall_percent;
  end

  assign status_rd_ready = read_chance & !core_freeze & !core_flush & !core_reset;

  // Credit producer: picks reserve a slot, finish after 1 to 9 cycles and are written one a
  // cycle; a flush finishes them without writing
  logic        pick_chance_off = 1'b0;
  int          picks_in_flight;
  int          picks_done;
  int          pick_timer [CREDIT_SLOTS];
  logic        pick_chance;
  logic [47:0] credit_sequence;
  logic        start_pick;
  logic        write_credit;

  assign start_pick = pick_chance & !core_freeze & !core_flush & !core_reset & !core_clear
                      & (int'(wr_used) + picks_in_flight + picks_done < CREDIT_SLOTS);
  assign write_credit = (picks_done != 0) & !core_freeze & !core_flush & !core_reset & !core_clear;
  assign credit_wr_valid = write_credit;
  assign credit_wr_data = {16'h4352, credit_sequence};
  assign drained = (picks_in_flight == 0) & (picks_done == 0);

  always @(posedge clk_core) begin
    int finished;
    int running;
    pick_chance <= !pick_chance_off & ($urandom_range(99) < 60);
    if (core_reset | core_clear) begin
      picks_in_flight <= 0;
      picks_done <= 0;
      foreach (pick_timer[i]) begin
        pick_timer[i] <= 0;
      end
    end else if (!core_freeze) begin
      finished = 0;
      running = 0;
      foreach (pick_timer[i]) begin
        if (pick_timer[i] == 1) begin
          finished++;
        end
        if (pick_timer[i] > 1) begin
          running++;
        end
        if (pick_timer[i] != 0) begin
          pick_timer[i] <= pick_timer[i] - 1;
        end
      end
      if (start_pick) begin
        for (int i = 0; i < CREDIT_SLOTS; i++) begin
          if (pick_timer[i] == 0 || pick_timer[i] == 1) begin
            pick_timer[i] <= $urandom_range(9, 1);
            break;
          end
        end
      end
      picks_in_flight <= running + (start_pick ? 1 : 0);
      if (core_flush) begin
        picks_done <= 0;
      end else begin
        picks_done <= picks_done + finished - (write_credit ? 1 : 0);
      end
    end
  end

  always @(posedge clk_core) begin
    if (write_credit) begin
      credit_sequence <= credit_sequence + 1;
    end
  end

  // Link sender: status messages with a sequence number, a resync word after its own reset
  int          send_idle_percent;
  logic [47:0] send_sequence;
  logic [47:0] last_accepted;
  logic        need_resync;
  logic        transfer;

  assign transfer = stat_valid & stat_ready;

  always @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      stat_valid <= 1'b0;
      need_resync <= 1'b1;
    end else begin
      if (transfer & !stat_eof) begin
        last_accepted <= stat_data[47:0];
        send_sequence <= send_sequence + 1;
      end
      if (transfer & stat_eof) begin
        need_resync <= 1'b0;
      end
      if (!stat_valid | transfer) begin
        stat_valid <= $urandom_range(99) >= send_idle_percent;
        stat_sof <= 1'b0;
        stat_eof <= need_resync & !(transfer & stat_eof);
        stat_data <= {16'h0000, send_sequence + ((transfer & !stat_eof) ? 48'd1 : 48'd0)};
      end
    end
  end

  // Status reader checks: in order, no duplicate, no replay, gaps only across a reset
  always @(posedge clk_fab) begin
    if (fab_clear) begin
      status_barrier <= last_accepted;
    end
  end

  // Longest run of pops on consecutive core cycles, to show one entry per cycle
  int pop_run;
  int longest_pop_run;

  always @(posedge clk_core) begin
    if (status_rd_valid & status_rd_ready) begin
      pop_run = pop_run + 1;
      if (armed && pop_run > longest_pop_run) begin
        longest_pop_run = pop_run;
      end
    end else begin
      pop_run = 0;
    end
  end

  always @(posedge clk_core) begin
    if (status_rd_valid & status_rd_ready) begin
      pops <= pops + 1;
      if (armed) begin
        if (status_rd_data[63:62] != 2'b00) begin
          fail($sformatf("status entry with tag %0d", status_rd_data[63:62]));
        end else if (status_rd_data[47:0] <= last_popped) begin
          fail($sformatf("status %0d after %0d: duplicate or out of order", status_rd_data[47:0], last_popped));
        end else if (status_rd_data[47:0] <= status_barrier) begin
          fail($sformatf("status %0d replayed from before a clear (barrier %0d)", status_rd_data[47:0], status_barrier));
        end else if (!status_gap_allowed && status_rd_data[47:0] != last_popped + 1) begin
          fail($sformatf("status %0d after %0d without a reset: lost words", status_rd_data[47:0], last_popped));
        end
      end
      if (armed) begin
        last_popped <= status_rd_data[47:0];
        status_gap_allowed <= 1'b0;
      end
    end else if (!rst_core_n | !rst_fab_n) begin
      status_gap_allowed <= 1'b1;
    end
  end

  // Fabric credit receiver with bursts of stalls
  int          credit_stall_percent;
  logic [47:0] last_received;
  logic        credit_gap_allowed;
  logic [47:0] credit_barrier;
  logic        previous_valid;
  logic        previous_ready;
  logic [63:0] previous_data;
  logic        previous_open;
  longint      credits;

  always @(posedge clk_core) begin
    if (core_clear) begin
      credit_barrier <= credit_sequence;
    end
  end

  int credit_run;
  int longest_credit_run;

  always @(posedge clk_fab) begin
    if (crd_valid & crd_ready) begin
      credit_run = credit_run + 1;
      if (armed && credit_run > longest_credit_run) begin
        longest_credit_run = credit_run;
      end
    end else begin
      credit_run = 0;
    end
  end

  always @(posedge clk_fab) begin
    crd_ready <= $urandom_range(99) >= credit_stall_percent;
    previous_valid <= crd_valid;
    previous_ready <= crd_ready;
    previous_data <= crd_data;
    previous_open <= fab_open & !fab_clear;
    if (armed & previous_valid & !previous_ready) begin
      if (!crd_valid & previous_open) begin
        fail("crd_valid fell without a transfer while the port was open");
      end
      if (crd_valid & (crd_data != previous_data)) begin
        fail("crd_data changed while waiting");
      end
    end
    if (crd_valid & crd_ready) begin
      credits <= credits + 1;
      if (armed) begin
        if (crd_data[47:0] <= last_received) begin
          fail($sformatf("credit %0d after %0d: duplicate or out of order", crd_data[47:0], last_received));
        end else if (crd_data[47:0] < credit_barrier) begin
          fail($sformatf("credit %0d replayed from before a clear (barrier %0d)", crd_data[47:0], credit_barrier));
        end else if (!credit_gap_allowed && crd_data[47:0] != last_received + 1) begin
          fail($sformatf("credit %0d after %0d without a reset: lost credits", crd_data[47:0], last_received));
        end
        if (core_reset | core_clear) begin
          fail("credit sent while the core is in reset or clearing");
        end
      end
      if (armed) begin
        last_received <= crd_data[47:0];
        credit_gap_allowed <= 1'b0;
      end
    end else if (!rst_core_n | !rst_fab_n) begin
      credit_gap_allowed <= 1'b1;
    end
  end

  // Port timing against the reset pins
  realtime core_assert_time;
  realtime fab_assert_time;
  realtime core_release_time;
  realtime fab_release_time;
  logic    core_in_reset = 1'b0;
  logic    fab_in_reset = 1'b0;
  logic    core_releasing = 1'b0;
  logic    fab_releasing = 1'b0;
  logic    core_round_trip_done;
  logic    fab_round_trip_done;
  realtime worst_core_close;
  realtime worst_fab_close;
  realtime worst_core_round_trip;
  realtime worst_fab_round_trip;
  realtime worst_core_open;
  realtime worst_fab_open;
  int      core_alone_resets;
  int      fab_alone_resets;
  int      joint_resets;

  always @(posedge clk_fab) begin
    realtime cycle_start;
    cycle_start = $realtime - FAB_PERIOD;
    if (armed & stat_ready & core_reset) begin
      fail("stat_ready high while the core logic is in reset");
    end
    if (armed & stat_ready & fab_reset) begin
      fail("stat_ready high while the receiver is in reset");
    end
    if (armed & transfer & (fab_reset | core_reset)) begin
      fail("status word accepted while the logic behind the port is in reset");
    end
    if (core_in_reset & (stat_ready | crd_valid)) begin
      if (cycle_start - core_assert_time > worst_core_close) begin
        worst_core_close = cycle_start - core_assert_time;
      end
      if (cycle_start >= core_assert_time + 10 * FAB_PERIOD) begin
        fail("stat_ready or crd_valid high 10 cycles after rst_core_n");
      end
    end
    if (fab_in_reset & (stat_ready | crd_valid)) begin
      if (cycle_start - fab_assert_time > worst_fab_close) begin
        worst_fab_close = cycle_start - fab_assert_time;
      end
      if (cycle_start >= fab_assert_time + 4 * FAB_PERIOD) begin
        fail("stat_ready or crd_valid high 4 cycles after rst_fab_n");
      end
    end
    if (fab_in_reset & !fab_round_trip_done & fab_clear) begin
      fab_round_trip_done = 1'b1;
      if ($realtime - fab_assert_time > worst_fab_round_trip) begin
        worst_fab_round_trip = $realtime - fab_assert_time;
      end
    end
    if (stat_ready & core_releasing) begin
      core_releasing = 1'b0;
      if ($realtime - core_release_time > worst_core_open) begin
        worst_core_open = $realtime - core_release_time;
      end
      if ($realtime - core_release_time > 400ns) begin
        fail("stat_ready not up within 400 ns of the rst_core_n release");
      end
    end
    if (stat_ready & fab_releasing) begin
      fab_releasing = 1'b0;
      if ($realtime - fab_release_time > worst_fab_open) begin
        worst_fab_open = $realtime - fab_release_time;
      end
      if ($realtime - fab_release_time > 32 * FAB_PERIOD) begin
        fail("stat_ready not up within 32 cycles of the rst_fab_n release");
      end
    end
  end

  always @(posedge clk_core) begin
    if (armed & stat_ready & core_reset) begin
      fail("stat_ready high while the core logic is in reset");
    end
    if (core_in_reset & !core_round_trip_done & core_reset) begin
      core_round_trip_done = 1'b1;
      if ($realtime - core_assert_time > worst_core_round_trip) begin
        worst_core_round_trip = $realtime - core_assert_time;
      end
    end
  end

  // Reset sequences
  task automatic assert_core();
    rst_core_n = 1'b0;
    core_assert_time = $realtime;
    core_in_reset = 1'b1;
    core_round_trip_done = 1'b0;
    core_releasing = 1'b0;
  endtask

  task automatic release_core();
    if (!core_round_trip_done) begin
      fail("rst_core_n released before its handshake finished");
    end
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_in_reset = 1'b0;
    core_releasing = rst_fab_n;
  endtask

  task automatic assert_fab();
    rst_fab_n = 1'b0;
    fab_assert_time = $realtime;
    fab_in_reset = 1'b1;
    fab_round_trip_done = 1'b0;
    fab_releasing = 1'b0;
  endtask

  task automatic release_fab();
    if (!fab_round_trip_done) begin
      fail("rst_fab_n released before its handshake finished");
    end
    rst_fab_n = 1'b1;
    fab_release_time = $realtime;
    fab_in_reset = 1'b0;
    fab_releasing = rst_core_n & init_done;
  endtask

  function automatic realtime reset_length();
    if ($urandom_range(1) == 0) begin
      return MINIMUM_RESET_CYCLES * FAB_PERIOD;
    end
    return MINIMUM_RESET_CYCLES * FAB_PERIOD + $urandom_range(200000) * 1ps;
  endfunction

  function automatic realtime random_delay(int maximum_ps);
    return $urandom_range(maximum_ps) * 1ps;
  endfunction

  task automatic traffic_mode();
    case ($urandom_range(3))
      0: begin
        read_stall_percent = 0;
        credit_stall_percent = 0;
        send_idle_percent = 0;
      end
      1: begin
        read_stall_percent = 90;
        credit_stall_percent = 80;
        send_idle_percent = 0;
      end
      2: begin
        read_stall_percent = 30;
        credit_stall_percent = 30;
        send_idle_percent = 30;
      end
      default: begin
        read_stall_percent = 100;
        credit_stall_percent = 100;
        send_idle_percent = 10;
      end
    endcase
  endtask

  initial begin
    int scenarios;
    realtime length;
    realtime other_length;
    if (!$value$plusargs("scenarios=%d", scenarios)) begin
      scenarios = 60;
    end
    last_popped = '0;
    last_received = '0;
    status_barrier = '0;
    credit_barrier = '0;
    credit_sequence = 48'd1;
    send_sequence = 48'd1;
    last_accepted = '0;
    status_gap_allowed = 1'b1;
    credit_gap_allowed = 1'b1;
    pops = 0;
    credits = 0;
    pop_run = 0;
    longest_pop_run = 0;
    credit_run = 0;
    longest_credit_run = 0;
    worst_core_close = 0;
    worst_fab_close = 0;
    worst_core_round_trip = 0;
    worst_fab_round_trip = 0;
    worst_core_open = 0;
    worst_fab_open = 0;
    core_alone_resets = 0;
    fab_alone_resets = 0;
    joint_resets = 0;
    traffic_mode();

    // Power-up from the random start state: both resets, released in either order. The FIFO
    // assertions would judge the random state, so they wait for the first reset.
    $assertoff(0, u_status_fifo, u_credit_fifo);
    assert_core();
    assert_fab();
    #(reset_length());
    if ($urandom_range(1) == 0) begin
      release_core();
      #(random_delay(100000));
      release_fab();
    end else begin
      release_fab();
      #(random_delay(100000));
      release_core();
    end
    joint_resets++;
    wait (stat_ready);
    armed = 1'b1;
    $asserton(0, u_status_fifo, u_credit_fifo);

    for (int scenario = 0; scenario < scenarios; scenario++) begin
      traffic_mode();
      #(random_delay(3000000) + 300ns);
      length = reset_length();
      case ($urandom_range(2))
        0: begin
          assert_core();
          #(length);
          release_core();
          core_alone_resets++;
        end
        1: begin
          assert_fab();
          #(length);
          release_fab();
          fab_alone_resets++;
        end
        default: begin
          // Both, overlapping, in a random order of assertion and of release
          other_length = reset_length();
          if ($urandom_range(1) == 0) begin
            assert_core();
            #(random_delay(150000));
            assert_fab();
          end else begin
            assert_fab();
            #(random_delay(150000));
            assert_core();
          end
          #(length);
          if ($urandom_range(1) == 0) begin
            release_core();
            #(random_delay(100000));
            release_fab();
          end else begin
            release_fab();
            #(random_delay(100000));
            release_core();
          end
          joint_resets++;
        end
      endcase
    end

    // Traffic after the last reset, then drain and check that nothing since it is missing
    read_stall_percent = 20;
    credit_stall_percent = 20;
    send_idle_percent = 20;
    #(3us);

    // Fill both FIFOs, then read them out back to back
    read_stall_percent = 100;
    credit_stall_percent = 100;
    send_idle_percent = 0;
    #(1us);
    read_stall_percent = 0;
    credit_stall_percent = 0;
    send_idle_percent = 100;
    #(2us);
    pick_chance_off = 1'b1;
    #(2us);
    if (last_popped != last_accepted) begin
      fail($sformatf("status words lost at the end: last accepted %0d, last read %0d", last_accepted, last_popped));
    end
    if (last_received != credit_sequence - 1) begin
      fail($sformatf("credits lost at the end: last written %0d, last received %0d", credit_sequence - 1, last_received));
    end
    if (longest_credit_run < 32) begin
      fail($sformatf("longest run of back-to-back credits only %0d", longest_credit_run));
    end
    if (longest_pop_run < 32) begin
      fail($sformatf("longest run of back-to-back pops only %0d", longest_pop_run));
    end
    if (pops < 1000 || credits < 1000) begin
      fail($sformatf("too little traffic: %0d status words, %0d credits", pops, credits));
    end

    $display("FIGURE status_words %0d", pops);
    $display("FIGURE credits %0d", credits);
    $display("FIGURE longest back-to-back status pop run %0d core cycles", longest_pop_run);
    $display("FIGURE longest back-to-back credit run %0d fabric cycles", longest_credit_run);
    $display("FIGURE resets core %0d fab %0d both %0d", core_alone_resets, fab_alone_resets, joint_resets);
    $display("FIGURE rst_core_n to ports closed, worst %0.1f ns", worst_core_close);
    $display("FIGURE rst_fab_n to ports closed, worst %0.1f ns", worst_fab_close);
    $display("FIGURE rst_core_n to core_reset (round trip), worst %0.1f ns", worst_core_round_trip);
    $display("FIGURE rst_fab_n to fab_clear (round trip), worst %0.1f ns", worst_fab_round_trip);
    $display("FIGURE rst_core_n release to stat_ready, worst %0.1f ns", worst_core_open);
    $display("FIGURE rst_fab_n release to stat_ready, worst %0.1f ns", worst_fab_open);
    passed = (failed == 0) ? 1 : 0;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
