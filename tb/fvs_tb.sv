// Self-checking top-level testbench of fosston_vcs
`timescale 1ns / 1ps

module fvs_tb;
  import fvs_model::*;

  localparam real FAB_PERIOD_NS = 1.6;

  // A credit for a VOQ whose last status was empty is stale after this many crd_ready cycles:
  // the status path and the pick in flight (400) plus the credit FIFO ahead of it (16).
  localparam int STALE_READY_CYCLES = 416;

  // Words transferred this close to a fabric reset may be lost in the status FIFO
  localparam int RECENT_CYCLES = 200;

  // Credits per port that a fabric reset can lose: the credit FIFO and one pick in flight
  localparam int FAB_RESET_SKIPS = CREDIT_FIFO_ENTRIES + 1;

  // Service bound of the workload, where every weight is 0. A visit then earns at most
  // (15 + 32) / 16 = 2 credits, and an active VOQ earns one within two visits of its own. A
  // source that gets more than two visits' worth while another of its class waits has been
  // visited three times, so the round passed the waiting VOQ twice without a credit.
  localparam int VISIT_CREDITS = (CREDIT_COST - 1 + quantum(0, STATUS_FAST)) / CREDIT_COST;
  localparam int PEER_CREDITS = 2 * VISIT_CREDITS;

  localparam int STALL_READY_CYCLES = 3000;

  // Starvation watch. At one credit every two core cycles the 16 ports get a credit each in 32
  // core cycles, so a port with work that waits 16 times that while the other ports take 64
  // credits has been passed over. The watch of a port starts 800 core cycles (the status path
  // of STALE_READY_CYCLES) after it gains work or the scheduler starts.
  localparam int STARVE_CORE_CYCLES = PORTS * 2 * 16;
  localparam int STARVE_PEER_CREDITS = PORTS * 4;
  localparam int STARVE_SETTLE_CORE_CYCLES = 800;
  localparam int MAX_ERRORS_SHOWN = 40;

  // clocks and resets
  real core_period_ns;
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;

  // status link
  logic stat_valid;
  logic stat_sof;
  logic stat_eof;
  logic [63:0] stat_data;
  wire stat_ready;

  // credit link
  wire crd_valid;
  wire [63:0] crd_data;
  logic crd_ready;

  // scan held in functional mode
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  string test_name;
  int errors = 0;
  longint fab_cycle = 0;
  longint core_cycle = 0;
  bit checks_on = 0;
  int bench_seed = 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  // clocks
  initial begin
    core_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 0;
    #(0.37);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  always @(posedge clk_core) core_cycle++;

  // ------------------------------------------------------------------
  // Status link sender

  typedef struct packed {
    logic idle;
    int tag;
    logic sof;
    logic eof;
    logic [63:0] data;
  } send_item_t;

  send_item_t send_queue[$];
  send_item_t offered;
  bit offered_random = 0;
  bit random_on = 0;
  int random_pool[$];
  int random_status_min = 0;
  int random_status_max = 3;
  int idle_percent = 0;
  bit sender_pause = 0;
  bit sender_abort = 0;
  int next_tag = 1;

  function automatic send_item_t word_item(bit sof, bit eof, logic [63:0] data, int tag = 0);
    send_item_t item;
    item.idle = 0;
    item.tag = tag;
    item.sof = sof;
    item.eof = eof;
    item.data = data;
    return item;
  endfunction

  function automatic send_item_t idle_item();
    send_item_t item;
    item = '0;
    item.idle = 1;
    return item;
  endfunction

  function automatic void queue_status(int voq, int status);
    send_queue.push_back(word_item(0, 0, status_word(voq, status)));
  endfunction

  function automatic void queue_idle(int cycles);
    for (int i = 0; i < cycles; i++) send_queue.push_back(idle_item());
  endfunction

  // Status message with random reserved bits, which the block ignores
  function automatic logic [63:0] random_status_word(int voq, int status);
    logic [63:0] word;
    word = status_word(voq, status);
    word[15:13] = 3'($urandom);
    word[61:18] = {12'($urandom), 32'($urandom)};
    return word;
  endfunction

  function automatic send_item_t random_item();
    int voq;
    int status;
    if (random_pool.size() == 0) voq = $urandom_range(VOQS - 1);
    else voq = random_pool[$urandom_range(random_pool.size() - 1)];
    status = $urandom_range(random_status_max, random_status_min);
    return word_item(0, 0, random_status_word(voq, status));
  endfunction

  // bank of a VOQ in the Fosston-VCS specification, used only to aim load at one bank
  function automatic int bank_of(int voq);
    return (voq_source(voq) ^ voq_class(voq) ^ voq_port(voq)) & 7;
  endfunction

  // ------------------------------------------------------------------
  // Expected state, as the link shows it

  link_framer framer = new();
  register_model regs = new();
  port_tracker trackers[PORTS];

  int voq_status[VOQS];
  bit voq_ever_active[VOQS];
  bit voq_uncertain[VOQS];
  int port_uncertain[PORTS];
  longint voq_empty_ready[VOQS];
  longint voq_credits[VOQS];
  int flow_weight[VOQS];
  bit canary[VOQS];
  bit status_named[VOQS];
  int active_count = 0;
  int port_active[PORTS];
  bit tracked_change = 0;

  // PORT_STOP watch: armed at the response of a PORT_STOP read that shows the port stopped, and
  // held while the port stays stopped
  bit stop_watch[PORTS];
  int stop_allowance[PORTS];
  longint stop_late_credits = 0;

  // credit arrival times of the ports chosen by a test
  bit credit_capture[PORTS];
  real credit_times[PORTS][$];

  // service watch: credits of each source of the class when the watch last started
  bit service_check_on = 0;
  bit service_watch[VOQS];
  bit service_armed[VOQS];
  longint service_from[VOQS];
  int service_mark[VOQS][SOURCES];
  longint service_voqs = 0;
  longint service_rounds = 0;
  int service_peak = 0;

  longint ready_cycles = 0;
  longint credits_seen = 0;
  longint responses_seen = 0;
  longint port_credits[PORTS];
  longint messages_since_core_reset = 0;
  longint credits_since_core_reset = 0;

  // counters since the last core reset, low and high bounds where a fabric reset lost words
  longint status_hi = 0;
  longint status_lo = 0;
  longint packet_hi[5];
  longint packet_lo[5];
  longint rx_drop_expected = 0;
  longint words_transferred = 0;
  longint status_transferred = 0;
  longint packet_word_stalls = 0;

  typedef struct packed {
    longint cycle;
    int voq;
  } recent_status_t;

  typedef struct packed {
    longint cycle;
    int verdict;
  } recent_packet_t;

  recent_status_t recent_status[$];
  recent_packet_t recent_packets[$];

  // reads of applied packets, answered in command order within each packet
  class pending_read;
    int id;
    int tag;
    int address;
    bit check;
    logic [31:0] expect_value;
    logic [31:0] mask;
  endclass

  pending_read pending_reads[$];
  int next_read_id = 1;
  logic [31:0] read_value[int];
  bit read_done[int];
  bit read_lost[int];
  int tag_first_read[int];
  int tag_read_count[int];
  int tag_verdict[int];
  bit tag_void[int];
  int lost_read_address[$];
  longint lost_read_until = 0;

  function automatic void set_uncertain(int voq, bit uncertain);
    if (uncertain && !voq_uncertain[voq]) port_uncertain[voq_port(voq)]++;
    if (!uncertain && voq_uncertain[voq]) port_uncertain[voq_port(voq)]--;
    voq_uncertain[voq] = uncertain;
  endfunction

  function automatic void clear_voq_state();
    foreach (port_uncertain[p]) port_uncertain[p] = 0;
    foreach (voq_status[v]) begin
      voq_status[v] = STATUS_EMPTY;
      voq_ever_active[v] = 0;
      voq_uncertain[v] = 0;
      voq_empty_ready[v] = 0;
      flow_weight[v] = 0;
      service_watch[v] = 0;
      service_armed[v] = 0;
    end
    active_count = 0;
    foreach (port_active[p]) port_active[p] = 0;
  endfunction

  function automatic void wipe_core_state();
    clear_voq_state();
    regs.clear();
    status_hi = 0;
    status_lo = 0;
    foreach (packet_hi[i]) begin
      packet_hi[i] = 0;
      packet_lo[i] = 0;
    end
    foreach (pending_reads[i]) read_lost[pending_reads[i].id] = 1;
    pending_reads.delete();
    foreach (trackers[p]) trackers[p] = null;
    foreach (stop_watch[p]) stop_watch[p] = 0;
    recent_status.delete();
    recent_packets.delete();
    messages_since_core_reset = 0;
    credits_since_core_reset = 0;
  endfunction

  // status message applied
  function automatic void apply_status(int voq, int status);
    port_tracker tracker;
    tracker = trackers[voq_port(voq)];
    if (tracker != null && status != voq_status[voq] && !tracked_change)
      fail($sformatf("bench: status of VOQ %04h changed while its port is tracked", voq));
    if (voq_status[voq] != STATUS_EMPTY) begin
      active_count--;
      port_active[voq_port(voq)]--;
    end
    if (status != STATUS_EMPTY) begin
      active_count++;
      port_active[voq_port(voq)]++;
    end
    if (status != STATUS_EMPTY) voq_ever_active[voq] = 1;
    status_named[voq] = 1;
    canary[voq] = 0;
    if (status == STATUS_EMPTY && voq_status[voq] != STATUS_EMPTY) voq_empty_ready[voq] = ready_cycles;
    if (service_check_on) service_status(voq, status);
    voq_status[voq] = status;
    set_uncertain(voq, 0);
    status_hi++;
    status_lo++;
    recent_status.push_back('{cycle: fab_cycle, voq: voq});
  endfunction

  function automatic void apply_packet(packet_result result, int tag);
    int opcode;
    int address;
    logic [31:0] data;
    pending_read read;
    tag_verdict[tag] = result.verdict;
    tag_void[tag] = result.void_by_reset;
    tag_read_count[tag] = 0;
    tag_first_read[tag] = next_read_id;
    if (result.void_by_reset && result.verdict != VERDICT_FRAME) return;
    packet_hi[result.verdict]++;
    packet_lo[result.verdict]++;
    recent_packets.push_back('{cycle: fab_cycle, verdict: result.verdict});
    if (result.void_by_reset || result.verdict != VERDICT_GOOD) return;

    for (int i = 1; i < result.words.size(); i++) begin
      opcode = result.words[i][61:60];
      address = result.words[i][47:32];
      data = result.words[i][31:0];
      if (opcode == OP_WRITE) begin
        regs.write(address, data);
        foreach (stop_watch[p]) if (!regs.port_stop[p]) stop_watch[p] = 0;
        if (address >= REG_FLOW && address < REG_FLOW + VOQS) flow_weight[address - REG_FLOW] = data[3:0];
      end else if (opcode == OP_READ) begin
        read = new();
        read.id = next_read_id++;
        read.tag = tag;
        read.address = address;
        read.check = regs.read(address, read.expect_value);
        read.mask = register_listed(address) ? register_mask(address) : 32'hFFFF_FFFF;
        pending_reads.push_back(read);
        read_done[read.id] = 0;
        read_lost[read.id] = 0;
        tag_read_count[tag]++;
      end
    end
  endfunction

  // one word transferred on the status link
  function automatic void on_transfer(send_item_t item);
    packet_result closed[$];
    int kind;
    words_transferred++;
    kind = framer.accept(item.sof, item.eof, item.data, closed);
    if (kind == WORD_STATUS) begin
      status_transferred++;
      apply_status(item.data[12:0], item.data[17:16]);
    end else if (kind == WORD_DROPPED) begin
      rx_drop_expected++;
    end
    foreach (closed[i]) apply_packet(closed[i], (i == closed.size() - 1 && item.eof) ? item.tag : 0);
  endfunction

  // A VOQ is watched from the time its status has surely reached its bank, which the stale
  // bound covers, and the watch restarts at each of its credits.
  function automatic void service_status(int voq, int status);
    if (status == STATUS_EMPTY) begin
      service_watch[voq] = 0;
      service_armed[voq] = 0;
    end else if (!service_watch[voq]) begin
      service_watch[voq] = 1;
      service_armed[voq] = 0;
      service_from[voq] = ready_cycles + STALE_READY_CYCLES;
    end
  endfunction

  function automatic void service_start(int voq);
    int row_base;
    row_base = voq & ~(SOURCES - 1);
    for (int s = 0; s < SOURCES; s++) service_mark[voq][s] = 32'(voq_credits[row_base + s]);
    service_armed[voq] = 1;
  endfunction

  function automatic void service_credit(int voq);
    int row_base;
    int watched;
    int peer_credits;
    row_base = voq & ~(SOURCES - 1);
    for (int s = 0; s < SOURCES; s++) begin
      watched = row_base + s;
      if (!service_watch[watched]) continue;
      if (!service_armed[watched]) begin
        if (ready_cycles >= service_from[watched]) begin
          service_start(watched);
          service_voqs++;
        end
      end else if (watched == voq) begin
        service_start(watched);
        service_rounds++;
      end else begin
        peer_credits = 32'(voq_credits[voq]) - service_mark[watched][voq_source(voq)];
        if (peer_credits > service_peak) service_peak = peer_credits;
        if (peer_credits > PEER_CREDITS) begin
          fail($sformatf("VOQ %04h (status %0d) passed over while VOQ %04h of its class got %0d credits",
                         watched, voq_status[watched], voq, peer_credits));
          service_watch[watched] = 0;
          service_armed[watched] = 0;
        end
      end
    end
  endfunction

  function automatic bit credit_legal(int voq);
    if (voq_status[voq] != STATUS_EMPTY || voq_uncertain[voq]) return 1;
    if (!voq_ever_active[voq]) return 0;
    return ready_cycles - voq_empty_ready[voq] <= STALE_READY_CYCLES;
  endfunction

  int trace_port = -1;

  // credits of one port in arrival order, with -1 for each response, for tests that follow a
  // port credit by credit
  int credit_log_port = -1;
  int credit_log[$];

  function automatic void on_credit(int voq);
    string mismatch;
    credits_seen++;
    credits_since_core_reset++;
    voq_credits[voq]++;
    port_credits[voq_port(voq)]++;
    starve_restart(voq_port(voq), 0);
    if (voq_port(voq) == credit_log_port) credit_log.push_back(voq);
    if (credit_capture[voq_port(voq)]) credit_times[voq_port(voq)].push_back($realtime);
    if (stop_watch[voq_port(voq)]) begin
      stop_late_credits++;
      if (stop_allowance[voq_port(voq)] == 0)
        fail($sformatf("credit for VOQ %04h, more than %0d after the response that showed port %0d stopped",
                       voq, STOP_CREDITS_AFTER_READ, voq_port(voq)));
      else
        stop_allowance[voq_port(voq)]--;
    end
    if (service_check_on) service_credit(voq);
    if (trace_port == voq_port(voq))
      $display("trace %0.1f ns credit %04h class %0d source %0d", $realtime, voq, voq_class(voq), voq_source(voq));
    if (canary[voq] && !voq_ever_active[voq]) fail($sformatf("credit for VOQ %04h, which only packet words named", voq));
    else if (!credit_legal(voq)) begin
      if (!voq_ever_active[voq])
        fail($sformatf("credit for VOQ %04h, never active since the core reset", voq));
      else
        fail($sformatf("credit for VOQ %04h, empty for %0d crd_ready cycles", voq,
                       ready_cycles - voq_empty_ready[voq]));
    end
    if (trackers[voq_port(voq)] != null) begin
      mismatch = trackers[voq_port(voq)].observe(voq);
      if (mismatch != "") begin
        fail({"credit order: ", mismatch});
        trackers[voq_port(voq)] = null;
      end
    end
  endfunction

  function automatic void on_response(int address, logic [31:0] value);
    pending_read read;
    int chosen;
    bit first_of_tag[int];
    responses_seen++;
    if (credit_log_port >= 0) credit_log.push_back(-1);
    chosen = -1;
    foreach (pending_reads[i]) begin
      if (first_of_tag.exists(pending_reads[i].tag)) continue;
      first_of_tag[pending_reads[i].tag] = 1;
      if (pending_reads[i].address == address) begin
        chosen = i;
        break;
      end
    end
    if (chosen < 0) begin
      foreach (lost_read_address[i])
        if (lost_read_address[i] == address && fab_cycle <= lost_read_until) return;
      fail($sformatf("response for address %04h value %08h that no pending read expects",
                     address, value));
      return;
    end
    read = pending_reads[chosen];
    pending_reads.delete(chosen);
    if (read.check && ((value ^ read.expect_value) & read.mask) != 0)
      fail($sformatf("read of %04h returned %08h, expected %08h under mask %08h", address,
                     value, read.expect_value, read.mask));
    read_value[read.id] = value;
    read_done[read.id] = 1;
    if (address == REG_PORT_STOP)
      for (int p = 0; p < PORTS; p++)
        if (value[p] && regs.port_stop[p] && !stop_watch[p]) begin
          stop_watch[p] = 1;
          stop_allowance[p] = STOP_CREDITS_AFTER_READ;
        end
  endfunction

  function automatic void on_message(logic [63:0] message);
    messages_since_core_reset++;
    if (message[63:62] == TYPE_CREDIT) begin
      if (message[61:13] != 0) fail($sformatf("credit message %016h has nonzero reserved bits", message));
      on_credit(message[12:0]);
    end else if (message[63:62] == TYPE_RESPONSE) begin
      if (message[61:48] != 0) fail($sformatf("response %016h has nonzero reserved bits", message));
      on_response(message[47:32], message[31:0]);
    end else begin
      fail($sformatf("credit link message %016h of unknown type", message));
    end
  endfunction

  // Fabric reset: words and packets close to it may have been lost in the status FIFO. It is
  // booked once stat_ready must be low, because words are still accepted in the first cycles
  // of rst_fab_n and the block may drop those as well.
  function automatic void fab_reset_losses();
    foreach (recent_status[i])
      if (fab_cycle - recent_status[i].cycle <= RECENT_CYCLES) begin
        set_uncertain(recent_status[i].voq, 1);
        status_lo--;
      end
    foreach (recent_packets[i])
      if (fab_cycle - recent_packets[i].cycle <= RECENT_CYCLES) packet_lo[recent_packets[i].verdict]--;
    lost_read_address.delete();
    foreach (pending_reads[i]) begin
      read_lost[pending_reads[i].id] = 1;
      lost_read_address.push_back(pending_reads[i].address);
    end
    pending_reads.delete();
    recent_status.delete();
    recent_packets.delete();
  endfunction

  // Credits still leave for up to four cycles after rst_fab_n falls. The ones lost come after
  // them, so the skips are allowed only once crd_valid must be low.
  function automatic void fab_reset_skips();
    foreach (trackers[p])
      if (trackers[p] != null) trackers[p].allow_skips(FAB_RESET_SKIPS);
  endfunction

  // ------------------------------------------------------------------
  // Starvation watch

  // Tests clear starve_watch_on while status words flood one bank. Picks to that bank may
  // then end early for as long as the flood lasts, which the bound does not allow for.
  bit starve_watch_on = 1;
  longint starve_from[PORTS];
  longint starve_mark[PORTS];
  bit starve_reported[PORTS];

  function automatic void starve_restart(int port, int settle_core_cycles);
    starve_from[port] = core_cycle + settle_core_cycles;
    starve_mark[port] = credits_seen - port_credits[port];
  endfunction

  // Unpaced ports only, since a paced port waits for its bucket
  function automatic bit starve_watched(int port, bit reset_now);
    return starve_watch_on && checks_on && !reset_now && fab_cycle - last_reset_cycle > 1000 && regs.control[0]
           && port_active[port] > 0 && port_uncertain[port] == 0 && !regs.port_stop[port]
           && !regs.pace[port][16];
  endfunction

  function automatic void starve_check(bit reset_now);
    longint peer_credits;
    for (int p = 0; p < PORTS; p++) begin
      if (!starve_watched(p, reset_now)) begin
        starve_restart(p, STARVE_SETTLE_CORE_CYCLES);
        continue;
      end
      peer_credits = credits_seen - port_credits[p] - starve_mark[p];
      if (core_cycle < starve_from[p]) begin
        starve_mark[p] = credits_seen - port_credits[p];
      end else if (core_cycle - starve_from[p] > STARVE_CORE_CYCLES && peer_credits >= STARVE_PEER_CREDITS
                   && !starve_reported[p]) begin
        fail($sformatf("port %0d with %0d active VOQs got no credit in %0d core cycles while the other ports took %0d (starvation bound %0d core cycles)",
                       p, port_active[p], core_cycle - starve_from[p], peer_credits, STARVE_CORE_CYCLES));
        starve_reported[p] = 1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Credit link receiver

  int ready_percent = 100;
  int ready_low_burst = 0;
  int ready_low_left = 0;

  // A standard simulator gives each process its own generator, so the two processes that draw
  // on the link seed theirs from +seed as well. Verilator shares one generator, seeded by the
  // run, and a process handle would take draws from it, so it is left out there.
  bit receiver_seeded = 0;
  bit monitor_seeded = 0;

  function automatic void seed_process(int salt);
    process current;
    current = process::self();
    current.srandom(bench_seed + salt);
  endfunction

  // The first cycle takes no draw. In Verilator the $urandom(seed) of the run has used it, so a
  // run at +seed=N repeats the stimulus of a run at +verilator+seed+N before the plusarg existed.
  always @(posedge clk_fab) begin
    if (!receiver_seeded) begin
`ifndef VERILATOR
      seed_process(1);
