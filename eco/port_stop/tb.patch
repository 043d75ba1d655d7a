--- a/tb/fvs_tb.sv
+++ b/tb/fvs_tb.sv
@@ -186,8 +186,19 @@
   bit canary[VOQS];
   bit status_named[VOQS];
   int active_count = 0;
+  int port_active[PORTS];
   bit tracked_change = 0;
 
+  // PORT_STOP watch: armed at the response of a PORT_STOP read that shows the port stopped, and
+  // held while the port stays stopped
+  bit stop_watch[PORTS];
+  int stop_allowance[PORTS];
+  longint stop_late_credits = 0;
+
+  // credit arrival times of the ports chosen by a test
+  bit credit_capture[PORTS];
+  real credit_times[PORTS][$];
+
   // service watch: credits of each source of the class when the watch last started
   bit service_check_on = 0;
   bit service_watch[VOQS];
@@ -261,6 +272,7 @@
       service_armed[v] = 0;
     end
     active_count = 0;
+    foreach (port_active[p]) port_active[p] = 0;
   endfunction
 
   function automatic void wipe_core_state();
@@ -275,6 +287,7 @@
     foreach (pending_reads[i]) read_lost[pending_reads[i].id] = 1;
     pending_reads.delete();
     foreach (trackers[p]) trackers[p] = null;
+    foreach (stop_watch[p]) stop_watch[p] = 0;
     recent_status.delete();
     recent_packets.delete();
     messages_since_core_reset = 0;
@@ -287,8 +300,14 @@
     tracker = trackers[voq_port(voq)];
     if (tracker != null && status != voq_status[voq] && !tracked_change)
       fail($sformatf("bench: status of VOQ %04h changed while its port is tracked", voq));
-    if (voq_status[voq] != STATUS_EMPTY) active_count--;
-    if (status != STATUS_EMPTY) active_count++;
+    if (voq_status[voq] != STATUS_EMPTY) begin
+      active_count--;
+      port_active[voq_port(voq)]--;
+    end
+    if (status != STATUS_EMPTY) begin
+      active_count++;
+      port_active[voq_port(voq)]++;
+    end
     if (status != STATUS_EMPTY) voq_ever_active[voq] = 1;
     status_named[voq] = 1;
     canary[voq] = 0;
@@ -322,6 +341,7 @@
       data = result.words[i][31:0];
       if (opcode == OP_WRITE) begin
         regs.write(address, data);
+        foreach (stop_watch[p]) if (!regs.port_stop[p]) stop_watch[p] = 0;
         if (address >= REG_FLOW && address < REG_FLOW + VOQS) flow_weight[address - REG_FLOW] = data[3:0];
       end else if (opcode == OP_READ) begin
         read = new();
@@ -416,6 +436,15 @@
     credits_since_core_reset++;
     voq_credits[voq]++;
     port_credits[voq_port(voq)]++;
+    if (credit_capture[voq_port(voq)]) credit_times[voq_port(voq)].push_back($realtime);
+    if (stop_watch[voq_port(voq)]) begin
+      stop_late_credits++;
+      if (stop_allowance[voq_port(voq)] == 0)
+        fail($sformatf("credit for VOQ %04h, more than %0d after the response that showed port %0d stopped",
+                       voq, STOP_CREDITS_AFTER_READ, voq_port(voq)));
+      else
+        stop_allowance[voq_port(voq)]--;
+    end
     if (service_check_on) service_credit(voq);
     if (trace_port == voq_port(voq))
       $display("trace %0.1f ns credit %04h class %0d source %0d", $realtime, voq, voq_class(voq), voq_source(voq));
@@ -464,6 +493,12 @@
                      value, read.expect_value, read.mask));
     read_value[read.id] = value;
     read_done[read.id] = 1;
+    if (address == REG_PORT_STOP)
+      for (int p = 0; p < PORTS; p++)
+        if (value[p] && regs.port_stop[p] && !stop_watch[p]) begin
+          stop_watch[p] = 1;
+          stop_allowance[p] = STOP_CREDITS_AFTER_READ;
+        end
   endfunction
 
   function automatic void on_message(logic [63:0] message);
@@ -527,6 +562,16 @@
   // ------------------------------------------------------------------
   // Link monitor: transfers, handshake, reset windows, liveness
 
