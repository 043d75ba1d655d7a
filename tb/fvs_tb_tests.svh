// Runs of the fosston_vcs testbench, included in fvs_tb

  // ------------------------------------------------------------------
  // Shared pieces

  // reads in packets of up to eight; values of lost reads come back unknown
  task automatic read_registers(int addresses[$], output logic [31:0] values[$]);
    logic [63:0] commands[$];
    int tags[$];
    int first;
    values.delete();
    foreach (addresses[i]) begin
      commands.push_back(command_word(OP_READ, addresses[i], canary_data(i)));
      if (commands.size() == MAX_COMMANDS || i == addresses.size() - 1) begin
        tags.push_back(queue_packet(commands));
        commands.delete();
      end
    end
    foreach (tags[t]) begin
      wait_reads(tags[t]);
      first = tag_first_read.exists(tags[t]) ? tag_first_read[tags[t]] : 0;
      for (int id = first; id < first + (tag_read_count.exists(tags[t]) ? tag_read_count[tags[t]] : 0); id++)
        values.push_back(read_done[id] ? read_value[id] : 32'hxxxx_xxxx);
    end
    while (values.size() < addresses.size()) values.push_back(32'hxxxx_xxxx);
  endtask

  function automatic void push_front_packet(logic [63:0] commands[$], output int tag);
    logic [63:0] body[$];
    link_word_t packet[$];
    tag = next_tag++;
    body.push_back(HEADER_WORD);
    foreach (commands[i]) body.push_back(commands[i]);
    seal_packet(body, packet, 0, 30'($urandom));
    for (int i = packet.size() - 1; i >= 0; i--)
      send_queue.push_front(word_item(packet[i].sof, packet[i].eof, packet[i].data,
                                      packet[i].eof ? tag : 0));
  endfunction

  // every VOQ of ports first to last except the canary class
  function automatic void pool_of_ports(int first, int last, int bank);
    random_pool.delete();
    for (int v = voq_id(first, 0, 0); v < voq_id(last + 1, 0, 0); v++)
      if (!(voq_port(v) == 15 && voq_class(v) == 1) && (bank < 0 || bank_of(v) == bank))
        random_pool.push_back(v);
  endfunction

  task automatic wait_credit(int voq, longint earlier, real limit_ns, string what);
    real start;
    start = $realtime;
    while (voq_credits[voq] <= earlier) begin
      fab_cycles(4);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: no credit for VOQ %04h within %0.0f ns", what, voq, limit_ns));
        return;
      end
    end
  endtask

  // stops the sender between words, so that the next word offered is the first after a reset
  task automatic sender_quiet();
    sender_pause = 1;
    while (stat_valid) @(posedge clk_fab);
  endtask

  task automatic random_still_ports(int ports[$], bit top_classes);
    voq_setting settings[$];
    logic [31:0] wrr_values[$];
    logic [31:0] wrr_value;
    foreach (ports[i]) begin
      random_port_setup(ports[i], settings, wrr_value, top_classes);
      wrr_values.push_back(wrr_value);
    end
    start_still_phase(settings, ports, wrr_values);
  endtask

  task automatic core_reset_and_wait();
    sender_quiet();
    hold_core_reset(RESET_MIN_FAB_CYCLES);
    sender_pause = 0;
    wait_stat_ready();
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: status every fab cycle, every port saturated, pacers unpaced. With
  // +port_stop=MASK the ports of the mask are stopped under load before the window, and their
  // figures carry the prefix stopped_.

  task automatic test_workload();
    int addresses[$];
    logic [31:0] start_values[$];
    logic [31:0] end_values[$];
    longint core_start;
    longint core_end;
    longint window_cycles;
    longint window_status;
    longint window_credits;
    longint window_stalls;
    longint start_cycle;
    longint start_status;
    longint start_credits;
    real status_mps;
    real credit_mps;
    real utilization;
    int tag;
    logic [15:0] stopped;
    string prefix;
    longint stop_marks[PORTS];

    stopped = 0;
    void'($value$plusargs("port_stop=%h", stopped));
    prefix = stopped == 0 ? "" : "stopped_";

    power_on();
    service_check_on = 1;
    pool_of_ports(0, 15, -1);
    random_status_min = STATUS_EMPTY;
    random_status_max = STATUS_FAST;
    idle_percent = 0;
    random_on = 1;
    wait_ns(2000.0);

    if (stopped != 0) begin
      set_port_stop(stopped);
      foreach (stop_marks[p]) stop_marks[p] = port_credits[p];
      wait_ns(500.0);
    end

    // counters at the start of the window
    addresses = '{REG_STATUS_CNT, REG_PICK_CNT, REG_RMW_CNT};
    tag = queue_packet('{command_word(OP_READ, REG_STATUS_CNT, 0), command_word(OP_READ, REG_PICK_CNT, 0),
                         command_word(OP_READ, REG_RMW_CNT, 0)});
    wait_closed(tag);
    core_start = core_cycle;
    start_cycle = fab_cycle;
    start_status = status_transferred;
    start_credits = credits_seen;
    window_stalls = 0;

    // measurement window
    for (int i = 0; i < 6250; i++) begin
      @(posedge clk_fab);
      if (stat_valid && !stat_ready) window_stalls++;
    end
    window_cycles = fab_cycle - start_cycle;
    window_status = status_transferred - start_status;
    window_credits = credits_seen - start_credits;

    tag = queue_packet('{command_word(OP_READ, REG_STATUS_CNT, 0), command_word(OP_READ, REG_PICK_CNT, 0),
                         command_word(OP_READ, REG_RMW_CNT, 0)});
    wait_closed(tag);
    core_end = core_cycle;
    wait_reads(tag);
    for (int id = tag_first_read[tag]; id < tag_first_read[tag] + 3; id++)
      end_values.push_back(read_done[id] ? read_value[id] : 32'hxxxx_xxxx);
    for (int id = tag_first_read[tag - 1]; id < tag_first_read[tag - 1] + 3; id++)
      start_values.push_back(read_done[id] ? read_value[id] : 32'hxxxx_xxxx);

    status_mps = real'(window_status) * 1000.0 / (real'(window_cycles) * FAB_PERIOD_NS);
    credit_mps = real'(window_credits) * 1000.0 / (real'(window_cycles) * FAB_PERIOD_NS);
    utilization = real'(end_values[2] - start_values[2]) / real'(core_end - core_start) / 4.0;
    $display("workload: %0d status words and %0d credits in %0d fab cycles, %0d stalled cycles",
             window_status, window_credits, window_cycles, window_stalls);
    $display("workload: STATUS_CNT %0d to %0d, PICK_CNT %0d to %0d, RMW_CNT %0d to %0d over %0d core cycles",
             start_values[0], end_values[0], start_values[1], end_values[1], start_values[2],
             end_values[2], core_end - core_start);
    $display("FIGURE %sstatus_mps %0.1f", prefix, status_mps);
    $display("FIGURE %scredit_mps %0.1f", prefix, credit_mps);
    $display("FIGURE %sbank_utilization_pct %0.1f", prefix, utilization * 100.0);
    $display("FIGURE %scycles %0d", prefix, core_cycle);

    if ($isunknown(end_values[1]) || end_values[1] - start_values[1] + CREDIT_FIFO_ENTRIES < window_credits)
      fail($sformatf("PICK_CNT rose by %0d, fewer than the %0d credits seen", end_values[1] - start_values[1],
                     window_credits));
    if ($isunknown(end_values[2]) || end_values[2] <= start_values[2])
      fail("RMW_CNT did not advance under load");

    $display("workload: %0d VOQs under the service watch, %0d credits to watched VOQs, at most %0d credits to a peer of a waiting VOQ (limit %0d)",
             service_voqs, service_rounds, service_peak, PEER_CREDITS);
    if (service_voqs == 0 || service_rounds == 0) fail("service check did not run");

    // The stopped ports' VOQs took status all through the window, so they earn credits once
    // the ports resume
    if (stopped != 0) begin
      $display("workload: ports %04h stopped, %0d of their credits after the stop was read back",
               stopped, stop_late_credits);
      for (int p = 0; p < PORTS; p++)
        if (stopped[p] && port_credits[p] - stop_marks[p] > STOP_CREDITS_AFTER_READ)
          fail($sformatf("stopped port %0d sent %0d credits under load", p, port_credits[p] - stop_marks[p]));
      foreach (stop_marks[p]) stop_marks[p] = port_credits[p];
      set_port_stop(0);
      wait_ns(2000.0);
      for (int p = 0; p < PORTS; p++)
        if (stopped[p] && port_credits[p] == stop_marks[p])
          fail($sformatf("port %0d earned no credit in 2 us after its resume under load", p));
    end

    // drained: exact counters
    random_on = 0;
    fab_cycles(200);
    check_counters("after the workload");
    check_credit_count("after the workload", 1);
  endtask

  // ------------------------------------------------------------------
  // Configuration packets

  task automatic send_packet_file();
    vector_line_t lines[VECTOR_LINES];
    logic [63:0] expected[$];
    int index;
    int tag;
    int verdicts[4];
    int packets;
    verdicts = '{VERDICT_GOOD, VERDICT_CRC, VERDICT_FRAME, VERDICT_FOREIGN};
    read_vectors("tests/cases/packets.hex", lines);
    index = 0;
    packets = 0;
    while (lines[index][67:64] != 4'hF) begin
      if (index >= VECTOR_LINES - 1 || !(lines[index][67:64] inside {4'h0, 4'h1, 4'h2})) begin
        fail($sformatf("packet file unreadable at line %0d", index));
        return;
      end
      tag = next_tag++;
      while (lines[index][67:64] inside {4'h0, 4'h1, 4'h2}) begin
        send_queue.push_back(word_item(lines[index][65], lines[index][64], lines[index][63:0],
                                       lines[index][64] ? tag : 0));
        index++;
      end
      expected.delete();
      while (lines[index][67:64] == 4'h4) expected.push_back(lines[index++][63:0]);
      if (lines[index][67:64] != 4'h5) begin
        fail($sformatf("packet file: no verdict at line %0d", index));
        return;
      end
      wait_reads(tag);
      if (!tag_verdict.exists(tag) || tag_verdict[tag] != verdicts[lines[index][1:0]])
        fail($sformatf("packet file line %0d: framing model disagrees with the file's verdict", index));
      else if (tag_read_count[tag] != expected.size())
        fail($sformatf("packet file line %0d: %0d reads, file expects %0d responses", index,
                       tag_read_count[tag], expected.size()));
      else
        foreach (expected[i])
          if (!read_done[tag_first_read[tag] + i] || read_value[tag_first_read[tag] + i] != expected[i][31:0])
            fail($sformatf("packet file line %0d: response %0d is not %08h", index, i, expected[i][31:0]));
      packets++;
      index++;
    end
    if (packets == 0) fail("no packets read from the packet file");
  endtask

  task automatic test_config();
    int addresses[$];
    logic [31:0] values[$];
    logic [31:0] value;
    logic [63:0] commands[$];
    int tag;
    int tags[$];
    int quiet_voq;
    int active_voqs[$];
    longint stalls_before;
    longint drop_before;

    power_on();

    // reset values, before any traffic
    addresses = '{REG_ID, REG_CONTROL, REG_STATUS_CNT, REG_PKT_CRC, REG_PKT_FRAME, REG_PKT_FOREIGN,
                  REG_RX_DROP, REG_CREDIT_CNT, REG_PICK_CNT, REG_RMW_CNT, REG_PORT_STOP};
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(REG_PACE + p);
      addresses.push_back(REG_WRR + p);
    end
    read_registers(addresses, values);
    for (int i = 2; i <= 10; i++) begin
      if (addresses[i] == REG_RX_DROP) begin
        if (values[i] != 1) fail($sformatf("RX_DROP after power-on is %0d, expected 1 (the resynchronization word)", values[i]));
      end else if (values[i] !== 0) begin
        fail($sformatf("register %04h is %08h after reset, expected 0", addresses[i], values[i]));
      end
    end
    addresses = '{REG_FLOW + 0, REG_FLOW + 8191, REG_FLOW + 'h0A45};
    read_registers(addresses, values);
    foreach (values[i])
      if ((values[i] & 32'hFFFF) !== 0) fail($sformatf("FLOW %04h is %08h after reset", addresses[i], values[i]));

    // traffic beside the packets, so that responses share the link with credits
    active_voqs = '{voq_id(2, 3, 5), voq_id(9, 7, 1), voq_id(12, 0, 63)};
    queue_status(active_voqs[0], STATUS_NORMAL);
    queue_status(active_voqs[1], STATUS_FAST);
    queue_status(active_voqs[2], STATUS_SLOW);
    ready_percent = 70;
    ready_low_burst = 12;

    // writes, masks and read-back in one packet, several reads in order
    commands = '{command_word(OP_WRITE, REG_PACE + 3, 32'hFFFF_FFFF), command_word(OP_READ, REG_PACE + 3, 0),
                 command_word(OP_WRITE, REG_WRR + 7, 32'hFFFF_FFFF), command_word(OP_READ, REG_WRR + 7, 0),
                 command_word(OP_WRITE, REG_WRR + 2, 32'h0012_3456), command_word(OP_READ, REG_WRR + 2, 0),
                 command_word(OP_READ, REG_ID, 0), command_word(OP_READ, REG_CONTROL, 0)};
    tag = queue_packet(commands);
    wait_reads(tag);
    if (tag_verdict[tag] != VERDICT_GOOD || tag_read_count[tag] != 5) fail("bench: first packet not taken as good");

    // unlisted addresses read 0 and ignore writes, read-only registers ignore writes
    commands = '{command_word(OP_WRITE, 'h0003, 32'h1234_5678), command_word(OP_READ, 'h0003, 0),
                 command_word(OP_READ, 'h000F, 0), command_word(OP_READ, 'h0030, 0),
                 command_word(OP_READ, 'h0049, 0), command_word(OP_READ, 'h1FFF, 0),
                 command_word(OP_READ, 'h4000, 0), command_word(OP_READ, 'hFFFF, 0)};
    tag = queue_packet(commands);
    wait_reads(tag);
    commands = '{command_word(OP_WRITE, REG_ID, 32'h0), command_word(OP_READ, REG_ID, 0),
                 command_word(OP_WRITE, REG_PKT_CRC, 32'h55), command_word(OP_WRITE, REG_PACE + 16, 32'h1FFFF),
                 command_word(OP_READ, 'h0030, 0), command_word(OP_WRITE, REG_CONTROL, 32'hFFFF_FFFF),
                 command_word(OP_READ, REG_CONTROL, 0)};
    tag = queue_packet(commands);
    wait_reads(tag);

    // opcodes 0 and 3 do nothing and return nothing
    commands = '{command_word(OP_NOP, REG_ID, canary_data(1)), command_word(OP_READ, REG_WRR + 2, 0),
                 command_word(OP_NOP3, REG_WRR + 2, canary_data(2)), command_word(OP_READ, REG_ID, 0)};
    tag = queue_packet(commands);
    wait_reads(tag);

    // FLOW: a weight write keeps status and deficit
    quiet_voq = voq_id(4, 4, 4);
    commands = '{command_word(OP_WRITE, REG_FLOW + quiet_voq, 32'hFFFF_FFF5), command_word(OP_READ, REG_FLOW + quiet_voq, 0),
                 command_word(OP_WRITE, REG_FLOW + active_voqs[1], 32'h0000_0002),
                 command_word(OP_READ, REG_FLOW + active_voqs[1], 0)};
    tag = queue_packet(commands);
    wait_reads(tag);
    value = read_value[tag_first_read[tag]];
    if ((value & 32'hFFFF) !== 16'h1400)
      fail($sformatf("FLOW of idle VOQ %04h reads %08h after a weight write of 5, expected 00001400", quiet_voq, value));
    value = read_value[tag_first_read[tag] + 1];
    if (value[15:14] !== 2'(STATUS_FAST) || value[13:10] !== 4'd2 || value[9:0] > 10'd527)
      fail($sformatf("FLOW of active VOQ %04h reads %08h, expected fast, weight 2", active_voqs[1], value));

    // bad CRC, foreign headers, too long, all with writes that must not land
    tag = queue_packet('{command_word(OP_WRITE, REG_WRR + 1, 32'h00AB_CDEF), command_word(OP_READ, REG_WRR + 1, 0)},
                       HEADER_WORD, 32'h0000_0100);
    tag = queue_packet('{command_word(OP_WRITE, REG_WRR + 1, 32'h0011_1111), command_word(OP_READ, REG_WRR + 1, 0)},
                       {48'h0022_680D_9249, 16'h0800});
    tag = queue_packet('{command_word(OP_WRITE, REG_PACE + 1, 32'h0001_0001), command_word(OP_READ, REG_PACE + 1, 0)},
                       {48'h0022_680D_9248, 16'h0806}, 32'h8000_0000);
    tag = queue_packet('{command_word(OP_WRITE, REG_PACE + 1, 32'h0001_0002), command_word(OP_READ, REG_PACE + 1, 0)},
                       {48'h0022_680D_1248, 16'h0800});

    // a reserved header bit still matches; the CRC takes it as 0
    tag = queue_packet('{command_word(OP_WRITE, REG_PACE + 1, 32'h0001_0003), command_word(OP_READ, REG_PACE + 1, 0)},
                       {48'h4022_680D_9248, 16'h0800});
    begin
      logic [63:0] body[$];
      link_word_t packet[$];
      body = '{HEADER_WORD, command_word(OP_WRITE, REG_PACE + 2, 32'h0001_0004), command_word(OP_READ, REG_PACE + 2, 0)};
      seal_packet(body, packet);
      packet[0].data[63] = 1'b1;
      foreach (packet[i]) send_queue.push_back(word_item(packet[i].sof, packet[i].eof, packet[i].data, packet[i].eof ? next_tag : 0));
      tag = next_tag++;
      wait_reads(tag);
      if (tag_verdict[tag] != VERDICT_GOOD || !read_done[tag_first_read[tag]])
        fail("packet with a reserved header bit and a CRC over it as 0 was not applied");
    end
    commands.delete();
    commands.push_back(command_word(OP_WRITE, REG_WRR + 1, 32'h0022_2222));
    for (int i = 0; i < MAX_COMMANDS; i++) commands.push_back(command_word(OP_READ, REG_WRR + 1, canary_data(i)));
    tag = queue_packet(commands);
    tag = queue_packet(commands, {48'h0022_680D_9249, 16'h0800}, 32'h1);

    // eight commands are allowed, and a header alone is a good packet
    commands.delete();
    for (int i = 0; i < MAX_COMMANDS; i++) commands.push_back(command_word(OP_READ, REG_WRR + (i & 3), canary_data(i)));
    tag = queue_packet(commands);
    wait_reads(tag);
    tag = queue_packet(commands[0:-1]);
    wait_closed(tag);
    if (tag_verdict[tag] != VERDICT_GOOD) fail("bench: header-only packet not taken as good");

    // start inside a packet: the open one is a framing error, the new one is applied
    send_queue.push_back(word_item(1, 0, HEADER_WORD));
    send_queue.push_back(word_item(0, 0, command_word(OP_WRITE, REG_WRR + 5, 32'h0033_3333)));
    send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_WRR + 5, canary_data(3))));
    tag = queue_packet('{command_word(OP_WRITE, REG_WRR + 6, 32'h0044_4444), command_word(OP_READ, REG_WRR + 6, 0)});
    wait_reads(tag);

    // start and end on one word, alone and while a packet is open
    send_queue.push_back(word_item(1, 1, HEADER_WORD));
    send_queue.push_back(word_item(1, 0, HEADER_WORD));
    send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_ID, canary_data(4))));
    send_queue.push_back(word_item(1, 1, HEADER_WORD));

    // stray ends, then status traffic goes on
    send_queue.push_back(word_item(0, 1, {32'h0, canary_data(5)}));
    queue_status(voq_id(6, 6, 6), STATUS_NORMAL);
    send_queue.push_back(word_item(0, 1, 64'h0));
    queue_status(voq_id(6, 6, 7), STATUS_FAST);
    wait_credit(voq_id(6, 6, 7), 0, 3000.0, "status after a stray end");

    // reads of everything touched, against the register model
    addresses = '{REG_WRR + 1, REG_WRR + 2, REG_WRR + 5, REG_WRR + 6, REG_WRR + 7, REG_PACE + 1, REG_PACE + 3, REG_CONTROL};
    read_registers(addresses, values);
    check_counters("after the packet cases");

    // a good packet held by the sender while stat_ready is low: one bank takes all status
    pool_of_ports(0, 15, 5);
    random_status_min = STATUS_EMPTY;
    random_status_max = STATUS_SLOW;
    random_on = 1;
    // The packet goes in at a later point of a stat_ready high window at each try, up to six
    // tries, because the FIFO drains in bursts and a packet sent at the start of a window fits
    // into it.
    stalls_before = packet_word_stalls;
    for (int attempt = 0; attempt < 6 && packet_word_stalls == stalls_before; attempt++) begin
      while (stat_ready !== 1'b0) @(posedge clk_fab);
      while (stat_ready !== 1'b1) @(posedge clk_fab);
      fab_cycles(3 * attempt);
      push_front_packet('{command_word(OP_WRITE, REG_WRR + 9, 32'h0055_5555 + attempt),
                          command_word(OP_READ, REG_WRR + 9, 0), command_word(OP_READ, REG_ID, canary_data(6)),
                          command_word(OP_READ, REG_CONTROL, canary_data(7)), command_word(OP_READ, REG_WRR + 9, 0),
                          command_word(OP_READ, REG_ID, canary_data(8)), command_word(OP_READ, REG_WRR + 8, 0),
                          command_word(OP_READ, REG_WRR + 9, canary_data(9))}, tag);
      wait_reads(tag);
      if (tag_verdict[tag] != VERDICT_GOOD || !read_done[tag_first_read[tag]])
        fail("packet held against stat_ready low was not applied");
    end
    if (packet_word_stalls == stalls_before)
      fail("stall case did not run: stat_ready never fell while a packet word was offered");
    $display("config: %0d cycles with a packet word held against stat_ready low", packet_word_stalls - stalls_before);
    random_on = 0;
    foreach (random_pool[i])
      if (voq_status[random_pool[i]] != STATUS_EMPTY) queue_status(random_pool[i], STATUS_EMPTY);
    wait (send_queue.size() == 0);

    // packet truncated by rst_fab_n: the sender starts a new packet after release
    sender_quiet();
    send_queue.push_back(word_item(1, 0, HEADER_WORD));
    send_queue.push_back(word_item(0, 0, command_word(OP_WRITE, REG_WRR + 4, 32'h0066_6666)));
    send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_WRR + 4, canary_data(9))));
    sender_pause = 0;
    wait (send_queue.size() == 0);
    sender_quiet();
    fab_cycles(3);
    hold_fab_reset(RESET_MIN_FAB_CYCLES);
    push_front_packet('{command_word(OP_READ, REG_WRR + 4, canary_data(10)), command_word(OP_READ, REG_PKT_GOOD, 0)}, tag);
    sender_pause = 0;
    wait_reads(tag);

    // truncated again, and the sender then finishes the old packet, which is dropped to its end
    sender_quiet();
    send_queue.push_back(word_item(1, 0, HEADER_WORD));
    send_queue.push_back(word_item(0, 0, command_word(OP_WRITE, REG_WRR + 4, 32'h0077_7777)));
    sender_pause = 0;
    wait (send_queue.size() == 0);
    sender_quiet();
    fab_cycles(3);
    drop_before = rx_drop_expected;
    hold_fab_reset(RESET_MIN_FAB_CYCLES);
    send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_WRR + 4, canary_data(11))));
    send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_ID, canary_data(12))));
    send_queue.push_back(word_item(0, 1, {32'h0, canary_data(13)}));
    sender_pause = 0;
    wait_stat_ready();
    queue_status(voq_id(6, 6, 8), STATUS_NORMAL);
    wait_credit(voq_id(6, 6, 8), 0, 3000.0, "status after resynchronization");
    if (rx_drop_expected != 3) fail("bench: resynchronization count");
    read_registers('{REG_WRR + 4}, values);

    // fixed packets sealed by zlib, with their verdicts and responses
    send_packet_file();

    ready_percent = 100;
    ready_low_burst = 0;
    fab_cycles(300);
    check_counters("at the end");
    check_credit_count("at the end", 0);
  endtask

  // ------------------------------------------------------------------
  // Scheduling

  task automatic test_schedule();
    voq_setting settings[$];
    voq_setting setting;
    logic [31:0] wrr_values[$];
    logic [31:0] wrr_value;
    int ports[$];
    int dr4_voqs[$];
    int statuses[3];

    power_on();

    // straight after init, no weight written: every active VOQ earns credits
    statuses = '{STATUS_SLOW, STATUS_NORMAL, STATUS_FAST};
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++) begin
        dr4_voqs.push_back(voq_id(p, (p + 3) % CLASSES, 5 + 17 * k));
        queue_status(dr4_voqs[$], statuses[(p + k) % 3]);
      end
    wait_ns(3000.0);
    foreach (dr4_voqs[i])
      if (voq_credits[dr4_voqs[i]] == 0)
        fail($sformatf("VOQ %04h (status %0d, weight 0) earned no credit after init", dr4_voqs[i],
                       voq_status[dr4_voqs[i]]));

    // strict priority, WRR, DRR, and one random port, tracked against the model
    core_reset_and_wait();
    settings.delete();
    for (int k = 0; k < 2; k++) begin
      setting = new();
      setting.voq = voq_id(0, 7, 3 + 40 * k);
      setting.status = k ? STATUS_SLOW : STATUS_NORMAL;
      setting.weight = k;
      settings.push_back(setting);
    end
    for (int k = 0; k < 2; k++) begin
      setting = new();
      setting.voq = voq_id(0, 6, 10 + k);
      setting.status = STATUS_FAST;
      setting.weight = 0;
      settings.push_back(setting);
    end
    setting = new();
    setting.voq = voq_id(0, 4, 63);
    setting.status = STATUS_NORMAL;
    setting.weight = 1;
    settings.push_back(setting);
    wrr_values.push_back(32'h0);

    for (int c = 0; c < WRR_CLASSES; c++)
      for (int k = 0; k <= c % 3; k++) begin
        setting = new();
        setting.voq = voq_id(1, c, 7 * k + c);
        setting.status = STATUS_SLOW + (c + k) % 3;
        setting.weight = (c * 5 + k) % 4;
        settings.push_back(setting);
      end
    wrr_values.push_back(32'h0031_2032);

    for (int s = 0; s < 8; s++) begin
      setting = new();
      setting.voq = voq_id(2, 3, 8 * s + s % 3);
      setting.status = STATUS_SLOW + s % 3;
      setting.weight = (s / 3) % 4;
      settings.push_back(setting);
    end
    wrr_values.push_back(32'h0);

    random_port_setup(3, settings, wrr_value, 1);
    wrr_values.push_back(wrr_value);
    ports = '{0, 1, 2, 3};
    start_still_phase(settings, ports, wrr_values);
    run_tracked(200, 30000.0);

    // strict priority steps down: class 7 cleared, then class 6
    set_control(0);
    stop_tracking();
    for (int k = 0; k < 2; k++) queue_status(voq_id(0, 7, 3 + 40 * k), STATUS_EMPTY);
    for (int p = 1; p <= 3; p++)
      for (int v = voq_id(p, 0, 0); v < voq_id(p + 1, 0, 0); v++)
        if (voq_status[v] != STATUS_EMPTY) queue_status(v, STATUS_EMPTY);
    settings.delete();
    start_still_phase(settings, '{0}, '{32'h0});
    run_tracked(60, 10000.0);
    set_control(0);
    stop_tracking();
    for (int k = 0; k < 2; k++) queue_status(voq_id(0, 6, 10 + k), STATUS_EMPTY);
    start_still_phase(settings, '{0}, '{32'h0});
    run_tracked(30, 10000.0);

    // every port at once, random set-ups
    core_reset_and_wait();
    settings.delete();
    wrr_values.delete();
    ports.delete();
    for (int p = 0; p < PORTS; p++) begin
      random_port_setup(p, settings, wrr_value, p % 4 != 0);
      wrr_values.push_back(wrr_value);
      ports.push_back(p);
    end
    start_still_phase(settings, ports, wrr_values);
    run_tracked(120, 40000.0);
    stop_tracking();
    check_counters("after scheduling");
  endtask

  // ------------------------------------------------------------------
  // WRR turns and source pointers of every port while picks wait for a full bank

  localparam int PRESSURE_BANK = 6;

  task automatic test_turns();
    voq_setting settings[$];
    voq_setting setting;
    logic [31:0] wrr_values[$];
    logic [31:0] wrr_value;
    int ports[$];
    logic [31:0] counts_before[$];
    logic [31:0] counts_after[$];
    real bank_capacity;

    power_on();
    for (int p = 0; p < PORTS; p++) begin
      turn_port_setup(p, PRESSURE_BANK, settings, wrr_value);
      wrr_values.push_back(wrr_value);
      ports.push_back(p);
    end
    start_still_phase(settings, ports, wrr_values);

    // Empty statuses resent to empty VOQs of one bank take nearly all of its read-modify-writes,
    // and status requests go ahead of picks, so picks to that bank wait at the crossbar. They
    // change no state of a tracked port. The starvation watch is off while the bank is flooded.
    random_pool.delete();
    for (int v = 0; v < VOQS; v++)
      if (bank_of(v) == PRESSURE_BANK && voq_status[v] == STATUS_EMPTY && !(voq_port(v) == 15 && voq_class(v) == 1))
        random_pool.push_back(v);
    random_status_min = STATUS_EMPTY;
    random_status_max = STATUS_EMPTY;
    idle_percent = 30;
    read_registers('{REG_STATUS_CNT}, counts_before);
    starve_watch_on = 0;
    random_on = 1;
    fab_cycles(3000);
    random_on = 0;
    read_registers('{REG_STATUS_CNT}, counts_after);
    starve_watch_on = 1;
    bank_capacity = 3000.0 * FAB_PERIOD_NS / core_period_ns / 2.0;
    $display("turns: %0d statuses into bank %0d, %0.0f read-modify-writes of capacity", counts_after[0] - counts_before[0],
             PRESSURE_BANK, bank_capacity);
    if ($isunknown({counts_before[0], counts_after[0]}) || real'(counts_after[0] - counts_before[0]) < 0.9 * bank_capacity)
      fail("bank pressure did not build: statuses took under 90% of the bank's read-modify-writes");
    run_tracked(20, 10000.0);

    // class 6 goes ahead of the same WRR classes
    set_control(0);
    stop_tracking();
    settings.delete();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++) begin
        setting = new();
        setting.voq = voq_id(p, 6, 20 * k + p);
        setting.status = STATUS_NORMAL;
        setting.weight = 0;
        settings.push_back(setting);
      end
    start_still_phase(settings, ports, wrr_values);
    run_tracked(8, 10000.0);

    // Class 7 takes over for a few picks and then goes empty. Its VOQ sits at the source that
    // class 6 was to take next, so a class 6 pointer moved by a class 7 pick shows at once.
    pause_tracked();
    settings.delete();
    for (int p = 0; p < PORTS; p++) begin
      setting = new();
      setting.voq = voq_id(p, 7, next_source(p, 6) < 0 ? 0 : next_source(p, 6));
      setting.status = STATUS_NORMAL;
      setting.weight = 0;
      settings.push_back(setting);
      if (next_source(p, 6) < 0) fail($sformatf("bench: port %0d has no known class 6 pointer", p));
    end
    resume_tracked(settings);
    run_tracked(4, 10000.0);
    pause_tracked();
    foreach (settings[i]) settings[i].status = STATUS_EMPTY;
    resume_tracked(settings);
    run_tracked(8, 10000.0);
    stop_tracking();
    check_counters("after the turn phases");
  endtask

  // ------------------------------------------------------------------
  // Port pacing at port rate

  task automatic test_paced();
    int addresses[$];
    logic [31:0] values[$];
    longint start_credits[PORTS];
    longint start_cycle;
    longint start_total;
    real window_ns;
    real expected_port;
    real measured_total;
    real measured_port;
    int burst_voq;
    longint burst_before;

    power_on();
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(REG_PACE + p);
      values.push_back(32'h0001_0000 | PACE_RATE_PORT);
    end
    config_writes(addresses, values);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++) queue_status(voq_id(p, p % CLASSES, 9 * k + p), STATUS_NORMAL);
    wait_ns(2000.0);

    start_cycle = fab_cycle;
    start_total = credits_seen;
    foreach (start_credits[p]) start_credits[p] = port_credits[p];
    fab_cycles(10000);
    window_ns = real'(fab_cycle - start_cycle) * FAB_PERIOD_NS;
    expected_port = real'(PACE_RATE_PORT) / PACE_ONE * 1000.0 / core_period_ns;
    measured_total = real'(credits_seen - start_total) * 1000.0 / window_ns;
    $display("paced: %0d credits in %0.0f ns, expected %0.2f M/s per port", credits_seen - start_total,
             window_ns, expected_port);
    $display("FIGURE paced_credit_mps %0.1f", measured_total);
    if (measured_total < 0.99 * PORTS * expected_port || measured_total > 1.01 * PORTS * expected_port)
      fail($sformatf("paced credit rate %0.2f M/s, expected %0.2f within 1%%", measured_total,
                     PORTS * expected_port));
    // per port, 2% allows for a credit of window quantization and the two-credit bucket
    for (int p = 0; p < PORTS; p++) begin
      measured_port = real'(port_credits[p] - start_credits[p]) * 1000.0 / window_ns;
      if (measured_port < 0.98 * expected_port || measured_port > 1.02 * expected_port)
        fail($sformatf("port %0d paced at %0.2f M/s, expected %0.2f", p, measured_port, expected_port));
    end

    // the bucket holds at most two credits: after a long idle a port bursts at most that much
    burst_voq = voq_id(0, 0, 9);
    for (int k = 0; k < 4; k++) queue_status(voq_id(0, 0, 9 * k), STATUS_EMPTY);
    wait_ns(3000.0);
    burst_before = port_credits[0];
    queue_status(burst_voq, STATUS_NORMAL);
    wait_credit(burst_voq, voq_credits[burst_voq], 2000.0, "paced port after idle");
    burst_before = port_credits[0] - 1;
    wait_ns(200.0);
    // two stored credits, 200 ns at port rate, and one for the pick already in flight
    if (port_credits[0] - burst_before > 2 + int'(200.0 * expected_port / 1000.0) + 1)
      fail($sformatf("paced port sent %0d credits in 200 ns after an idle period", port_credits[0] - burst_before));

    check_counters("after pacing");
  endtask

  // ------------------------------------------------------------------
  // Hazards

  // Clear of a row's last source with a set of a new source at each offset after it
  task automatic row_set_sweep(int port, int class_index, int offsets, int repeats);
    int current;
    int other;
    int swap;
    longint earlier;
    current = voq_id(port, class_index, 10);
    other = voq_id(port, class_index, 40);
    queue_status(current, STATUS_NORMAL);
    wait_credit(current, voq_credits[current] + 2, 3000.0, "row sweep start");
    for (int offset = 0; offset < offsets; offset++)
      for (int r = 0; r < repeats; r++) begin
        earlier = voq_credits[other];
        queue_status(current, STATUS_EMPTY);
        queue_idle(offset);
        queue_status(other, STATUS_NORMAL);
        wait_credit(other, earlier, 3000.0,
                    $sformatf("row %0d.%0d stranded, set %0d cycles after the clear", port, class_index, offset));
        wait_credit(other, voq_credits[other], 3000.0, "row sweep");
        swap = current;
        current = other;
        other = swap;
      end
    queue_status(current, STATUS_EMPTY);
  endtask

  task automatic test_hazard();
    int target;
    int partner;
    int statuses[$];
    int weights[4];
    longint credits_a;
    longint credits_b;
    longint start_a;
    longint start_b;
    logic [31:0] value;
    logic [31:0] values[$];
    int ports[$];
    longint stall_start;
    longint stall_cycles;
    int picks_a;
    int picks_b;

    power_on();

    // DR-2: set of a new source around the clear of the last one
    row_set_sweep(5, 2, 24, 2);
    row_set_sweep(6, 7, 12, 1);

    // status and pick on one VOQ
    target = voq_id(7, 4, 20);
    for (int i = 0; i < 300; i++) begin
      queue_status(target, $urandom_range(STATUS_FAST));
      queue_idle($urandom_range(15));
    end
    queue_status(target, STATUS_NORMAL);
    wait (send_queue.size() == 0);
    wait_credit(target, voq_credits[target], 3000.0, "VOQ after a status race");
    queue_status(target, STATUS_EMPTY);
    wait (send_queue.size() == 0);
    fab_cycles(STALE_READY_CYCLES + 50);
    config_read(REG_FLOW + target, value);
    if ((value & 32'hFFFF) !== 0)
      fail($sformatf("FLOW of emptied VOQ %04h reads %08h, expected status and deficit 0", target, value));

    // FLOW weight writes while the VOQ is picked; shares follow the new weight
    target = voq_id(8, 1, 4);
    partner = voq_id(8, 1, 3);
    queue_status(partner, STATUS_NORMAL);
    queue_status(target, STATUS_NORMAL);
    weights = '{3, 1, 7, 0};
    foreach (weights[i]) begin
      config_write(REG_FLOW + target, weights[i]);
      wait_ns(300.0);
      start_a = voq_credits[partner];
      start_b = voq_credits[target];
      wait_ns(3000.0);
      credits_a = voq_credits[partner] - start_a;
      credits_b = voq_credits[target] - start_b;
      if (!share_within(credits_a, quantum(0, STATUS_NORMAL), credits_b, quantum(weights[i], STATUS_NORMAL),
                        CREDIT_FIFO_ENTRIES + 1))
        fail($sformatf("weight %0d: credits %0d and %0d do not follow the DRR share", weights[i], credits_a,
                       credits_b));
    end
    config_read(REG_FLOW + target, value);
    if (value[15:14] !== 2'(STATUS_NORMAL) || value[13:10] !== 4'd0)
      fail($sformatf("FLOW of VOQ %04h reads %08h after weight writes", target, value));
    queue_status(partner, STATUS_EMPTY);
    queue_status(target, STATUS_EMPTY);

    // WRR and PACE writes while picks run take effect from the next pick
    target = voq_id(9, 5, 0);
    partner = voq_id(9, 4, 0);
    queue_status(target, STATUS_NORMAL);
    queue_status(partner, STATUS_NORMAL);
    for (int i = 0; i < 2; i++) begin
      value = i == 0 ? 32'h0020_0000 : 32'h0013_0000;
      config_write(REG_WRR + 9, value);
      wait_ns(300.0);
      start_a = voq_credits[target];
      start_b = voq_credits[partner];
      wait_ns(3000.0);
      credits_a = voq_credits[target] - start_a;
      credits_b = voq_credits[partner] - start_b;
      // signed picks per turn, since either difference below may be negative
      picks_a = int'(value[23:20]) + 1;
      picks_b = int'(value[19:16]) + 1;
      if (credits_a * picks_b - credits_b * picks_a > picks_a * picks_b + 17 * picks_a ||
          credits_b * picks_a - credits_a * picks_b > picks_a * picks_b + 17 * picks_a)
        fail($sformatf("WRR %08h: classes 5 and 4 got %0d and %0d credits", value, credits_a, credits_b));
    end
    config_write(REG_PACE + 9, 32'h0001_0000 | PACE_RATE_PORT);
    wait_ns(300.0);
    start_a = port_credits[9];
    wait_ns(4000.0);
    credits_a = port_credits[9] - start_a;
    if (credits_a < 0.95 * 4000.0 * PACE_RATE_PORT / PACE_ONE / core_period_ns ||
        credits_a > 1.05 * 4000.0 * PACE_RATE_PORT / PACE_ONE / core_period_ns + 3)
      fail($sformatf("port 9 sent %0d credits in 4 us after a PACE write", credits_a));
    config_write(REG_PACE + 9, 32'h0);
    queue_status(target, STATUS_EMPTY);
    queue_status(partner, STATUS_EMPTY);
    wait (send_queue.size() == 0);
    fab_cycles(STALE_READY_CYCLES + 50);
    check_counters("after the race cases");

    // DR-6 from outside: tracked ports under credit back-pressure and status stalls
    core_reset_and_wait();
    ports = '{0, 1, 2, 3};
    random_still_ports(ports, 1);
    pool_of_ports(8, 15, 3);
    random_status_min = STATUS_EMPTY;
    random_status_max = STATUS_FAST;
    idle_percent = 0;
    ready_percent = 50;
    ready_low_burst = 40;
    stall_start = fab_cycle;
    stall_cycles = 0;
    starve_watch_on = 0;
    random_on = 1;
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk_fab);
      if (stat_valid && !stat_ready) stall_cycles++;
    end
    random_on = 0;
    $display("hazard: %0d of %0d cycles with stat_ready low under one-bank load", stall_cycles,
             fab_cycle - stall_start);
    if (stall_cycles == 0) fail("back-pressure case did not run: stat_ready never fell");
    ready_percent = 100;
    ready_low_burst = 0;
    run_tracked(60, 10000.0);
    starve_watch_on = 1;
    stop_tracking();
    check_counters("after back-pressure");
    check_credit_count("after back-pressure", 1);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // background traffic for the reset runs: random status on ports 8 to 15, resent still
  // statuses on tracked ports, credit back-pressure
  task automatic reset_traffic(bit on);
    pool_of_ports(8, 15, -1);
    random_status_min = STATUS_EMPTY;
    random_status_max = STATUS_FAST;
    idle_percent = 40;
    random_on = on;
    ready_percent = on ? 70 : 100;
    ready_low_burst = on ? 30 : 0;
  endtask

  int probe_number = 0;

  // first word after the reset: a status message for a fresh VOQ, or a read packet
  task automatic queue_probe(bit packet, output int voq, output int tag);
    voq = voq_id(4 + probe_number % 4, probe_number % 8, 60 - probe_number % 32);
    probe_number++;
    tag = 0;
    if (packet) push_front_packet('{command_word(OP_READ, REG_STATUS_CNT, canary_data(probe_number)),
                                    command_word(OP_READ, REG_ID, 0)}, tag);
    else send_queue.push_front(word_item(0, 0, status_word(voq, STATUS_FAST)));
  endtask

  task automatic check_probe(bit packet, int voq, int tag, longint status_low, longint status_high, string what);
    logic [31:0] value;
    if (packet) begin
      wait_reads(tag);
      if (!read_done[tag_first_read[tag]]) begin
        fail({what, ": read packet offered first after the reset got no response"});
        return;
      end
      value = read_value[tag_first_read[tag]];
      if (value < status_low || value > status_high)
        fail($sformatf("%s: STATUS_CNT %0d just after the reset, expected %0d to %0d", what, value,
                       status_low, status_high));
    end else begin
      wait_credit(voq, 0, 3000.0, {what, ": status offered first after the reset"});
    end
  endtask

  // rst_core_n alone at the minimum length, asserted phase_ns after a fab edge
  task automatic core_reset_event(real phase_ns, bit packet, string what);
    int voq;
    int tag;
    sender_quiet();
    @(posedge clk_fab);
    wait_ns(phase_ns);
    fork
      hold_core_reset(RESET_MIN_FAB_CYCLES);
    join_none
    fab_cycles(CORE_RESET_FALL_CYCLES + 2);
    queue_probe(packet, voq, tag);
    if (!packet) voq_credits[voq] = 0;
    sender_pause = 0;
    wait (rst_core_n === 1'b1);
    wait_stat_ready();
    check_probe(packet, voq, tag, 0, 0, what);
  endtask

  // rst_fab_n alone; the sender is reset with it and resynchronizes or opens a packet
  task automatic fab_reset_event(real phase_ns, bit packet, string what);
    int voq;
    int tag;
    longint low;
    longint high;
    @(posedge clk_fab);
    wait_ns(phase_ns);
    fork
      hold_fab_reset(RESET_MIN_FAB_CYCLES);
    join_none
    sender_pause = 1;
    sender_abort = 1;
    fab_cycles(FAB_RESET_FALL_CYCLES + 2);
    low = status_lo;
    high = status_hi;
    if (packet) queue_probe(1, voq, tag);
    else send_queue.push_front(word_item(0, 1, 64'h0));
    sender_pause = 0;
    wait (rst_fab_n === 1'b1);
    wait_stat_ready();
    if (packet) check_probe(1, voq, tag, low, high, what);
  endtask

  // both resets, asserted together or staggered, released in the given order
  task automatic both_reset_event(int order, int gap, bit packet, string what);
    int voq;
    int tag;
    sender_pause = 1;
    sender_abort = 1;
    @(posedge clk_fab);
    wait_ns($urandom_range(1599) / 1000.0);
    rst_core_n = 0;
    if (order != 2) wait_ns($urandom_range(20) * FAB_PERIOD_NS);
    rst_fab_n = 0;
    fab_cycles(RESET_MIN_FAB_CYCLES + 1);
    wait_ns($urandom_range(1599) / 1000.0);
    if (order == 0) begin
      rst_core_n = 1;
      wait_ns(gap * FAB_PERIOD_NS);
      rst_fab_n = 1;
    end else if (order == 1) begin
      rst_fab_n = 1;
      wait_ns(gap * FAB_PERIOD_NS);
      rst_core_n = 1;
    end else begin
      rst_core_n = 1;
      rst_fab_n = 1;
    end
    if (packet) queue_probe(1, voq, tag);
    else begin
      queue_probe(0, voq, tag);
      voq_credits[voq] = 0;
      send_queue.push_front(word_item(0, 1, 64'h0));
    end
    sender_pause = 0;
    wait_stat_ready();
    check_probe(packet, voq, tag, 0, 0, what);
  endtask

  task automatic test_reset_core();
    logic [31:0] values[$];
    int tag;
    power_on();
    reset_traffic(1);
    for (int i = 0; i < 6; i++) begin
      if (i == 3) ready_percent = 20;
      wait_ns(1500.0);
      if (i == 2) begin
        // rst_core_n inside a packet, whose remaining words the sender then sends
        sender_quiet();
        send_queue.push_back(word_item(1, 0, HEADER_WORD));
        send_queue.push_back(word_item(0, 0, command_word(OP_WRITE, REG_WRR + 2, 32'h0012_3456)));
        send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_WRR + 2, canary_data(20))));
        sender_pause = 0;
        wait (send_queue.size() == 0);
        sender_quiet();
        fork
          hold_core_reset(RESET_MIN_FAB_CYCLES);
        join_none
        fab_cycles(CORE_RESET_FALL_CYCLES + 2);
        send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_WRR + 2, canary_data(21))));
        send_queue.push_back(word_item(0, 1, {32'h0, canary_data(22)}));
        sender_pause = 0;
        wait (rst_core_n === 1'b1);
        wait_stat_ready();
        read_registers('{REG_WRR + 2, REG_PKT_CRC, REG_PKT_FRAME, REG_PKT_FOREIGN}, values);
        foreach (values[k])
          if (values[k] !== 0) fail($sformatf("core reset inside a packet: register %0d reads %08h", k, values[k]));
      end else begin
        core_reset_event($urandom_range(1599) / 1000.0, i % 2, $sformatf("core reset %0d", i));
      end
      ready_percent = 70;
      wait_ns(1000.0);
      reset_traffic(0);
      fab_cycles(300);
      check_counters($sformatf("after core reset %0d", i));
      reset_traffic(1);
    end
    reset_traffic(0);
    fab_cycles(300);
    check_credit_count("after core resets", 1);
  endtask

  task automatic test_reset_fab();
    int ports[$];
    int tag;
    longint drop_before;
    power_on();
    ports = '{0, 1, 2, 3};
    random_still_ports(ports, 1);
    reset_traffic(1);
    for (int i = 0; i < 7; i++) begin
      wait_ns(1500.0);
      if (i == 2 || i == 5) begin
        // rst_fab_n inside a packet; after release the sender either finishes that packet
        // or sends status without a resynchronization word; both are dropped to the end word
        sender_quiet();
        send_queue.push_back(word_item(1, 0, HEADER_WORD));
        for (int k = 0; k < 3; k++)
          send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_ID, canary_data(30 + k))));
        sender_pause = 0;
        wait (send_queue.size() == 0);
        sender_quiet();
        fork
          hold_fab_reset(RESET_MIN_FAB_CYCLES);
        join_none
        fab_cycles(FAB_RESET_FALL_CYCLES + 2);
        for (int k = 0; k < 3; k++)
          if (i == 2) send_queue.push_back(word_item(0, 0, command_word(OP_READ, REG_ID, canary_data(33 + k))));
          else send_queue.push_back(word_item(0, 0, {32'h0, canary_data(36 + k)}));
        send_queue.push_back(word_item(0, 1, {32'h0, canary_data(39)}));
        sender_pause = 0;
        wait (rst_fab_n === 1'b1);
        wait_stat_ready();
        wait (send_queue.size() == 0);
        fab_cycles(4);
        if (rx_drop_expected != 4) fail("bench: words dropped after the fabric reset");
      end else begin
        fab_reset_event($urandom_range(1599) / 1000.0, i % 2, $sformatf("fab reset %0d", i));
      end
      wait_ns(1000.0);
      reset_traffic(0);
      fab_cycles(300);
      check_counters($sformatf("after fab reset %0d", i));
      run_tracked(20, 10000.0);
      reset_traffic(1);
    end
    reset_traffic(0);
    run_tracked(40, 10000.0);
    stop_tracking();
    fab_cycles(300);
    check_credit_count("after fab resets", 0);
  endtask

  task automatic test_reset_both();
    // a random start state: inputs toggle before any reset
    checks_on = 0;
    rst_core_n = 1;
    rst_fab_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    repeat (300) begin
      @(posedge clk_fab);
      stat_valid <= 1'($urandom);
      stat_sof <= 1'($urandom);
      stat_eof <= 1'($urandom);
      stat_data <= {32'($urandom), 32'($urandom)};
      crd_ready <= 1'($urandom);
    end
    power_on();
    reset_traffic(1);
    for (int i = 0; i < 6; i++) begin
      wait_ns(1500.0);
      both_reset_event(i % 3, $urandom_range(60), i / 3, $sformatf("both resets %0d", i));
      wait_ns(1000.0);
      reset_traffic(0);
      fab_cycles(300);
      check_counters($sformatf("after both resets %0d", i));
      reset_traffic(1);
    end
    reset_traffic(0);
    fab_cycles(300);
    check_credit_count("after both resets", 1);
  endtask

  // Release at each phase of a fab cycle; the core clock's phase moves between events
  task automatic test_reset_phase();
    int ports[$];
    localparam int PHASES = 10;
    power_on();
    ports = '{0, 1, 2, 3};
    random_still_ports(ports, 1);
    reset_traffic(1);
    for (int j = 0; j < PHASES; j++) begin
      wait_ns(500.0);
      fab_reset_event(j * FAB_PERIOD_NS / PHASES, j % 2, $sformatf("fab reset at phase %0d", j));
      run_tracked(8, 5000.0);
    end
    stop_tracking();
    for (int j = 0; j < PHASES; j++) begin
      wait_ns(500.0);
      core_reset_event(j * FAB_PERIOD_NS / PHASES, j % 2, $sformatf("core reset at phase %0d", j));
      if (j % 3 == 2) begin
        reset_traffic(0);
        fab_cycles(300);
        check_counters($sformatf("after core reset at phase %0d", j));
        reset_traffic(1);
      end
    end
    for (int j = 0; j < 4; j++) begin
      wait_ns(500.0);
      both_reset_event(j % 3, j * 7, j % 2, $sformatf("both resets at phase %0d", j));
    end
    reset_traffic(0);
    fab_cycles(300);
    check_counters("after the phase sweep");
  endtask

  // ------------------------------------------------------------------
  // PORT_STOP

  // A slow rate for the resumed port, so that its bucket's two credits stand out from the rate
  localparam int RESUME_RATE = 400;

  // Random set-up of one port in which every pick earns a credit, so that a paced port sends
  // at its pacer's rate
  function automatic void crediting_port_setup(int port, ref voq_setting settings[$],
                                               output logic [31:0] wrr_value);
    int first;
    first = settings.size();
    random_port_setup(port, settings, wrr_value, 1);
    for (int i = first; i < settings.size(); i++) settings[i].status = $urandom_range(STATUS_FAST, STATUS_NORMAL);
  endfunction

  // Credits of the checked ports over a window against PACE_RATE_PORT, within a credit of
  // window quantization and the two-credit bucket. Every pick earns a credit in this set-up, so
  // PICK_CNT follows the credits up to the picks in flight and the credit FIFO at either end.
  task automatic check_port_rates(logic [15:0] checked, real window_ns, string what);
    longint start[PORTS];
    logic [31:0] picks_start[$];
    logic [31:0] picks_end[$];
    longint credits_start;
    longint picks;
    longint credits;
    real start_ns;
    real elapsed_ns;
    real expected;
    longint sent;
    read_registers('{REG_PICK_CNT}, picks_start);
    start_ns = $realtime;
    credits_start = credits_seen;
    foreach (start[p]) start[p] = port_credits[p];
    wait_ns(window_ns);
    read_registers('{REG_PICK_CNT}, picks_end);
    elapsed_ns = $realtime - start_ns;
    expected = elapsed_ns * PACE_RATE_PORT / PACE_ONE / core_period_ns;
    for (int p = 0; p < PORTS; p++) begin
      sent = port_credits[p] - start[p];
      if (checked[p] && (real'(sent) < expected - 3.0 || real'(sent) > expected + 3.0))
        fail($sformatf("%s: port %0d sent %0d credits in %0.0f ns, expected %0.1f", what, p, sent,
                       elapsed_ns, expected));
    end
    picks = longint'(picks_end[0]) - longint'(picks_start[0]);
    credits = credits_seen - credits_start;
    $display("port_stop: %s, %0d picks and %0d credits in %0.0f ns", what, picks, credits, elapsed_ns);
    if ($isunknown({picks_start[0], picks_end[0]}) || picks - credits > PORTS + CREDIT_FIFO_ENTRIES ||
        credits - picks > PORTS + CREDIT_FIFO_ENTRIES)
      fail($sformatf("%s: PICK_CNT rose by %0d while %0d credits were seen", what, picks, credits));
  endtask

  // No pick starts and no credit leaves once the picks in flight are done
  task automatic expect_no_picks(string what);
    logic [31:0] counts_start[$];
    logic [31:0] counts_end[$];
    longint credits_start;
    wait_ns(200.0);
    read_registers('{REG_PICK_CNT}, counts_start);
    credits_start = credits_seen;
    wait_ns(2000.0);
    read_registers('{REG_PICK_CNT}, counts_end);
    if ($isunknown({counts_start[0], counts_end[0]}))
      fail($sformatf("%s: PICK_CNT read lost", what));
    else if (counts_end[0] != counts_start[0] || credits_seen != credits_start)
      fail($sformatf("%s: PICK_CNT %0d to %0d and %0d credits in 2 us", what, counts_start[0], counts_end[0],
                     credits_seen - credits_start));
  endtask

  // The resumed port's credits against its bucket: the stored credits in a row, then the rate
  task automatic check_resume(int port, real start_ns, bucket_model bucket, real window_ns);
    real times[$];
    real credit_ns;
    longint limit;
    int rate;
    times = credit_times[port];
    rate = regs.pace[port][15:0];
    credit_ns = real'(PACE_ONE) / rate * core_period_ns;
    $display("port_stop: port %0d sent %0d credits in %0.0f ns after its resume, the first %0d at %0.1f ns",
             port, times.size(), window_ns, BUCKET_CREDITS,
             times.size() >= BUCKET_CREDITS ? times[BUCKET_CREDITS - 1] - start_ns : -1.0);
    if (times.size() <= bucket.stored()) begin
      fail($sformatf("resumed port %0d sent %0d credits, fewer than its full bucket and one more", port,
                     times.size()));
      return;
    end

    for (int k = 1; k < bucket.stored(); k++)
      if (times[k] - times[k - 1] > credit_ns / 4.0)
        fail($sformatf("resumed port %0d: credit %0d came %0.1f ns after the one before, not in a row", port,
                       k, times[k] - times[k - 1]));
    if (times[bucket.stored()] - times[bucket.stored() - 1] < credit_ns / 2.0)
      fail($sformatf("resumed port %0d: credit %0d came %0.1f ns after the bucket was spent", port,
                     bucket.stored(), times[bucket.stored()] - times[bucket.stored() - 1]));

    foreach (times[k]) begin
      limit = paced_credits_max(bucket.level, rate, longint'((times[k] - start_ns) / core_period_ns));
      if (k + 1 > limit)
        fail($sformatf("resumed port %0d: credit %0d at %0.1f ns, where the bucket allows %0d", port, k + 1,
                       times[k] - start_ns, limit));
    end
    limit = paced_credits_max(bucket.level, rate, longint'(window_ns / core_period_ns));
    if (times.size() < limit - 2)
      fail($sformatf("resumed port %0d sent %0d credits in %0.0f ns, the bucket and rate allow %0d", port,
                     times.size(), window_ns, limit));
  endtask

  task automatic test_port_stop();
    voq_setting settings[$];
    voq_setting setting;
    logic [31:0] wrr_values[$];
    logic [31:0] wrr_value;
    int ports[$];
    int addresses[$];
    logic [31:0] values[$];
    logic [15:0] expected[$];
    logic [15:0] stopped;
    logic [15:0] held;
    logic [15:0] extra;
    int tag;
    int port;
    int restated_port;
    int resumed_port;
    int added_voq;
    int cleared_voq;
    int probes[$];
    longint earlier[$];
    real stop_ns;
    real pace_ns;
    real resume_ns;
    bucket_model bucket;

    power_on();

    // reset value, then writes and reads in command order
    read_registers('{REG_PORT_STOP}, values);
    if (values[0] !== 0) fail($sformatf("PORT_STOP is %08h after power-on, expected 0", values[0]));
    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, 32'hFFFF_A5C3), command_word(OP_READ, REG_PORT_STOP, 0),
                         command_word(OP_WRITE, REG_PORT_STOP, 32'h0000_5A3C), command_word(OP_READ, REG_PORT_STOP, 0),
                         command_word(OP_READ, REG_CONTROL, 0), command_word(OP_WRITE, REG_PORT_STOP, 32'h0),
                         command_word(OP_READ, REG_PORT_STOP, 0)});
    wait_reads(tag);
    expected = '{16'hA5C3, 16'h5A3C, 16'h0001, 16'h0000};
    foreach (expected[i])
      if (!read_done[tag_first_read[tag] + i] || read_value[tag_first_read[tag] + i][15:0] !== expected[i])
        fail($sformatf("read %0d of the PORT_STOP packet is %08h, expected %04h", i,
                       read_value[tag_first_read[tag] + i], expected[i]));

    // every port paced, tracked, and earning a credit on every pick
    values.delete();
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(REG_PACE + p);
      values.push_back(32'h0001_0000 | PACE_RATE_PORT);
    end
    config_writes(addresses, values);
    for (int p = 0; p < PORTS; p++) begin
      crediting_port_setup(p, settings, wrr_value);
      wrr_values.push_back(wrr_value);
      ports.push_back(p);
    end
    start_still_phase(settings, ports, wrr_values);
    run_tracked(10, 10000.0);
    check_port_rates(16'hFFFF, 3000.0, "before the stop");

    // stop under load: the watch holds each stopped port to one more credit after the read,
    // and the other ports keep their rate
    stopped = 0;
    while ($countones(stopped) < 5) stopped[$urandom_range(PORTS - 1)] = 1'b1;
    set_port_stop(stopped);
    stop_ns = $realtime;
    for (int p = 0; p < PORTS; p++)
      if (stopped[p] && !stop_watch[p]) fail($sformatf("bench: no watch on stopped port %0d", p));
    check_port_rates(~stopped, 3000.0, "with ports stopped");
    restated_port = -1;
    resumed_port = -1;
    for (int p = 0; p < PORTS; p++)
      if (stopped[p]) begin
        if (restated_port < 0) restated_port = p;
        resumed_port = p;
      end

    // Status reaches a stopped port: one new VOQ and one cleared, which its tracker follows
    // once the port runs again
    settings.delete();
    added_voq = -1;
    cleared_voq = -1;
    while (added_voq < 0) begin
      added_voq = voq_id(restated_port, $urandom_range(WRR_CLASSES - 1), $urandom_range(SOURCES - 1));
      if (voq_status[added_voq] != STATUS_EMPTY) added_voq = -1;
    end
    for (int v = voq_id(restated_port, 0, 0); v < voq_id(restated_port + 1, 0, 0) && cleared_voq < 0; v++)
      if (voq_status[v] != STATUS_EMPTY) cleared_voq = v;
    setting = new();
    setting.voq = added_voq;
    setting.status = STATUS_FAST;
    setting.weight = 2;
    settings.push_back(setting);
    setting = new();
    setting.voq = cleared_voq;
    setting.status = STATUS_EMPTY;
    setting.weight = flow_weight[cleared_voq];
    settings.push_back(setting);
    restate_tracked(settings);
    read_registers('{REG_FLOW + added_voq, REG_FLOW + cleared_voq}, values);
    if (values[0][15:14] !== 2'(STATUS_FAST) || values[0][13:10] !== 4'd2)
      fail($sformatf("FLOW of VOQ %04h on stopped port %0d reads %08h, expected fast, weight 2", added_voq,
                     restated_port, values[0]));
    if (values[1][15:14] !== 2'(STATUS_EMPTY) || values[1][9:0] !== 10'd0)
      fail($sformatf("FLOW of VOQ %04h on stopped port %0d reads %08h, expected empty with no deficit",
                     cleared_voq, restated_port, values[1]));

    // a slower pace for a stopped port, whose bucket goes on filling to its cap
    bucket = new();
    bucket.fill(longint'(($realtime - stop_ns) / core_period_ns), regs.pace[resumed_port]);
    config_write(REG_PACE + resumed_port, 32'h0001_0000 | RESUME_RATE);
    pace_ns = $realtime;
    wait_ns(1000.0);
    bucket.fill(longint'(($realtime - pace_ns) / core_period_ns), regs.pace[resumed_port]);
    if (bucket.stored() != BUCKET_CREDITS) fail("bench: bucket of the resumed port is not full");

    // resume of both ports: the full bucket gives two credits in a row, then the new rate
    held = stopped;
    held[restated_port] = 1'b0;
    held[resumed_port] = 1'b0;
    credit_times[resumed_port].delete();
    credit_capture[resumed_port] = 1;
    resume_ns = $realtime;
    set_port_stop(held);
    wait_ns(3000.0 - ($realtime - resume_ns));
    credit_capture[resumed_port] = 0;
    check_resume(resumed_port, resume_ns, bucket, 3000.0);
    run_tracked(8, 10000.0);

    // every port stopped: no pick starts, though every port has active VOQs
    set_port_stop(16'hFFFF);
    expect_no_picks("every port stopped");

    // CONTROL[0] = 0 holds every port, both registers keep their values, and then only the
    // running ports are served
    set_port_stop(held);
    set_control(0);
    expect_no_picks("scheduler disabled with ports stopped");
    read_registers('{REG_PORT_STOP, REG_CONTROL}, values);
    if (values[0][15:0] !== held || values[1][0] !== 1'b0)
      fail($sformatf("PORT_STOP %08h and CONTROL %08h with the scheduler disabled, expected %04h and 0",
                     values[0], values[1], held));
    set_control(1);
    read_registers('{REG_PORT_STOP, REG_CONTROL}, values);
    if (values[0][15:0] !== held || values[1][0] !== 1'b1)
      fail($sformatf("PORT_STOP %08h and CONTROL %08h with the scheduler enabled again, expected %04h and 1",
                     values[0], values[1], held));
    run_tracked(10, 10000.0);

    // a stop and a resume in one packet, with and without a read between them
    extra = 0;
    while ($countones(extra) < 3) begin
      port = $urandom_range(PORTS - 1);
      if (!held[port]) extra[port] = 1'b1;
    end
    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held | extra}), command_word(OP_READ, REG_PORT_STOP, 0),
                         command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held}), command_word(OP_READ, REG_PORT_STOP, 0)});
    wait_reads(tag);
    if (!read_done[tag_first_read[tag]] || read_value[tag_first_read[tag]][15:0] !== (held | extra) ||
        !read_done[tag_first_read[tag] + 1] || read_value[tag_first_read[tag] + 1][15:0] !== held)
      fail($sformatf("stop and resume in one packet read back %08h and %08h, expected %04h and %04h",
                     read_value[tag_first_read[tag]], read_value[tag_first_read[tag] + 1], held | extra, held));
    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held | extra}),
                         command_word(OP_WRITE, REG_PORT_STOP, {16'h0, held}), command_word(OP_READ, REG_PORT_STOP, 0)});
    wait_reads(tag);
    if (!read_done[tag_first_read[tag]] || read_value[tag_first_read[tag]][15:0] !== held)
      fail($sformatf("stop and resume in one packet read back %08h, expected %04h", read_value[tag_first_read[tag]],
                     held));
    run_tracked(10, 10000.0);

    // PORT_STOP writes in a packet with a bad CRC and in foreign packets do nothing
    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, 32'hFFFF), command_word(OP_READ, REG_PORT_STOP, 0)},
                       HEADER_WORD, 32'h0000_0400);
    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, 32'h0), command_word(OP_READ, REG_PORT_STOP, 0)},
                       {48'h0022_680D_9249, 16'h0800});
    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, ~held}), command_word(OP_READ, REG_PORT_STOP, 0)},
                       {48'h0022_680D_9248, 16'h0806}, 32'h1);
    wait_closed(tag);
    read_registers('{REG_PORT_STOP}, values);
    if (values[0][15:0] !== held)
      fail($sformatf("PORT_STOP reads %08h after dropped packets, expected %04h", values[0], held));
    run_tracked(10, 10000.0);
    check_counters("after the dropped packets");

    // rst_fab_n alone keeps PORT_STOP
    fab_reset_event($urandom_range(1599) / 1000.0, 0, "fab reset with ports stopped");
    read_registers('{REG_PORT_STOP}, values);
    if (values[0][15:0] !== held)
      fail($sformatf("PORT_STOP reads %08h after rst_fab_n, expected %04h", values[0], held));
    run_tracked(10, 10000.0);
    wait_ns(1000.0);
    stop_tracking();

    // rst_core_n alone clears PORT_STOP, so the ports held until then run again
    core_reset_and_wait();
    read_registers('{REG_PORT_STOP}, values);
    if (values[0] !== 0) fail($sformatf("PORT_STOP reads %08h after rst_core_n, expected 0", values[0]));
    for (int p = 0; p < PORTS; p++)
      if (held[p]) begin
        probes.push_back(voq_id(p, 3, 7 + p));
        earlier.push_back(voq_credits[probes[$]]);
        queue_status(probes[$], STATUS_NORMAL);
      end
    foreach (probes[i]) wait_credit(probes[i], earlier[i], 3000.0, "port held until the core reset");
    $display("port_stop: %0d credits of stopped ports after their stop was read back", stop_late_credits);

    foreach (probes[i]) queue_status(probes[i], STATUS_EMPTY);
    wait (send_queue.size() == 0);
    fab_cycles(300);
    check_counters("at the end");
    check_credit_count("at the end", 1);
  endtask

  // ------------------------------------------------------------------
  // WRR weight lowered inside a turn

  // The port is paced to one pick every 128 core cycles, so that a write sent after the k-th
  // credit of a turn executes well inside the turn of 12 picks
  localparam int LOWER_PACE_RATE = 512;
  localparam logic [31:0] LOWER_WRR = 32'h000B_0000;
  localparam int LOWER_TURN_PICKS = 12;

  // next entry of the credit log: the class of a credit, -1 for a response, -2 on timeout
  task automatic next_logged(output int entry);
    real start;
    start = $realtime;
    while (credit_log.size() == 0) begin
      @(posedge clk_fab);
      if ($realtime - start > 5000.0) begin
        fail($sformatf("wrr_lower: no credit of port %0d within 5 us", credit_log_port));
        entry = -2;
        return;
      end
    end
    entry = credit_log.pop_front();
    if (entry >= 0) entry = voq_class(entry);
  endtask

  task automatic next_logged_class(output int class_index);
    do next_logged(class_index); while (class_index == -1);
  endtask

  // passes the log up to the next response
  task automatic skip_to_response();
    int entry;
    do next_logged(entry); while (entry >= 0);
  endtask

  // consumes credits up to the next class 3 credit, so that the next pick opens a class 4 turn
  task automatic wrr_turn_start(output bit ok);
    int class_index;
    do next_logged_class(class_index); while (class_index == 4);
    ok = class_index == 3;
    if (class_index >= 0 && !ok) fail($sformatf("wrr_lower: credit of class %0d, only classes 3 and 4 are active", class_index));
  endtask

  // class 4 credits that follow, up to the first class 3 credit
  task automatic wrr_turn_rest(output int picks, output bit ok);
    int class_index;
    picks = 0;
    forever begin
      next_logged_class(class_index);
      if (class_index != 4) break;
      picks++;
    end
    ok = class_index == 3;
    if (class_index >= 0 && !ok) fail($sformatf("wrr_lower: credit of class %0d, only classes 3 and 4 are active", class_index));
  endtask

  task automatic wrr_turn_open(int picks, output bit ok);
    int class_index;
    ok = 1;
    for (int j = 0; j < picks; j++) begin
      next_logged_class(class_index);
      if (class_index != 4) begin
        if (class_index >= 0)
          fail($sformatf("wrr_lower: class 4 turn of port %0d ended after %0d picks, weight 11 gives %0d",
                         credit_log_port, j, LOWER_TURN_PICKS));
        ok = 0;
        return;
      end
    end
  endtask

  task automatic test_wrr_lower();
    int port;
    int weight;
    int ahead;
    int used;
    int extra;
    int entry;
    int tag;
    bit ok;

    power_on();
    port = $urandom_range(PORTS - 1);
    set_control(0);
    queue_status(voq_id(port, 4, 1), STATUS_NORMAL);
    queue_status(voq_id(port, 3, 2), STATUS_NORMAL);
    config_writes('{REG_WRR + port, REG_PACE + port}, '{LOWER_WRR, 32'h0001_0000 | LOWER_PACE_RATE});
    credit_log_port = port;
    credit_log.delete();
    set_control(1);

    // A pick may be in flight when the write executes, and one more pick may still go to
    // class 4 before the turn passes, so at most two class 4 credits follow the response.
    wrr_turn_start(ok);
    for (int lowered_after = 1; lowered_after <= 8 && ok; lowered_after++) begin
      wrr_turn_open(lowered_after, ok);
      if (!ok) break;
      weight = $urandom_range(lowered_after - 1);
      tag = queue_packet('{command_word(OP_WRITE, REG_WRR + port, {12'h0, 4'(weight), 16'h0}),
                           command_word(OP_READ, REG_WRR + port, 0)});
      ahead = 0;
      forever begin
        next_logged(entry);
        if (entry != 4) break;
        ahead++;
      end
      used = lowered_after + ahead;
      if (entry != -1 || used >= LOWER_TURN_PICKS) begin
        fail($sformatf("bench: WRR write on port %0d did not execute inside the class 4 turn", port));
        break;
      end
      wrr_turn_rest(extra, ok);
      $display("wrr_lower: port %0d weight 11 lowered to %0d after %0d picks of class 4, %0d picks before the response, %0d after",
               port, weight, lowered_after, ahead, extra);
      if (extra > 2)
        fail($sformatf("wrr_lower: port %0d class 4 took %0d more picks in a row after its WRR weight was lowered to %0d with %0d picks of the turn done; a class gets weight + 1 picks a turn and a WRR write takes effect from the next pick",
                       port, extra, weight, used));
      if (!ok) break;
      config_write(REG_WRR + port, LOWER_WRR);
      skip_to_response();
      wrr_turn_start(ok);
    end

    // lowered while picks are stopped: none is in flight, so at most one class 4 pick follows
    if (ok) begin
      wrr_turn_open(4, ok);
      if (ok) begin
        set_control(0);
        fab_cycles(400);
        used = 4;
        while (credit_log.size() > 0) begin
          next_logged(entry);
          if (entry == 4) used++;
          else if (entry >= 0) fail($sformatf("bench: class %0d credit while the picks stop", entry));
        end
        weight = $urandom_range(3);
        config_write(REG_WRR + port, {12'h0, 4'(weight), 16'h0});
        credit_log.delete();
        set_control(1);
        wrr_turn_rest(extra, ok);
        $display("wrr_lower: port %0d weight 11 lowered to %0d with picks stopped after %0d picks of class 4, %0d after the restart",
                 port, weight, used, extra);
        if (extra > 1)
          fail($sformatf("wrr_lower: port %0d class 4 took %0d more picks in a row after its WRR weight was lowered to %0d with the picks stopped and %0d picks of the turn done; a class gets weight + 1 picks a turn",
                         port, extra, weight, used));
      end
    end
    credit_log_port = -1;
  endtask

  // ------------------------------------------------------------------
  // Credit rate of one bank

  localparam int RATE_WINDOW_CYCLES = 8000;

  task automatic count_window(int cycles, output longint counts[PORTS], output longint total);
    longint marks[PORTS];
    longint start_total;
    foreach (marks[p]) marks[p] = port_credits[p];
    start_total = credits_seen;
    fab_cycles(cycles);
    foreach (counts[p]) counts[p] = port_credits[p] - marks[p];
    total = credits_seen - start_total;
  endtask

  function automatic string count_list(longint counts[PORTS]);
    string text;
    text = "";
    foreach (counts[p]) text = {text, $sformatf(" %0d", counts[p])};
    return text;
  endfunction

  // one VOQ on every port, at the given class and sources, with the scheduler held until all are set
  task automatic start_ports(int voqs[PORTS]);
    set_control(0);
    foreach (voqs[q]) queue_status(voqs[q], STATUS_NORMAL);
    wait (send_queue.size() == 0);
    fab_cycles(50);
    set_control(1);
  endtask

  task automatic test_one_bank();
    int classes[3];
    int shifts[3];
    int voqs[PORTS];
    longint counts[PORTS];
    longint total;
    int addresses[$];
    logic [31:0] values[$];
    real window_ns;
    real full_mps;
    real port_mps;
    real measured;
    real lowest;

    classes = '{0, 5, 5};
    shifts = '{0, 0, 24};
    full_mps = 1000.0 / (2.0 * core_period_ns);
    port_mps = real'(PACE_RATE_PORT) / PACE_ONE * 1000.0 / core_period_ns;
    window_ns = RATE_WINDOW_CYCLES * FAB_PERIOD_NS;
    for (int q = 0; q < PORTS; q++) begin
      addresses.push_back(REG_PACE + q);
      values.push_back(32'h0001_0000 | PACE_RATE_PORT);
    end

    power_on();
    foreach (classes[i]) begin
      if (i > 0) core_reset_and_wait();
      foreach (voqs[q]) voqs[q] = voq_id(q, classes[i], (q + shifts[i]) % SOURCES);
      start_ports(voqs);
      fab_cycles(500);

      // 0.5% allows for the window's edges
      count_window(RATE_WINDOW_CYCLES, counts, total);
      measured = real'(total) * 1000.0 / window_ns;
      $display("one_bank: class %0d, sources shifted by %0d, bank %0d: %0d credits in %0d fab cycles, %0.1f M/s, per port%s",
               classes[i], shifts[i], bank_of(voqs[0]), total, RATE_WINDOW_CYCLES, measured, count_list(counts));
      if (measured < 0.995 * full_mps)
        fail($sformatf("one_bank: 16 ports in bank %0d (class %0d) get %0.1f M credits/s, the block must sustain one credit every two core cycles (%0.1f M/s)",
                       bank_of(voqs[0]), classes[i], measured, full_mps));

      config_writes(addresses, values);
      fab_cycles(1000);
      count_window(RATE_WINDOW_CYCLES, counts, total);
      lowest = 1.0e9;
      foreach (counts[q]) begin
        measured = real'(counts[q]) * 1000.0 / window_ns;
        if (measured < lowest) lowest = measured;
        if (measured < 0.995 * port_mps)
          fail($sformatf("one_bank: port %0d paced at rate %0d in bank %0d (class %0d) gets %0.2f M credits/s, the rate gives %0.2f M/s",
                         q, PACE_RATE_PORT, bank_of(voqs[q]), classes[i], measured, port_mps));
      end
      $display("one_bank: class %0d, sources shifted by %0d, paced: %0d credits, lowest port %0.2f M/s, expected %0.2f, per port%s",
               classes[i], shifts[i], total, lowest, port_mps, count_list(counts));
    end
  endtask

  // ------------------------------------------------------------------
  // Starved ports

  // Every port gets at least half the mean credits of the ports in its bank
  function automatic void check_fair_share(string what, longint counts[PORTS], int voqs[PORTS]);
    longint bank_sum[8];
    int bank_ports[8];
    real mean;
    int bank;
    foreach (bank_sum[b]) begin
      bank_sum[b] = 0;
      bank_ports[b] = 0;
    end
    foreach (voqs[q]) begin
      bank = bank_of(voqs[q]);
      bank_sum[bank] += counts[q];
      bank_ports[bank]++;
    end
    $display("starve: %s, credits per port%s", what, count_list(counts));
    foreach (voqs[q]) begin
      bank = bank_of(voqs[q]);
      mean = real'(bank_sum[bank]) / bank_ports[bank];
      if (counts[q] == 0 || counts[q] < mean / 2.0)
        fail($sformatf("starve: %s: port %0d (VOQ %04h, bank %0d) got %0d credits, below half the mean of %0.1f of the %0d ports of its bank; eligible ports are served round robin",
                       what, q, voqs[q], bank, counts[q], mean, bank_ports[bank]));
    end
  endfunction

  task automatic test_starve();
    int voqs[PORTS];
    int order[PORTS];
    int other;
    int swap;
    longint counts[PORTS];
    longint total;

    power_on();

    // every port in bank 5
    foreach (voqs[q]) voqs[q] = voq_id(q, 5, (q + 24) % SOURCES);
    start_ports(voqs);
    count_window(20000, counts, total);
    check_fair_share("class 5, sources shifted by 24", counts, voqs);

    // statuses at random gaps while the scheduler runs
    core_reset_and_wait();
    foreach (voqs[q]) begin
      voqs[q] = voq_id(q, 5, q);
      order[q] = q;
    end
    for (int i = PORTS - 1; i > 0; i--) begin
      other = $urandom_range(i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      queue_status(voqs[order[i]], STATUS_NORMAL);
      queue_idle($urandom_range(200));
    end
    wait (send_queue.size() == 0);
    fab_cycles(200);
    count_window(10000, counts, total);
    check_fair_share("class 5, statuses at random gaps", counts, voqs);

    // twelve ports in bank 0, ports 6, 12, 13 and 14 alone in banks 1 to 4
    core_reset_and_wait();
    foreach (voqs[q]) voqs[q] = voq_id(q, 0, q);
    voqs[6] = voq_id(6, 0, 7);
    voqs[12] = voq_id(12, 0, 6);
    voqs[13] = voq_id(13, 0, 6);
    voqs[14] = voq_id(14, 0, 2);
    start_ports(voqs);
    count_window(6000, counts, total);
    check_fair_share("class 0, twelve ports in bank 0", counts, voqs);
  endtask

  // ------------------------------------------------------------------
  // Result merge under load

  // Eight ports load one bank and the other eight spread over the other seven, all on slow VOQs
  // of weight 0. A slow VOQ earns a credit every second pick, so the picks outrun the credit link
  // and the scheduler starts one in nearly every cycle. The loaded bank then reads picks back to
  // back while the merge serves the other banks, which fills its result queue. A result taken into
  // a full queue would lose a credit and leave its port with a pick in flight for good.
  localparam int MERGE_LOAD_CREDITS = 24;

  task automatic test_merge_load();
    voq_setting settings[$];
    voq_setting setting;
    logic [31:0] wrr_values[$];
    int ports[$];
    int bank;
    int class_index;

    power_on();
    for (int loaded = 0; loaded < 8; loaded++) begin
      if (loaded > 0) core_reset_and_wait();
      settings.delete();
      ports.delete();
      wrr_values.delete();
      // ports 8 to 14 take one other bank each, and port 15 shares port 8's
      for (int p = 0; p < PORTS; p++) begin
        bank = p < 8 ? loaded : (loaded + 1 + (p - 8) % 7) % 8;
        class_index = $urandom_range(WRR_CLASSES - 1);
        if (p == 15 && class_index == 1) class_index = 0;
        setting = new();
        setting.voq = voq_id(p, class_index, {3'($urandom), 3'(bank ^ class_index ^ p)});
        setting.status = STATUS_SLOW;
        setting.weight = 0;
        settings.push_back(setting);
        ports.push_back(p);
        wrr_values.push_back(0);
      end
      start_still_phase(settings, ports, wrr_values);
      run_tracked(MERGE_LOAD_CREDITS, 10000.0);
      stop_tracking();
    end
  endtask

  // ------------------------------------------------------------------
  // Status bursts on one row

  // Status words to the four VOQs of one bank row arrive faster than the bank's read-modify-writes,
  // so the bank reads the row in consecutive cycles and takes it from the forwarding path. A bank
  // that starts the burst reading every second cycle keeps that rhythm to the end, so the weight
  // writes go in a packet just ahead of the burst. The update pipeline holds the burst while the
  // packet executes and then sends it on one word a cycle.
  //
  // Within the burst a slot only moves between empty and a status of its own. The burst ends with
  // one word to each slot carrying one of the other two statuses, so an update lost in the last
  // reads leaves a status in FLOW that is not the last one sent.
  localparam int ROW_BURST_WORDS = 64;

  task automatic test_same_row();
    int port;
    int class_index;
    int high;
    int slot;
    int other;
    int swap;
    int tag;
    int voqs[4];
    int burst_status[4];
    int order[4];
    int addresses[$];
    logic [63:0] commands[$];
    logic [31:0] values[$];
    logic [15:0] expected;
    voq_setting settings[$];
    voq_setting setting;
    int ports[$];
    logic [31:0] wrr_values[$];

    power_on();
    set_control(0);
    for (int bank = 0; bank < 8; bank++) begin
      port = 2 * bank + $urandom_range(1);
      class_index = $urandom_range(CLASSES - 1);
      if (port == 15 && class_index == 1) class_index = 0;
      high = $urandom_range(1);
      addresses.delete();
      commands.delete();

      // the row and its weight writes
      for (int s = 0; s < 4; s++) begin
        voqs[s] = voq_id(port, class_index, {1'(high), 2'(s), 3'(bank ^ class_index ^ port)});
        burst_status[s] = $urandom_range(STATUS_FAST, STATUS_SLOW);
        order[s] = s;
        addresses.push_back(REG_FLOW + voqs[s]);
        commands.push_back(command_word(OP_WRITE, REG_FLOW + voqs[s], $urandom_range(15)));
      end
      commands.push_back(command_word(OP_READ, REG_FLOW + voqs[3], 0));
      tag = queue_packet(commands);

      // burst
      repeat (ROW_BURST_WORDS) begin
        slot = $urandom_range(3);
        queue_status(voqs[slot], $urandom_range(1) ? burst_status[slot] : STATUS_EMPTY);
      end

      // closing words, in random slot order
      for (int i = 3; i > 0; i--) begin
        other = $urandom_range(i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      foreach (order[i]) begin
        slot = order[i];
        other = burst_status[slot];
        while (other == burst_status[slot]) other = $urandom_range(STATUS_FAST, STATUS_SLOW);
        queue_status(voqs[slot], other);
      end
      wait_reads(tag);
      wait (send_queue.size() == 0);
      fab_cycles(50);

      // FLOW against the last statuses sent
      read_registers(addresses, values);
      foreach (voqs[s]) begin
        expected = {2'(voq_status[voqs[s]]), 4'(flow_weight[voqs[s]]), 10'd0};
        if (values[s][15:0] !== expected)
          fail($sformatf("same_row: FLOW of VOQ %04h (bank %0d) reads %04h after a status burst to its row, expected %04h",
                         voqs[s], bank, values[s][15:0], expected));
        setting = new();
        setting.voq = voqs[s];
        setting.status = voq_status[voqs[s]];
        setting.weight = flow_weight[voqs[s]];
        settings.push_back(setting);
      end
      ports.push_back(port);
      wrr_values.push_back({8'h0, 24'($urandom)});
    end

    // the rows under picks
    start_still_phase(settings, ports, wrr_values);
    run_tracked(16, 10000.0);
    stop_tracking();
  endtask