`endif
      receiver_seeded = 1;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      crd_ready <= 0;
    end else if ($urandom_range(99) < ready_percent) begin
      crd_ready <= 1;
    end else begin
      crd_ready <= 0;
      if (ready_low_burst > 0) ready_low_left = $urandom_range(ready_low_burst);
    end
  end

  // ------------------------------------------------------------------
  // Link monitor: transfers, handshake, reset windows, liveness

  // Active VOQs of ports that the round robin may take. A pick in flight and an empty bucket
  // only delay a port, and the stall bound covers both.
  function automatic int running_active();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      if (port_eligible(port_active[p] > 0, 1'b0, regs.port_stop[p], 1'b0, 0)) count += port_active[p];
    return count;
  endfunction

  bit held_pending = 0;
  logic [63:0] held_data = 0;
  bit reset_seen_last = 0;
  int core_low_edges = 0;
  int fab_low_edges = 0;
  int core_fall_limit = CORE_RESET_FALL_CYCLES;
  int fab_fall_limit = FAB_RESET_FALL_CYCLES;
  real ready_deadline_ns = -1.0;
  bit core_released_waiting = 0;
  real core_release_ns = -1.0;
  longint quiet_ready_cycles = 0;
  longint last_reset_cycle = 0;
  bit stall_reported = 0;

  always @(posedge clk_fab) begin
    bit reset_now;
    bit transfer;
    if (!monitor_seeded) begin
`ifndef VERILATOR
      seed_process(2);