+  // Active VOQs of ports that the round robin may take. A pick in flight and an empty bucket
+  // only delay a port, and the stall bound covers both.
+  function automatic int running_active();
+    int count;
+    count = 0;
+    for (int p = 0; p < PORTS; p++)
+      if (port_eligible(port_active[p] > 0, 1'b0, regs.port_stop[p], 1'b0, 0)) count += port_active[p];
+    return count;
+  endfunction
+
   bit held_pending = 0;
   logic [63:0] held_data = 0;
   bit reset_seen_last = 0;
@@ -663,11 +708,12 @@
       stat_data <= offered.idle ? '0 : offered.data;
     end
 
-    // liveness: credits must keep flowing while VOQs are active and the scheduler is enabled
-    if (checks_on && active_count > 0 && regs.control[0] && fab_cycle - last_reset_cycle > 1000
+    // liveness: credits must keep flowing while VOQs of running ports are active and the
+    // scheduler is enabled
+    if (checks_on && running_active() > 0 && regs.control[0] && fab_cycle - last_reset_cycle > 1000
         && quiet_ready_cycles > STALL_READY_CYCLES && !stall_reported) begin
-      fail($sformatf("no credit for %0d crd_ready cycles with %0d VOQs active", quiet_ready_cycles,
-                     active_count));
+      fail($sformatf("no credit for %0d crd_ready cycles with %0d VOQs of running ports active",
+                     quiet_ready_cycles, running_active()));
       stall_reported = 1;
     end
   end
@@ -830,6 +876,16 @@
     config_write(REG_CONTROL, {31'h0, enable});
   endtask
 
+  // A PORT_STOP write followed by its read, so that the watch of each stopped port is armed
+  task automatic set_port_stop(logic [15:0] stopped);
+    int tag;
+    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, stopped}),
+                         command_word(OP_READ, REG_PORT_STOP, 0)});
+    wait_reads(tag);
+    if (!read_done[tag_first_read[tag]] || read_value[tag_first_read[tag]][15:0] !== stopped)
+      fail($sformatf("PORT_STOP write of %04h read back as %08h", stopped, read_value[tag_first_read[tag]]));
+  endtask
+
   // ------------------------------------------------------------------
   // Resets
 
@@ -884,7 +940,10 @@
       canary[v] = 0;
       status_named[v] = 0;
     end
-    foreach (port_credits[p]) port_credits[p] = 0;
+    foreach (port_credits[p]) begin
+      port_credits[p] = 0;
+      credit_capture[p] = 0;
+    end
     wipe_core_state();
     fab_cycles(20);
     checks_on = 1;
@@ -1019,7 +1078,7 @@
     set_control(1);
   endtask
 
-  // waits until every tracked port has seen count more credits
+  // waits until every tracked port that is not stopped has seen count more credits
   task automatic run_tracked(int count, real limit_ns);
     longint target[PORTS];
     real start;
@@ -1029,11 +1088,11 @@
     forever begin
       done = 1;
       foreach (trackers[p])
-        if (trackers[p] != null && trackers[p].matched < target[p]) done = 0;
+        if (trackers[p] != null && !regs.port_stop[p] && trackers[p].matched < target[p]) done = 0;
       if (done) return;
       if ($realtime - start > limit_ns) begin
         foreach (trackers[p])
-          if (trackers[p] != null && trackers[p].matched < target[p])
+          if (trackers[p] != null && !regs.port_stop[p] && trackers[p].matched < target[p])
             fail($sformatf("port %0d: %0d of %0d tracked credits in %0.0f ns", p,
                            trackers[p].matched - (target[p] - count), count, limit_ns));
         return;
@@ -1053,9 +1112,9 @@
     fab_cycles(STALE_READY_CYCLES);
   endtask
 
-  // Changes the set-up of paused ports and restarts the scheduler. The trackers keep their
-  // pointers, WRR turns and deficits across the change.
-  task automatic resume_tracked(voq_setting settings[$]);
+  // Changes the set-up of ports with no pick in flight. The trackers keep their pointers, WRR
+  // turns and deficits across the change.
+  task automatic restate_tracked(voq_setting settings[$]);
     int addresses[$];
     logic [31:0] values[$];
     port_tracker tracker;
@@ -1078,6 +1137,11 @@
     fab_cycles(20);
     tracked_change = 0;
     expect_counter(REG_STATUS_CNT, status_hi, status_hi, "STATUS_CNT before a tracked change");
+  endtask
+
+  // Changes the set-up of paused ports and restarts the scheduler
+  task automatic resume_tracked(voq_setting settings[$]);
+    restate_tracked(settings);
     set_control(1);
   endtask
 
@@ -1189,6 +1253,7 @@
       "reset_fab": test_reset_fab();
       "reset_both": test_reset_both();
       "reset_phase": test_reset_phase();
+      "port_stop": test_port_stop();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/fvs_tb_tests.svh
+++ b/tb/fvs_tb_tests.svh
@@ -82,7 +82,9 @@
   endtask
 
   // ------------------------------------------------------------------
-  // Sustained workload: status every fab cycle, every port saturated, pacers unpaced
+  // Sustained workload: status every fab cycle, every port saturated, pacers unpaced. With
+  // +port_stop=MASK the ports of the mask are stopped under load before the window, and their
+  // figures carry the prefix stopped_.
 
   task automatic test_workload();
     int addresses[$];
@@ -101,6 +103,13 @@
     real credit_mps;
     real utilization;
     int tag;
+    logic [15:0] stopped;
+    string prefix;
+    longint stop_marks[PORTS];
+
+    stopped = 0;
+    void'($value$plusargs("port_stop=%h", stopped));
+    prefix = stopped == 0 ? "" : "stopped_";
 
     power_on();
     service_check_on = 1;
@@ -111,6 +120,12 @@
     random_on = 1;
     wait_ns(2000.0);
 
+    if (stopped != 0) begin
+      set_port_stop(stopped);
+      foreach (stop_marks[p]) stop_marks[p] = port_credits[p];
+      wait_ns(500.0);
+    end
+
     // counters at the start of the window
     addresses = '{REG_STATUS_CNT, REG_PICK_CNT, REG_RMW_CNT};
     tag = queue_packet('{command_word(OP_READ, REG_STATUS_CNT, 0), command_word(OP_READ, REG_PICK_CNT, 0),
@@ -149,10 +164,10 @@
     $display("workload: STATUS_CNT %0d to %0d, PICK_CNT %0d to %0d, RMW_CNT %0d to %0d over %0d core cycles",
              start_values[0], end_values[0], start_values[1], end_values[1], start_values[2],
              end_values[2], core_end - core_start);
-    $display("FIGURE status_mps %0.1f", status_mps);
-    $display("FIGURE credit_mps %0.1f", credit_mps);
-    $display("FIGURE bank_utilization_pct %0.1f", utilization * 100.0);
-    $display("FIGURE cycles %0d", core_cycle);
+    $display("FIGURE %sstatus_mps %0.1f", prefix, status_mps);
+    $display("FIGURE %scredit_mps %0.1f", prefix, credit_mps);
+    $display("FIGURE %sbank_utilization_pct %0.1f", prefix, utilization * 100.0);
+    $display("FIGURE %scycles %0d", prefix, core_cycle);
 
     if ($isunknown(end_values[1]) || end_values[1] - start_values[1] + CREDIT_FIFO_ENTRIES < window_credits)
       fail($sformatf("PICK_CNT rose by %0d, fewer than the %0d credits seen", end_values[1] - start_values[1],
@@ -164,6 +179,22 @@
              service_voqs, service_rounds, service_peak, PEER_CREDITS);
     if (service_voqs == 0 || service_rounds == 0) fail("service check did not run");
 
+    // The stopped ports' VOQs took status all through the window, so they earn credits once
+    // the ports resume
+    if (stopped != 0) begin
+      $display("workload: ports %04h stopped, %0d of their credits after the stop was read back",
+               stopped, stop_late_credits);
+      for (int p = 0; p < PORTS; p++)
+        if (stopped[p] && port_credits[p] - stop_marks[p] > STOP_CREDITS_AFTER_READ)
+          fail($sformatf("stopped port %0d sent %0d credits under load", p, port_credits[p] - stop_marks[p]));
+      foreach (stop_marks[p]) stop_marks[p] = port_credits[p];
+      set_port_stop(0);
+      wait_ns(2000.0);
+      for (int p = 0; p < PORTS; p++)
+        if (stopped[p] && port_credits[p] == stop_marks[p])
+          fail($sformatf("port %0d earned no credit in 2 us after its resume under load", p));
+    end
+
     // drained: exact counters
     random_on = 0;
     fab_cycles(200);
@@ -234,13 +265,13 @@
 
     // reset values, before any traffic
     addresses = '{REG_ID, REG_CONTROL, REG_STATUS_CNT, REG_PKT_CRC, REG_PKT_FRAME, REG_PKT_FOREIGN,
-                  REG_RX_DROP, REG_CREDIT_CNT, REG_PICK_CNT, REG_RMW_CNT};
+                  REG_RX_DROP, REG_CREDIT_CNT, REG_PICK_CNT, REG_RMW_CNT, REG_PORT_STOP};
     for (int p = 0; p < PORTS; p++) begin
       addresses.push_back(REG_PACE + p);
       addresses.push_back(REG_WRR + p);
     end
     read_registers(addresses, values);