`endif
      monitor_seeded = 1;
    end
    fab_cycle++;
    reset_now = !rst_core_n || !rst_fab_n;
    if (reset_now) last_reset_cycle = fab_cycle;

    // unknowns once the first reset has acted
    if (checks_on) begin
      if ($isunknown(stat_ready)) fail("stat_ready is unknown");
      if ($isunknown(crd_valid)) fail("crd_valid is unknown");
      else if (crd_valid && $isunknown(crd_data)) fail("crd_data is unknown while crd_valid");
    end

    // credit link handshake
    if (checks_on && held_pending && !reset_now && !reset_seen_last) begin
      if (crd_valid !== 1'b1) fail("crd_valid fell without a transfer");
      else if (crd_data !== held_data)
        fail($sformatf("crd_data changed from %016h to %016h while stalled", held_data, crd_data));
    end
    held_pending = crd_valid === 1'b1 && crd_ready === 1'b0;
    held_data = crd_data;
    reset_seen_last = reset_now;

    if (crd_ready) ready_cycles++;
    if (checks_on && crd_valid === 1'b1 && crd_ready) begin
      on_message(crd_data);
      quiet_ready_cycles = 0;
    end else if (crd_ready) begin
      quiet_ready_cycles++;
    end

    // reset windows
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges == 1) framer.reset_core();
      if (core_low_edges == 1 && trace_port >= 0) $display("trace %0.1f ns rst_core_n asserted", $realtime);
      if (core_low_edges == core_fall_limit + 1) wipe_core_state();
      if (checks_on && core_low_edges > core_fall_limit) begin
        if (stat_ready !== 1'b0) fail($sformatf("stat_ready high %0d cycles into rst_core_n", core_low_edges - 1));
        if (crd_valid !== 1'b0) fail($sformatf("crd_valid high %0d cycles into rst_core_n", core_low_edges - 1));
      end
    end else if (core_low_edges > 0) begin
      core_low_edges = 0;
      core_fall_limit = CORE_RESET_FALL_CYCLES;
      core_released_waiting = 1;
      ready_deadline_ns = $realtime + CORE_RESET_RISE_NS;
      core_release_ns = $realtime - FAB_PERIOD_NS;
    end

    if (!rst_fab_n) begin
      fab_low_edges++;
      if (fab_low_edges == fab_fall_limit + 1) begin
        fab_reset_losses();
        fab_reset_skips();
      end
      if (fab_low_edges == 1 && trace_port >= 0) $display("trace %0.1f ns rst_fab_n asserted", $realtime);
      if (checks_on && fab_low_edges > fab_fall_limit) begin
        if (stat_ready !== 1'b0) fail($sformatf("stat_ready high %0d cycles into rst_fab_n", fab_low_edges - 1));
        if (crd_valid !== 1'b0) fail($sformatf("crd_valid high %0d cycles into rst_fab_n", fab_low_edges - 1));
      end
    end else if (fab_low_edges > 0) begin
      fab_low_edges = 0;
      fab_fall_limit = FAB_RESET_FALL_CYCLES;
      framer.reset_fab();
      rx_drop_expected = 0;
      if (!core_released_waiting && rst_core_n)
        ready_deadline_ns = $realtime + FAB_RESET_RISE_CYCLES * FAB_PERIOD_NS;
      else if ($realtime + FAB_RESET_RISE_CYCLES * FAB_PERIOD_NS > ready_deadline_ns)
        ready_deadline_ns = $realtime + FAB_RESET_RISE_CYCLES * FAB_PERIOD_NS;
    end

    // The memories are cleared after rst_core_n before stat_ready may rise. The release is
    // seen at the first fab edge after it, so the window starts one fab period early.
    if (rst_core_n && core_release_ns >= 0.0) begin
      if ($realtime >= core_release_ns + CORE_INIT_CYCLES * core_period_ns)
        core_release_ns = -1.0;
      else if (checks_on && stat_ready === 1'b1) begin
        fail($sformatf("stat_ready high %0.1f ns after rst_core_n was released, before the %0d core cycles of clearing",
                       $realtime - core_release_ns - FAB_PERIOD_NS, CORE_INIT_CYCLES));
        core_release_ns = -1.0;
      end
    end

    // stat_ready must come back after the last release
    if (rst_core_n && rst_fab_n && ready_deadline_ns >= 0.0) begin
      if (stat_ready === 1'b1) begin
        ready_deadline_ns = -1.0;
        core_released_waiting = 0;
      end else if ($realtime > ready_deadline_ns) begin
        if (checks_on) fail("stat_ready did not rise in time after a reset release");
        ready_deadline_ns = -1.0;
        core_released_waiting = 0;
      end
    end

    // status link: transfer of the held word, then the next word
    transfer = stat_valid && stat_ready === 1'b1;
    if (transfer && checks_on) begin
      if (reset_now && (core_low_edges > core_fall_limit || fab_low_edges > fab_fall_limit))
        fail("word accepted during a reset");
      on_transfer(offered);
    end
    if (stat_valid && !transfer && (offered.sof || offered.eof || framer.in_packet)) packet_word_stalls++;

    if (!transfer && stat_valid && !sender_abort) begin
      // hold the word
    end else begin
      sender_abort = 0;
      offered_random = 0;
      if (!sender_pause && send_queue.size() > 0) begin
        offered = send_queue.pop_front();
      end else if (!sender_pause && random_on && $urandom_range(99) >= idle_percent) begin
        offered = random_item();
        offered_random = 1;
      end else begin
        offered = idle_item();
      end
      stat_valid <= !offered.idle;
      stat_sof <= offered.sof;
      stat_eof <= offered.eof;
      stat_data <= offered.idle ? '0 : offered.data;
    end

    // liveness: credits must keep flowing while VOQs of running ports are active and the
    // scheduler is enabled
    if (checks_on && running_active() > 0 && regs.control[0] && fab_cycle - last_reset_cycle > 1000
        && quiet_ready_cycles > STALL_READY_CYCLES && !stall_reported) begin
      fail($sformatf("no credit for %0d crd_ready cycles with %0d VOQs of running ports active",
                     quiet_ready_cycles, running_active()));
      stall_reported = 1;
    end
    starve_check(reset_now);
  end

  // ------------------------------------------------------------------
  // Helpers for tests

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // packet with the given command words; returns its tag
  function automatic int queue_packet(logic [63:0] commands[$], logic [63:0] header = HEADER_WORD,
                                      logic [31:0] crc_flip = 0);
    logic [63:0] body[$];
    link_word_t packet[$];
    int tag;
    tag = next_tag++;
    body.push_back(header);
    foreach (commands[i]) body.push_back(commands[i]);
    seal_packet(body, packet, crc_flip, 30'($urandom));
    foreach (packet[i])
      send_queue.push_back(word_item(packet[i].sof, packet[i].eof, packet[i].data,
                                     packet[i].eof ? tag : 0));
    return tag;
  endfunction

  // Command data that reads as a fast status for a canary VOQ if taken as status
  function automatic logic [31:0] canary_data(int index);
    int voq;
    voq = voq_id(15, 1, 32 + (index & 31));
    if (!status_named[voq]) canary[voq] = 1;
    return {14'h0, 2'(STATUS_FAST), 3'h0, 13'(voq)};
  endfunction

  task automatic wait_closed(int tag, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (!tag_verdict.exists(tag)) begin
      @(posedge clk_fab);
      if (++waited > limit_cycles) begin
        fail($sformatf("packet %0d not transferred in %0d cycles", tag, limit_cycles));
        return;
      end
    end
  endtask

  // waits for every read of a packet; returns 0 if one was lost to a reset or timed out
  task automatic wait_reads(int tag, int limit_cycles = 20000);
    int waited;
    int first;
    bit all_done;
    wait_closed(tag, limit_cycles);
    if (!tag_verdict.exists(tag)) return;
    first = tag_first_read[tag];
    waited = 0;
    forever begin
      all_done = 1;
      for (int id = first; id < first + tag_read_count[tag]; id++)
        if (!read_done[id] && !read_lost[id]) all_done = 0;
      if (all_done) return;
      @(posedge clk_fab);
      if (++waited > limit_cycles) begin
        fail($sformatf("responses of packet %0d missing after %0d cycles", tag, limit_cycles));
        return;
      end
    end
  endtask

  task automatic config_write(int address, logic [31:0] data);
    logic [63:0] commands[$];
    int tag;
    commands.push_back(command_word(OP_WRITE, address, data));
    commands.push_back(command_word(OP_READ, REG_ID, canary_data(address)));
    tag = queue_packet(commands);
    wait_reads(tag);
  endtask

  task automatic config_read(int address, output logic [31:0] value);
    logic [63:0] commands[$];
    int tag;
    commands.push_back(command_word(OP_READ, address, canary_data(address)));
    tag = queue_packet(commands);
    wait_reads(tag);
    value = read_done[tag_first_read[tag]] ? read_value[tag_first_read[tag]] : 32'hxxxx_xxxx;
  endtask

  // several writes in packets of up to eight commands, then a read to see them applied
  task automatic config_writes(int addresses[$], logic [31:0] values[$]);
    logic [63:0] commands[$];
    int tag;
    foreach (addresses[i]) begin
      commands.push_back(command_word(OP_WRITE, addresses[i], values[i]));
      if (commands.size() == MAX_COMMANDS - 1 || i == addresses.size() - 1) begin
        commands.push_back(command_word(OP_READ, addresses[i], 0));
        tag = queue_packet(commands);
        commands.delete();
      end
    end
    if (addresses.size() > 0) wait_reads(tag);
  endtask

  // counter read, retried while below the expected range, since the counter trails the link
  task automatic expect_counter(int address, longint low, longint high, string name);
    logic [31:0] value;
    for (int attempt = 0; attempt < 12; attempt++) begin
      config_read(address, value);
      if ($isunknown(value)) begin
        fail($sformatf("%s read lost", name));
        return;
      end
      if (value > high) begin
        fail($sformatf("%s is %0d, above the expected %0d", name, value, high));
        return;
      end
      if (value >= low) return;
      fab_cycles(100);
    end
    fail($sformatf("%s is %0d, below the expected %0d", name, value, low));
  endtask

  // counters whose bounds the bench knows exactly while the link is quiet
  task automatic check_counters(string when);
    expect_counter(REG_STATUS_CNT, status_lo, status_hi, {"STATUS_CNT ", when});
    expect_counter(REG_PKT_CRC, packet_lo[VERDICT_CRC], packet_hi[VERDICT_CRC], {"PKT_CRC ", when});
    expect_counter(REG_PKT_FRAME, packet_lo[VERDICT_FRAME], packet_hi[VERDICT_FRAME], {"PKT_FRAME ", when});
    expect_counter(REG_PKT_FOREIGN, packet_lo[VERDICT_FOREIGN], packet_hi[VERDICT_FOREIGN],
                   {"PKT_FOREIGN ", when});
    expect_counter(REG_RX_DROP, rx_drop_expected, rx_drop_expected, {"RX_DROP ", when});
    // the read's own packet is counted once its first command starts
    expect_counter(REG_PKT_GOOD, packet_lo[VERDICT_GOOD] + 1, packet_hi[VERDICT_GOOD] + 1, {"PKT_GOOD ", when});
  endtask

  // CREDIT_CNT counts what entered the credit FIFO. With the link drained it equals the credits
  // seen, or the credits and responses if responses count too (the specification's wording
  // allows both). After a fabric reset the FIFO's lost entries are counted but never seen.
  task automatic check_credit_count(string when, bit exact);
    logic [31:0] value;
    longint credits_before;
    longint messages_before;
    set_control(0);
    fab_cycles(400);
    credits_before = credits_since_core_reset;
    messages_before = messages_since_core_reset;
    config_read(REG_CREDIT_CNT, value);
    if ($isunknown(value))
      fail($sformatf("CREDIT_CNT %s read lost", when));
    else if (exact && value != credits_before && !(value >= messages_before && value <= messages_before + 1))
      fail($sformatf("CREDIT_CNT %s is %0d, credits seen %0d, messages seen %0d", when, value,
                     credits_before, messages_before));
    else if (!exact && value < credits_before)
      fail($sformatf("CREDIT_CNT %s is %0d, below the %0d credits seen", when, value, credits_before));
  endtask

  task automatic set_control(bit enable);
    config_write(REG_CONTROL, {31'h0, enable});
  endtask

  // A PORT_STOP write followed by its read, so that the watch of each stopped port is armed
  task automatic set_port_stop(logic [15:0] stopped);
    int tag;
    tag = queue_packet('{command_word(OP_WRITE, REG_PORT_STOP, {16'h0, stopped}),
                         command_word(OP_READ, REG_PORT_STOP, 0)});
    wait_reads(tag);
    if (!read_done[tag_first_read[tag]] || read_value[tag_first_read[tag]][15:0] !== stopped)
      fail($sformatf("PORT_STOP write of %04h read back as %08h", stopped, read_value[tag_first_read[tag]]));
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic hold_core_reset(int cycles);
    rst_core_n = 0;
    wait_ns(cycles * FAB_PERIOD_NS);
    rst_core_n = 1;
  endtask

  task automatic hold_fab_reset(int cycles);
    rst_fab_n = 0;
    wait_ns(cycles * FAB_PERIOD_NS);
    rst_fab_n = 1;
  endtask

  // sender side of a fabric reset: drop the held word, and after release send the
  // resynchronization word before anything else
  task automatic sender_fab_reset(bit resync_word);
    sender_abort = 1;
    if (resync_word) send_queue.push_front(word_item(0, 1, 64'h0));
  endtask

  task automatic wait_stat_ready(real limit_ns = 2000.0);
    real start;
    start = $realtime;
    while (stat_ready !== 1'b1) begin
      @(posedge clk_fab);
      if ($realtime - start > limit_ns) begin
        fail("stat_ready stays low");
        return;
      end
    end
  endtask

  // both resets from power-up, released in random order
  task automatic power_on();
    checks_on = 0;
    rst_core_n = 0;
    rst_fab_n = 0;
    stat_valid = 0;
    stat_sof = 0;
    stat_eof = 0;
    stat_data = 0;
    crd_ready = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    offered = idle_item();

    // bench settings left by an earlier test of the run
    send_queue.delete();
    sender_pause = 0;
    random_on = 0;
    idle_percent = 0;
    ready_percent = 100;
    ready_low_burst = 0;
    ready_low_left = 0;
    service_check_on = 0;
    credit_log_port = -1;
    stall_reported = 0;
    starve_watch_on = 1;
    foreach (starve_reported[p]) starve_reported[p] = 0;

    core_fall_limit = 100;
    fab_fall_limit = 100;
    foreach (voq_credits[v]) begin
      voq_credits[v] = 0;
      canary[v] = 0;
      status_named[v] = 0;
    end
    foreach (port_credits[p]) begin
      port_credits[p] = 0;
      credit_capture[p] = 0;
    end
    wipe_core_state();
    fab_cycles(20);
    checks_on = 1;
    fab_cycles(RESET_MIN_FAB_CYCLES - 20);
    send_queue.push_front(word_item(0, 1, 64'h0));
    if ($urandom_range(1)) begin
      rst_core_n = 1;
      fab_cycles($urandom_range(8));
      rst_fab_n = 1;
    end else begin
      rst_fab_n = 1;
      fab_cycles($urandom_range(8));
      rst_core_n = 1;
    end
    wait_stat_ready();
  endtask

  // ------------------------------------------------------------------
  // Scheduler set-ups

  class voq_setting;
    int voq;
    int status;
    int weight;
  endclass

  // Random still set-up of one port: one to four classes, one to five sources each
  function automatic void random_port_setup(int port, ref voq_setting settings[$],
                                            output logic [31:0] wrr_value, input bit top_classes);
    voq_setting setting;
    int classes[$];
    int class_index;
    int sources;
    bit duplicate;
    wrr_value = {8'h0, 24'($urandom)};
    repeat ($urandom_range(4, 1)) begin
      class_index = top_classes ? $urandom_range(CLASSES - 1) : $urandom_range(WRR_CLASSES - 1);
      duplicate = 0;
      foreach (classes[i]) if (classes[i] == class_index) duplicate = 1;
      if (!duplicate) classes.push_back(class_index);
    end
    foreach (classes[i]) begin
      sources = $urandom_range(5, 1);
      for (int k = 0; k < sources; k++) begin
        setting = new();
        setting.voq = voq_id(port, classes[i], $urandom_range(SOURCES - 1));
        setting.status = $urandom_range(STATUS_FAST, STATUS_SLOW);
        setting.weight = $urandom_range(3);
        duplicate = 0;
        foreach (settings[n]) if (settings[n].voq == setting.voq) duplicate = 1;
        if (!duplicate) settings.push_back(setting);
      end
    end
  endfunction

  // Still set-up of one port for WRR turns: class 2 and two other WRR classes, three sources
  // each with one of them in the given bank, and flow weights over the whole range
  function automatic void turn_port_setup(int port, int bank, ref voq_setting settings[$],
                                          output logic [31:0] wrr_value);
    voq_setting setting;
    int classes[$];
    int class_index;
    int sources[$];
    int source;
    bit duplicate;
    classes.push_back(2);
    while (classes.size() < 3) begin
      class_index = $urandom_range(WRR_CLASSES - 1);
      duplicate = 0;
      foreach (classes[i]) if (classes[i] == class_index) duplicate = 1;
      if (!duplicate) classes.push_back(class_index);
    end
    wrr_value = 0;
    for (int c = 0; c < WRR_CLASSES; c++) wrr_value[4 * c +: 4] = 4'($urandom_range(3));
    foreach (classes[i]) begin
      sources.delete();
      sources.push_back({3'($urandom), 3'(bank ^ classes[i] ^ port)});
      while (sources.size() < 3) begin
        source = $urandom_range(SOURCES - 1);
        duplicate = 0;
        foreach (sources[k]) if (sources[k] == source) duplicate = 1;
        if (!duplicate) sources.push_back(source);
      end
      foreach (sources[k]) begin
        setting = new();
        setting.voq = voq_id(port, classes[i], sources[k]);
        setting.status = $urandom_range(STATUS_FAST, STATUS_SLOW);
        setting.weight = $urandom_range(15);
        settings.push_back(setting);
      end
    end
  endfunction

  // Applies a still set-up with the scheduler disabled, then tracks each listed port from a
  // state of unknown pointers and WRR turn.
  task automatic start_still_phase(voq_setting settings[$], int ports[$], logic [31:0] wrr_values[$]);
    int addresses[$];
    logic [31:0] values[$];
    port_model start;
    set_control(0);
    foreach (ports[i]) begin
      addresses.push_back(REG_WRR + ports[i]);
      values.push_back(wrr_values[i]);
    end
    foreach (settings[i])
      if (settings[i].weight != flow_weight[settings[i].voq]) begin
        addresses.push_back(REG_FLOW + settings[i].voq);
        values.push_back(settings[i].weight);
      end
    config_writes(addresses, values);
    foreach (settings[i]) queue_status(settings[i].voq, settings[i].status);
    fab_cycles(settings.size() + 20);
    expect_counter(REG_STATUS_CNT, status_hi, status_hi, "STATUS_CNT before a still phase");

    foreach (ports[i]) begin
      start = new(ports[i]);
      start.set_wrr(regs.wrr[ports[i]]);
      for (int c = 0; c < CLASSES; c++)
        for (int s = 0; s < SOURCES; s++) begin
          start.set_status(c, s, voq_status[voq_id(ports[i], c, s)]);
          start.set_weight(c, s, flow_weight[voq_id(ports[i], c, s)]);
        end
      trackers[ports[i]] = new(start);
      if (trace_port == ports[i]) begin
        $display("trace port %0d WRR %06h", ports[i], regs.wrr[ports[i]]);
        for (int v = voq_id(ports[i], 0, 0); v < voq_id(ports[i] + 1, 0, 0); v++)
          if (voq_status[v] != STATUS_EMPTY)
            $display("trace VOQ %04h class %0d source %0d status %0d weight %0d", v, voq_class(v),
                     voq_source(v), voq_status[v], flow_weight[v]);
      end
    end
    set_control(1);
  endtask

  // waits until every tracked port that is not stopped has seen count more credits
  task automatic run_tracked(int count, real limit_ns);
    longint target[PORTS];
    real start;
    bit done;
    foreach (trackers[p]) target[p] = trackers[p] == null ? 0 : trackers[p].matched + count;
    start = $realtime;
    forever begin
      done = 1;
      foreach (trackers[p])
        if (trackers[p] != null && !regs.port_stop[p] && trackers[p].matched < target[p]) done = 0;
      if (done) return;
      if ($realtime - start > limit_ns) begin
        foreach (trackers[p])
          if (trackers[p] != null && !regs.port_stop[p] && trackers[p].matched < target[p])
            fail($sformatf("port %0d: %0d of %0d tracked credits in %0.0f ns", p,
                           trackers[p].matched - (target[p] - count), count, limit_ns));
        return;
      end
      fab_cycles(16);
    end
  endtask

  function automatic void stop_tracking();
    foreach (trackers[p]) trackers[p] = null;
  endfunction

  // Stops the scheduler and lets the picks in flight reach the link, so that every tracker
  // stands where the hardware stands
  task automatic pause_tracked();
    set_control(0);
    fab_cycles(STALE_READY_CYCLES);
  endtask

  // Changes the set-up of ports with no pick in flight. The trackers keep their pointers, WRR
  // turns and deficits across the change.
  task automatic restate_tracked(voq_setting settings[$]);
    int addresses[$];
    logic [31:0] values[$];
    port_tracker tracker;
    foreach (settings[i]) begin
      tracker = trackers[voq_port(settings[i].voq)];
      if (tracker != null)
        foreach (tracker.candidates[c]) begin
          tracker.candidates[c].set_status(voq_class(settings[i].voq), voq_source(settings[i].voq), settings[i].status);
          tracker.candidates[c].set_weight(voq_class(settings[i].voq), voq_source(settings[i].voq), settings[i].weight);
        end
      if (settings[i].weight != flow_weight[settings[i].voq]) begin
        addresses.push_back(REG_FLOW + settings[i].voq);
        values.push_back(settings[i].weight);
      end
    end
    config_writes(addresses, values);
    tracked_change = 1;
    foreach (settings[i]) queue_status(settings[i].voq, settings[i].status);
    wait (send_queue.size() == 0);
    fab_cycles(20);
    tracked_change = 0;
    expect_counter(REG_STATUS_CNT, status_hi, status_hi, "STATUS_CNT before a tracked change");
  endtask

  // Changes the set-up of paused ports and restarts the scheduler
  task automatic resume_tracked(voq_setting settings[$]);
    restate_tracked(settings);
    set_control(1);
  endtask

  // source that a port's next pick in a class will take, or -1 while the tracker cannot tell
  function automatic int next_source(int port, int class_index);
    port_model model;
    int source;
    if (trackers[port] == null || trackers[port].candidates.size() != 1) return -1;
    model = trackers[port].candidates[0];
    source = model.pointer[class_index];
    if (source == UNKNOWN) return -1;
    for (int step = 0; step < SOURCES; step++) begin
      if (model.status[class_index][source] != STATUS_EMPTY) return source;
      source = (source + 1) % SOURCES;
    end
    return -1;
  endfunction

  // clears every VOQ the bench holds active, with the scheduler disabled
  task automatic clear_all_voqs();
    foreach (voq_status[v])
      if (voq_status[v] != STATUS_EMPTY || voq_uncertain[v]) queue_status(v, STATUS_EMPTY);
    wait (send_queue.size() == 0);
    fab_cycles(STALE_READY_CYCLES + 50);
  endtask

  // ------------------------------------------------------------------
  // Vectors from tests/cases, written by gen_cases.py with zlib

  localparam int VECTOR_LINES = 1024;
  localparam logic [3:0] LINE_UNREAD = 4'hE;
  typedef logic [67:0] vector_line_t;

  task automatic read_vectors(string path, ref vector_line_t lines[VECTOR_LINES]);
    foreach (lines[i]) lines[i] = {LINE_UNREAD, 64'h0};
    $readmemh(path, lines);
  endtask

  // the model's CRC-32 against zlib
  task automatic check_crc_vectors();
    vector_line_t lines[VECTOR_LINES];
    logic [7:0] bytes[$];
    logic [63:0] words[$];
    int index;
    int count;
    int checked;
    logic [31:0] crc;
    read_vectors("tests/cases/crc_vectors.hex", lines);
    index = 0;
    checked = 0;
    while (lines[index][67:64] != 4'hF) begin
      if (index >= VECTOR_LINES - 1 || !(lines[index][67:64] inside {4'h8, 4'h9})) begin
        fail($sformatf("CRC vectors unreadable at line %0d", index));
        return;
      end
      count = lines[index][63:0];
      bytes.delete();
      words.delete();
      if (lines[index][67:64] == 4'h8) begin
        for (int i = 0; i < (count + 7) / 8; i++)
          for (int b = 0; b < 8; b++) bytes.push_back(lines[index + 1 + i][8 * b +: 8]);
        while (bytes.size() > count) void'(bytes.pop_back());
        crc = crc32_bytes(bytes);
        index += 1 + (count + 7) / 8;
      end else begin
        for (int i = 0; i < count; i++) words.push_back(lines[index + 1 + i][63:0]);
        crc = crc32_words(words);
        index += 1 + count;
      end
      if (lines[index][67:64] != 4'hB) begin
        fail($sformatf("CRC vectors: no CRC line at %0d", index));
        return;
      end
      if (crc != lines[index][31:0])
        fail($sformatf("model CRC %08h, zlib %08h for vector at line %0d", crc, lines[index][31:0], index));
      checked++;
      index++;
    end
    if (checked == 0) fail("no CRC vectors checked");
  endtask

  `include "fvs_tb_tests.svh"

  // ------------------------------------------------------------------
  // Run

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "config": test_config();
      "schedule": test_schedule();
      "turns": test_turns();
      "paced": test_paced();
      "hazard": test_hazard();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "reset_phase": test_reset_phase();
      "port_stop": test_port_stop();
      "wrr_lower": test_wrr_lower();
      "one_bank": test_one_bank();
      "starve": test_starve();
      "merge_load": test_merge_load();
      "same_row": test_same_row();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_list(string text, ref string items[$]);
    int start;
    items.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ":") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // +test=A:B runs the tests in turn and +seed=S:T runs that list once for each seed. Only the
  // first seed of a list repeats a run of its own, since the later ones start at another phase
  // of the two clocks.
  initial begin
    string seed_text;
    string seed_items[$];
    string test_items[$];
    int seeds[$];
    int errors_before;
    real limit_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("trace_port=%d", trace_port));
    seed_text = "1";
    void'($value$plusargs("seed=%s", seed_text));
    split_list(test_name, test_items);
    split_list(seed_text, seed_items);

    // A seed of 0 asks Verilator for a random one, so 0 is refused
    foreach (seed_items[i]) begin
      seeds.push_back(seed_items[i].atoi());
      if (seeds[i] <= 0) begin
        $display("BENCH FAIL +seed=%s: every seed must be a positive number", seed_text);
        $finish;
      end
    end
    bench_seed = seeds[0];

    limit_us = 200.0 * seeds.size() * test_items.size();
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, limit_us);
        $finish;
      end
    join_none

    foreach (seeds[s]) begin
      bench_seed = seeds[s];
      $display("seed %0d", bench_seed);
      seed_process(0);
      void'($urandom(bench_seed));
      probe_number = 0;
      if (s == 0) check_crc_vectors();
      foreach (test_items[t]) begin
        errors_before = errors;
        run_test(test_items[t]);
        if (seeds.size() * test_items.size() > 1)
          $display("test %s seed %0d: %0d errors", test_items[t], bench_seed, errors - errors_before);
      end
    end

    fab_cycles(50);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