-    for (int i = 2; i <= 9; i++) begin
+    for (int i = 2; i <= 10; i++) begin
       if (addresses[i] == REG_RX_DROP) begin
         if (values[i] != 1) fail($sformatf("RX_DROP after power-on is %0d, expected 1 (the resynchronization word)", values[i]));
       end else if (values[i] !== 0) begin
@@ -270,7 +301,7 @@
     if (tag_verdict[tag] != VERDICT_GOOD || tag_read_count[tag] != 5) fail("bench: first packet not taken as good");
 
     // unlisted addresses read 0 and ignore writes, read-only registers ignore writes
-    commands = '{command_word(OP_WRITE, 'h0002, 32'h1234_5678), command_word(OP_READ, 'h0002, 0),
+    commands = '{command_word(OP_WRITE, 'h0003, 32'h1234_5678), command_word(OP_READ, 'h0003, 0),
                  command_word(OP_READ, 'h000F, 0), command_word(OP_READ, 'h0030, 0),
                  command_word(OP_READ, 'h0049, 0), command_word(OP_READ, 'h1FFF, 0),
                  command_word(OP_READ, 'h4000, 0), command_word(OP_READ, 'hFFFF, 0)};
@@ -1127,3 +1158,320 @@
     fab_cycles(300);
     check_counters("after the phase sweep");
   endtask
+
+  // ------------------------------------------------------------------
+  // PORT_STOP
+
+  // A slow rate for the resumed port, so that its bucket's two credits stand out from the rate
+  localparam int RESUME_RATE = 400;
+
+  // Random set-up of one port in which every pick earns a credit, so that a paced port sends
+  // at its pacer's rate
+  function automatic void crediting_port_setup(int port, ref voq_setting settings[$],
+                                               output logic [31:0] wrr_value);
+    int first;
+    first = settings.size();
+    random_port_setup(port, settings, wrr_value, 1);
+    for (int i = first; i < settings.size(); i++) settings[i].status = $urandom_range(STATUS_FAST, STATUS_NORMAL);
+  endfunction
+
+  // Credits of the checked ports over a window against PACE_RATE_PORT, within a credit of
+  // window quantization and the two-credit bucket. Every pick earns a credit in this set-up, so
+  // PICK_CNT follows the credits up to the picks in flight and the credit FIFO at either end.
+  task automatic check_port_rates(logic [15:0] checked, real window_ns, string what);
+    longint start[PORTS];
+    logic [31:0] picks_start[$];
+    logic [31:0] picks_end[$];
+    longint credits_start;
+    longint picks;
+    longint credits;
+    real start_ns;
+    real elapsed_ns;
+    real expected;
+    longint sent;
+    read_registers('{REG_PICK_CNT}, picks_start);
+    start_ns = $realtime;
+    credits_start = credits_seen;
+    foreach (start[p]) start[p] = port_credits[p];
+    wait_ns(window_ns);
+    read_registers('{REG_PICK_CNT}, picks_end);
+    elapsed_ns = $realtime - start_ns;
+    expected = elapsed_ns * PACE_RATE_PORT / PACE_ONE / core_period_ns;
+    for (int p = 0; p < PORTS; p++) begin
+      sent = port_credits[p] - start[p];
+      if (checked[p] && (real'(sent) < expected - 3.0 || real'(sent) > expected + 3.0))
+        fail($sformatf("%s: port %0d sent %0d credits in %0.0f ns, expected %0.1f", what, p, sent,
+                       elapsed_ns, expected));
+    end
+    picks = longint'(picks_end[0]) - longint'(picks_start[0]);
+    credits = credits_seen - credits_start;
+    $display("port_stop: %s, %0d picks and %0d credits in %0.0f ns", what, picks, credits, elapsed_ns);
+    if ($isunknown({picks_start[0], picks_end[0]}) || picks - credits > PORTS + CREDIT_FIFO_ENTRIES ||
+        credits - picks > PORTS + CREDIT_FIFO_ENTRIES)
+      fail($sformatf("%s: PICK_CNT rose by %0d while %0d credits were seen", what, picks, credits));
+  endtask
+
+  // No pick starts and no credit leaves once the picks in flight are done
+  task automatic expect_no_picks(string what);
+    logic [31:0] counts_start[$];
+    logic [31:0] counts_end[$];
+    longint credits_start;
+    wait_ns(200.0);
+    read_registers('{REG_PICK_CNT}, counts_start);
+    credits_start = credits_seen;
+    wait_ns(2000.0);
+    read_registers('{REG_PICK_CNT}, counts_end);
+    if ($isunknown({counts_start[0], counts_end[0]}))
+      fail($sformatf("%s: PICK_CNT read lost", what));
+    else if (counts_end[0] != counts_start[0] || credits_seen != credits_start)
+      fail($sformatf("%s: PICK_CNT %0d to %0d and %0d credits in 2 us", what, counts_start[0], counts_end[0],
+                     credits_seen - credits_start));
+  endtask
+
+  // The resumed port's credits against its bucket: the stored credits in a row, then the rate
+  task automatic check_resume(int port, real start_ns, bucket_model bucket, real window_ns);
+    real times[$];
+    real credit_ns;
+    longint limit;
+    int rate;
+    times = credit_times[port];
+    rate = regs.pace[port][15:0];
+    credit_ns = real'(PACE_ONE) / rate * core_period_ns;
+    $display("port_stop: port %0d sent %0d credits in %0.0f ns after its resume, the first %0d at %0.1f ns",
+             port, times.size(), window_ns, BUCKET_CREDITS,
+             times.size() >= BUCKET_CREDITS ? times[BUCKET_CREDITS - 1] - start_ns : -1.0);
+    if (times.size() <= bucket.stored()) begin
+      fail($sformatf("resumed port %0d sent %0d credits, fewer than its full bucket and one more", port,
+                     times.size()));
+      return;
+    end
+
+    for (int k = 1; k < bucket.stored(); k++)
+      if (times[k] - times[k - 1] > credit_ns / 4.0)
+        fail($sformatf("resumed port %0d: credit %0d came %0.1f ns after the one before, not in a row", port,
+                       k, times[k] - times[k - 1]));
+    if (times[bucket.stored()] - times[bucket.stored() - 1] < credit_ns / 2.0)
+      fail($sformatf("resumed port %0d: credit %0d came %0.1f ns after the bucket was spent", port,
+                     bucket.stored(), times[bucket.stored()] - times[bucket.stored() - 1]));
+
+    foreach (times[k]) begin
+      limit = paced_credits_max(bucket.level, rate, longint'((times[k] - start_ns) / core_period_ns));
+      if (k + 1 > limit)
+        fail($sformatf("resumed port %0d: credit %0d at %0.1f ns, where the bucket allows %0d", port, k + 1,
+                       times[k] - start_ns, limit));
+    end
+    limit = paced_credits_max(bucket.level, rate, longint'(window_ns / core_period_ns));
+    if (times.size() < limit - 2)
+      fail($sformatf("resumed port %0d sent %0d credits in %0.0f ns, the bucket and rate allow %0d", port,
+                     times.size(), window_ns, limit));
+  endtask
+
+  task automatic test_port_stop();
+    voq_setting settings[$];
+    voq_setting setting;
+    logic [31:0] wrr_values[$];
+    logic [31:0] wrr_value;
+    int ports[$];
+    int addresses[$];
+    logic [31:0] values[$];
+    logic [15:0] expected[$];
+    logic [15:0] stopped;
+    logic [15:0] held;
+    logic [15:0] extra;
+    int tag;
+    int port;
+    int restated_port;
+    int resumed_port;
+    int added_voq;
+    int cleared_voq;
+    int probes[$];
+    longint earlier[$];
+    real stop_ns;
+    real pace_ns;
+    real resume_ns;
+    bucket_model bucket;
+
+    power_on();
+
+    // reset value, then writes and reads in command order
+    read_registers('{REG_PORT_STOP}, values);
+    if (values[0] !== 0) fail($sformatf("PORT_STOP is %08h after power-on, expected 0", values[0]));
+    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, 32'hFFFF_A5C3), command_word(OP_READ, REG_PORT_STOP, 0),
+                         command_word(OP_WRITE, REG_PORT_STOP, 32'h0000_5A3C), command_word(OP_READ, REG_PORT_STOP, 0),
+                         command_word(OP_READ, REG_CONTROL, 0), command_word(OP_WRITE, REG_PORT_STOP, 32'h0),
+                         command_word(OP_READ, REG_PORT_STOP, 0)});
+    wait_reads(tag);
+    expected = '{16'hA5C3, 16'h5A3C, 16'h0001, 16'h0000};
+    foreach (expected[i])
+      if (!read_done[tag_first_read[tag] + i] || read_value[tag_first_read[tag] + i][15:0] !== expected[i])
+        fail($sformatf("read %0d of the PORT_STOP packet is %08h, expected %04h", i,
+                       read_value[tag_first_read[tag] + i], expected[i]));
+
+    // every port paced, tracked, and earning a credit on every pick
+    values.delete();
+    for (int p = 0; p < PORTS; p++) begin
+      addresses.push_back(REG_PACE + p);
+      values.push_back(32'h0001_0000 | PACE_RATE_PORT);
+    end
+    config_writes(addresses, values);
+    for (int p = 0; p < PORTS; p++) begin
+      crediting_port_setup(p, settings, wrr_value);
+      wrr_values.push_back(wrr_value);
+      ports.push_back(p);
+    end
+    start_still_phase(settings, ports, wrr_values);
+    run_tracked(10, 10000.0);
+    check_port_rates(16'hFFFF, 3000.0, "before the stop");
+
+    // stop under load: the watch holds each stopped port to one more credit after the read,
+    // and the other ports keep their rate
+    stopped = 0;
+    while ($countones(stopped) < 5) stopped[$urandom_range(PORTS - 1)] = 1'b1;
+    set_port_stop(stopped);
+    stop_ns = $realtime;
+    for (int p = 0; p < PORTS; p++)
+      if (stopped[p] && !stop_watch[p]) fail($sformatf("bench: no watch on stopped port %0d", p));
+    check_port_rates(~stopped, 3000.0, "with ports stopped");
+    restated_port = -1;
+    resumed_port = -1;
+    for (int p = 0; p < PORTS; p++)
+      if (stopped[p]) begin
+        if (restated_port < 0) restated_port = p;
+        resumed_port = p;
+      end
+
+    // Status reaches a stopped port: one new VOQ and one cleared, which its tracker follows
+    // once the port runs again
+    settings.delete();
+    added_voq = -1;
+    cleared_voq = -1;
+    while (added_voq < 0) begin
+      added_voq = voq_id(restated_port, $urandom_range(WRR_CLASSES - 1), $urandom_range(SOURCES - 1));
+      if (voq_status[added_voq] != STATUS_EMPTY) added_voq = -1;
+    end
+    for (int v = voq_id(restated_port, 0, 0); v < voq_id(restated_port + 1, 0, 0) && cleared_voq < 0; v++)
+      if (voq_status[v] != STATUS_EMPTY) cleared_voq = v;
+    setting = new();
+    setting.voq = added_voq;
+    setting.status = STATUS_FAST;
+    setting.weight = 2;
+    settings.push_back(setting);
+    setting = new();
+    setting.voq = cleared_voq;
+    setting.status = STATUS_EMPTY;
+    setting.weight = flow_weight[cleared_voq];
+    settings.push_back(setting);
+    restate_tracked(settings);
+    read_registers('{REG_FLOW + added_voq, REG_FLOW + cleared_voq}, values);
+    if (values[0][15:14] !== 2'(STATUS_FAST) || values[0][13:10] !== 4'd2)
+      fail($sformatf("FLOW of VOQ %04h on stopped port %0d reads %08h, expected fast, weight 2", added_voq,
+                     restated_port, values[0]));
+    if (values[1][15:14] !== 2'(STATUS_EMPTY) || values[1][9:0] !== 10'd0)
+      fail($sformatf("FLOW of VOQ %04h on stopped port %0d reads %08h, expected empty with no deficit",
+                     cleared_voq, restated_port, values[1]));
+
+    // a slower pace for a stopped port, whose bucket goes on filling to its cap
+    bucket = new();
+    bucket.fill(longint'(($realtime - stop_ns) / core_period_ns), regs.pace[resumed_port]);
+    config_write(REG_PACE + resumed_port, 32'h0001_0000 | RESUME_RATE);
+    pace_ns = $realtime;
+    wait_ns(1000.0);
+    bucket.fill(longint'(($realtime - pace_ns) / core_period_ns), regs.pace[resumed_port]);
+    if (bucket.stored() != BUCKET_CREDITS) fail("bench: bucket of the resumed port is not full");
+
+    // resume of both ports: the full bucket gives two credits in a row, then the new rate
+    held = stopped;
+    held[restated_port] = 1'b0;
+    held[resumed_port] = 1'b0;
+    credit_times[resumed_port].delete();
+    credit_capture[resumed_port] = 1;
+    resume_ns = $realtime;
+    set_port_stop(held);
+    wait_ns(3000.0 - ($realtime - resume_ns));
+    credit_capture[resumed_port] = 0;
+    check_resume(resumed_port, resume_ns, bucket, 3000.0);
+    run_tracked(8, 10000.0);
+
+    // every port stopped: no pick starts, though every port has active VOQs
+    set_port_stop(16'hFFFF);
+    expect_no_picks("every port stopped");
+
+    // CONTROL[0] = 0 holds every port, both registers keep their values, and then only the
+    // running ports are served
+    set_port_stop(held);
+    set_control(0);
+    expect_no_picks("scheduler disabled with ports stopped");
+    read_registers('{REG_PORT_STOP, REG_CONTROL}, values);
+    if (values[0][15:0] !== held || values[1][0] !== 1'b0)
+      fail($sformatf("PORT_STOP %08h and CONTROL %08h with the scheduler disabled, expected %04h and 0",
+                     values[0], values[1], held));
+    set_control(1);
+    read_registers('{REG_PORT_STOP, REG_CONTROL}, values);
+    if (values[0][15:0] !== held || values[1][0] !== 1'b1)
+      fail($sformatf("PORT_STOP %08h and CONTROL %08h with the scheduler enabled again, expected %04h and 1",
+                     values[0], values[1], held));
+    run_tracked(10, 10000.0);
+
+    // a stop and a resume in one packet, with and without a read between them
+    extra = 0;
+    while ($countones(extra) < 3) begin
+      port = $urandom_range(PORTS - 1);
+      if (!held[port]) extra[port] = 1'b1;
+    end
+    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held | extra}), command_word(OP_READ, REG_PORT_STOP, 0),
+                         command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held}), command_word(OP_READ, REG_PORT_STOP, 0)});
+    wait_reads(tag);
+    if (!read_done[tag_first_read[tag]] || read_value[tag_first_read[tag]][15:0] !== (held | extra) ||
+        !read_done[tag_first_read[tag] + 1] || read_value[tag_first_read[tag] + 1][15:0] !== held)
+      fail($sformatf("stop and resume in one packet read back %08h and %08h, expected %04h and %04h",
+                     read_value[tag_first_read[tag]], read_value[tag_first_read[tag] + 1], held | extra, held));
+    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held | extra}),
+                         command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held}), command_word(OP_READ, REG_PORT_STOP, 0)});
+    wait_reads(tag);
+    if (!read_done[tag_first_read[tag]] || read_value[tag_first_read[tag]][15:0] !== held)
+      fail($sformatf("stop and resume in one packet read back %08h, expected %04h", read_value[tag_first_read[tag]],
+                     held));
+    run_tracked(10, 10000.0);
+
+    // PORT_STOP writes in a packet with a bad CRC and in foreign packets do nothing
+    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, 32'hFFFF), command_word(OP_READ, REG_PORT_STOP, 0)},
+                       HEADER_WORD, 32'h0000_0400);
+    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, 32'h0), command_word(OP_READ, REG_PORT_STOP, 0)},
+                       {48'h0022_680D_9249, 16'h0800});
+    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, ~held}), command_word(OP_READ, REG_PORT_STOP, 0)},
+                       {48'h0022_680D_9248, 16'h0806}, 32'h1);
+    wait_closed(tag);
+    read_registers('{REG_PORT_STOP}, values);
+    if (values[0][15:0] !== held)
+      fail($sformatf("PORT_STOP reads %08h after dropped packets, expected %04h", values[0], held));
+    run_tracked(10, 10000.0);
+    check_counters("after the dropped packets");
+
+    // rst_fab_n alone keeps PORT_STOP
+    fab_reset_event($urandom_range(1599) / 1000.0, 0, "fab reset with ports stopped");
+    read_registers('{REG_PORT_STOP}, values);
+    if (values[0][15:0] !== held)
+      fail($sformatf("PORT_STOP reads %08h after rst_fab_n, expected %04h", values[0], held));
+    run_tracked(10, 10000.0);
+    wait_ns(1000.0);
+    stop_tracking();
+
+    // rst_core_n alone clears PORT_STOP, so the ports held until then run again
+    core_reset_and_wait();
+    read_registers('{REG_PORT_STOP}, values);
+    if (values[0] !== 0) fail($sformatf("PORT_STOP reads %08h after rst_core_n, expected 0", values[0]));
+    for (int p = 0; p < PORTS; p++)
+      if (held[p]) begin
+        probes.push_back(voq_id(p, 3, 7 + p));
+        earlier.push_back(voq_credits[probes[$]]);
+        queue_status(probes[$], STATUS_NORMAL);
+      end
+    foreach (probes[i]) wait_credit(probes[i], earlier[i], 3000.0, "port held until the core reset");
+    $display("port_stop: %0d credits of stopped ports after their stop was read back", stop_late_credits);
+
+    foreach (probes[i]) queue_status(probes[i], STATUS_EMPTY);
+    wait (send_queue.size() == 0);
+    fab_cycles(300);
+    check_counters("at the end");
+    check_credit_count("at the end", 1);
+  endtask
--- a/tb/depth_sweep.sh
+++ b/tb/depth_sweep.sh
@@ -3,9 +3,21 @@
 set -u
 cd "$(dirname "$0")/.."
 root=$PWD
-out=$root/build/tb/depth_sweep
 depths=${DEPTHS:-2 4 8}
 
+# PORT_STOP=MASK stops the ports of the hex mask under load, and the run's figures then carry
+# the prefix stopped_
+port_stop=${PORT_STOP:-}
+out=$root/build/tb/depth_sweep
+run_args=()
+prefix=
+if [ -n "$port_stop" ]; then
+  [[ $port_stop =~ ^[0-9a-fA-F]{1,4}$ ]] || { echo "SWEEP FAIL: PORT_STOP must be a hex mask of 16 ports"; exit 1; }
+  out=${out}_stop_$port_stop
+  run_args=(+port_stop=$port_stop)
+  prefix=stopped_
+fi
+
 for tool in verilator python3 sed; do
   command -v $tool > /dev/null || { echo "SWEEP FAIL: $tool not found"; exit 1; }
 done
@@ -63,16 +75,16 @@
   fi
 
   log=$copy/workload.log
-  timeout 300 "$copy/obj/fvs_tb" +test=workload +period_ns=1.111 > "$log" 2>&1
-  status_mps=$(awk '/^FIGURE status_mps/ {print $3}' "$log")
-  credit_mps=$(awk '/^FIGURE credit_mps/ {print $3}' "$log")
-  utilization=$(awk '/^FIGURE bank_utilization_pct/ {print $3}' "$log")
+  timeout 300 "$copy/obj/fvs_tb" +test=workload "${run_args[@]}" +period_ns=1.111 > "$log" 2>&1
+  status_mps=$(awk "/^FIGURE ${prefix}status_mps/ {print \$3}" "$log")
+  credit_mps=$(awk "/^FIGURE ${prefix}credit_mps/ {print \$3}" "$log")
+  utilization=$(awk "/^FIGURE ${prefix}bank_utilization_pct/ {print \$3}" "$log")
   if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log" || [ -z "$status_mps" ] \
      || [ -z "$credit_mps" ]; then
     echo "SWEEP FAIL: depth $depth workload failed, see $log"
     status=1
     continue
   fi
-  echo "depth $depth: status_mps $status_mps credit_mps $credit_mps bank_utilization_pct $utilization"
+  echo "depth $depth${port_stop:+ ports $port_stop stopped}: status_mps $status_mps credit_mps $credit_mps bank_utilization_pct $utilization"
 done
 exit $status
--- a/design.json
+++ b/design.json
@@ -38,7 +38,8 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=config", "+test=schedule", "+test=turns", "+test=paced",
-                 "+test=hazard", "+test=reset_core", "+test=reset_fab", "+test=reset_both", "+test=reset_phase"]
+                 "+test=hazard", "+test=reset_core", "+test=reset_fab", "+test=reset_both", "+test=reset_phase",
+                 "+test=port_stop", "+test=workload +port_stop=0c31"]
   },
   "spec": "doc/specification.rst",
   "model": "model/fvs_model.sv",
