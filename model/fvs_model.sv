// Reference model of the Fosston-VCS interface specification

package fvs_model;

  // link formats
  localparam logic [47:0] HEADER_DEST = 48'h0022_680D_9248;
  localparam logic [15:0] HEADER_PROTOCOL = 16'h0800;
  localparam logic [63:0] HEADER_WORD = {HEADER_DEST, HEADER_PROTOCOL};
  localparam int MAX_COMMANDS = 8;

  localparam int OP_NOP = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_NOP3 = 3;

  localparam logic [1:0] TYPE_CREDIT = 2'b01;
  localparam logic [1:0] TYPE_RESPONSE = 2'b10;

  localparam int STATUS_EMPTY = 0;
  localparam int STATUS_SLOW = 1;
  localparam int STATUS_NORMAL = 2;
  localparam int STATUS_FAST = 3;

  localparam int PORTS = 16;
  localparam int CLASSES = 8;
  localparam int WRR_CLASSES = 6;
  localparam int SOURCES = 64;
  localparam int VOQS = PORTS * CLASSES * SOURCES;

  // register map
  localparam int REG_ID = 'h0000;
  localparam int REG_CONTROL = 'h0001;
  localparam int REG_PORT_STOP = 'h0002;
  localparam int REG_PACE = 'h0010;
  localparam int REG_WRR = 'h0020;
  localparam int REG_STATUS_CNT = 'h0040;
  localparam int REG_PKT_GOOD = 'h0041;
  localparam int REG_PKT_CRC = 'h0042;
  localparam int REG_PKT_FRAME = 'h0043;
  localparam int REG_PKT_FOREIGN = 'h0044;
  localparam int REG_RX_DROP = 'h0045;
  localparam int REG_CREDIT_CNT = 'h0046;
  localparam int REG_PICK_CNT = 'h0047;
  localparam int REG_RMW_CNT = 'h0048;
  localparam int REG_FLOW = 'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4656_5301;

  localparam int CREDIT_COST = 16;
  localparam int DEFICIT_MAX = 527;
  localparam int PACE_RATE_PORT = 1778;
  localparam int PACE_ONE = 65536;
  localparam int BUCKET_CREDITS = 2;

  // Credits of a newly stopped port that can still reach the link after the response of a
  // PORT_STOP read that follows the write: the one pick the port may have in flight
  localparam int STOP_CREDITS_AFTER_READ = 1;

  // reset and timing rules, in clk_fab cycles unless named in ns
  localparam int RESET_MIN_FAB_CYCLES = 128;
  localparam int CORE_RESET_FALL_CYCLES = 10;
  localparam real CORE_RESET_RISE_NS = 400.0;
  localparam int CORE_INIT_CYCLES = 256;  // clk_core cycles of memory clearing
  localparam int FAB_RESET_FALL_CYCLES = 4;
  localparam int FAB_RESET_RISE_CYCLES = 32;
  localparam int CREDIT_FIFO_ENTRIES = 16;

  typedef struct packed {
    logic sof;
    logic eof;
    logic [63:0] data;
  } link_word_t;

  // VOQ fields
  function automatic int voq_id(int port, int class_index, int source);
    return (port << 9) | (class_index << 6) | source;
  endfunction

  function automatic int voq_port(int voq);
    return (voq >> 9) & 15;
  endfunction

  function automatic int voq_class(int voq);
    return (voq >> 6) & 7;
  endfunction

  function automatic int voq_source(int voq);
    return voq & 63;
  endfunction

  function automatic int status_factor(int status);
    case (status)
      STATUS_SLOW: return 8;
      STATUS_NORMAL: return 16;
      STATUS_FAST: return 32;
      default: return 0;
    endcase
  endfunction

  function automatic int quantum(int weight, int status);
    return (weight + 1) * status_factor(status);
  endfunction

  // CRC-32 as the Ethernet frame check sequence
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    return next;
  endfunction

  function automatic logic [31:0] crc32_bytes(logic [7:0] bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i])
      crc = crc32_step(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_words(logic [63:0] words[$]);
    logic [7:0] bytes[$];
    foreach (words[i])
      for (int byte_index = 0; byte_index < 8; byte_index++)
        bytes.push_back(words[i][8*byte_index +: 8]);
    return crc32_bytes(bytes);
  endfunction

  // words of the status link
  function automatic logic [63:0] status_word(int voq, int status);
    logic [63:0] word;
    word = '0;
    word[12:0] = voq[12:0];
    word[17:16] = status[1:0];
    return word;
  endfunction

  function automatic logic [63:0] command_word(int opcode, int address, logic [31:0] data);
    logic [63:0] word;
    word = '0;
    word[61:60] = opcode[1:0];
    word[47:32] = address[15:0];
    word[31:0] = data;
    return word;
  endfunction

  // Header and commands, then the CRC word over them. Bits [61:32] of the CRC word are
  // ignored by the block, so callers may fill them.
  function automatic void seal_packet(ref logic [63:0] body[$], output link_word_t packet[$],
                                      input logic [31:0] crc_flip = 0,
                                      input logic [29:0] crc_high = 0);
    logic [63:0] crc_word;
    packet.delete();
    crc_word = {2'b00, crc_high, crc32_words(body) ^ crc_flip};
    foreach (body[i])
      packet.push_back('{sof: (i == 0), eof: 1'b0, data: body[i]});
    packet.push_back('{sof: 1'b0, eof: 1'b1, data: crc_word});
  endfunction

  function automatic logic [63:0] credit_message(int voq);
    return {TYPE_CREDIT, 49'h0, voq[12:0]};
  endfunction

  function automatic logic [63:0] response_message(int address, logic [31:0] data);
    return {TYPE_RESPONSE, 14'h0, address[15:0], data};
  endfunction

  // field masks of readable registers: bits the specification defines
  function automatic logic [31:0] register_mask(int address);
    if (address == REG_CONTROL) return 32'h0000_0001;
    if (address == REG_PORT_STOP) return 32'h0000_FFFF;
    if (address >= REG_PACE && address < REG_PACE + PORTS) return 32'h0001_FFFF;
    if (address >= REG_WRR && address < REG_WRR + PORTS) return 32'h00FF_FFFF;
    if (address == REG_RX_DROP) return 32'h0000_FFFF;
    if (address >= REG_FLOW && address < REG_FLOW + VOQS) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit register_listed(int address);
    if (address == REG_ID || address == REG_CONTROL || address == REG_PORT_STOP) return 1;
    if (address >= REG_PACE && address < REG_PACE + PORTS) return 1;
    if (address >= REG_WRR && address < REG_WRR + PORTS) return 1;
    if (address >= REG_STATUS_CNT && address <= REG_RMW_CNT) return 1;
    if (address >= REG_FLOW && address < REG_FLOW + VOQS) return 1;
    return 0;
  endfunction

  // Registers as seen while no pick runs. Counters and FLOW are left to the bench.
  class register_model;
    logic [31:0] control;
    logic [15:0] port_stop;
    logic [31:0] pace[PORTS];
    logic [31:0] wrr[PORTS];

    function new();
      clear();
    endfunction

    function void clear();
      control = 32'h1;
      port_stop = 0;
      foreach (pace[i]) pace[i] = 0;
      foreach (wrr[i]) wrr[i] = 0;
    endfunction

    function void write(int address, logic [31:0] data);
      if (address == REG_CONTROL) control = data & register_mask(address);
      else if (address == REG_PORT_STOP) port_stop = data[15:0];
      else if (address >= REG_PACE && address < REG_PACE + PORTS)
        pace[address - REG_PACE] = data & register_mask(address);
      else if (address >= REG_WRR && address < REG_WRR + PORTS)
        wrr[address - REG_WRR] = data & register_mask(address);
    endfunction

    // returns 0 for registers whose value the bench must judge itself
    function bit read(int address, output logic [31:0] data);
      data = 0;
      if (address == REG_ID) data = ID_VALUE;
      else if (address == REG_CONTROL) data = control;
      else if (address == REG_PORT_STOP) data = {16'h0, port_stop};
      else if (address >= REG_PACE && address < REG_PACE + PORTS) data = pace[address - REG_PACE];
      else if (address >= REG_WRR && address < REG_WRR + PORTS) data = wrr[address - REG_WRR];
      else if (register_listed(address)) return 0;
      return 1;
    endfunction

    // whether the port round robin can take the port once the port is otherwise eligible
    function bit serves(int port);
      return control[0] && !port_stop[port];
    endfunction
  endclass

  // Port eligibility in the port round robin. The bucket is in units of 1/65,536 credit and is
  // read only while the port is paced.
  function automatic bit port_eligible(bit active, bit in_flight, bit stopped, bit paced,
                                       longint bucket);
    return active && !in_flight && !stopped && (!paced || bucket >= PACE_ONE);
  endfunction

  // Token bucket of a port. It fills while the port is paced, stopped or not, and stops at
  // BUCKET_CREDITS.
  class bucket_model;
    longint level;

    function new();
      level = 0;
    endfunction

    function void fill(longint core_cycles, logic [31:0] pace);
      if (!pace[16]) return;
      level += core_cycles * pace[15:0];
      if (level > longint'(BUCKET_CREDITS) * PACE_ONE) level = longint'(BUCKET_CREDITS) * PACE_ONE;
    endfunction

    function int stored();
      return int'(level / PACE_ONE);
    endfunction
  endclass

  // Most credits a paced port can send in a window of core cycles that starts with the given
  // bucket and no pick in flight
  function automatic longint paced_credits_max(longint bucket, int rate, longint core_cycles);
    return (bucket + longint'(rate) * core_cycles) / PACE_ONE;
  endfunction

  // Receiver framing, word by word as transferred
  localparam int WORD_STATUS = 0;
  localparam int WORD_PACKET = 1;
  localparam int WORD_DROPPED = 2;

  localparam int VERDICT_NONE = 0;
  localparam int VERDICT_GOOD = 1;
  localparam int VERDICT_CRC = 2;
  localparam int VERDICT_FRAME = 3;
  localparam int VERDICT_FOREIGN = 4;

  class packet_result;
    int verdict;
    bit void_by_reset;
    logic [63:0] words[$];
  endclass

  class link_framer;
    bit in_packet;
    bit resync;
    bit open_void;
    logic [63:0] open_words[$];

    function new();
      in_packet = 0;
      resync = 0;
      open_void = 0;
    endfunction

    // After rst_fab_n the receiver cannot know where the sender was
    function void reset_fab();
      in_packet = 0;
      resync = 1;
      open_void = 0;
      open_words.delete();
    endfunction

    // After rst_core_n the framing goes on, and the open packet is never applied. Its end is
    // counted only as a framing error.
    function void reset_core();
      if (in_packet) open_void = 1;
    endfunction

    function packet_result close(int verdict);
      packet_result result;
      result = new();
      result.verdict = verdict;
      result.void_by_reset = open_void;
      result.words = open_words;
      in_packet = 0;
      open_void = 0;
      open_words.delete();
      return result;
    endfunction

    // reserved bits [63:62] count as 0 in the header match and the CRC
    function int judge(logic [63:0] crc_word);
      logic [63:0] covered[$];
      if (open_words.size() - 1 > MAX_COMMANDS) return VERDICT_FRAME;
      if (open_words[0][61:0] != HEADER_WORD[61:0]) return VERDICT_FOREIGN;
      foreach (open_words[i]) covered.push_back({2'b00, open_words[i][61:0]});
      if (crc32_words(covered) != crc_word[31:0]) return VERDICT_CRC;
      return VERDICT_GOOD;
    endfunction

    // Classifies one transferred word. Closed packets are appended to done.
    function int accept(bit sof, bit eof, logic [63:0] data, ref packet_result done[$]);
      if (sof) begin
        resync = 0;
        if (in_packet) done.push_back(close(VERDICT_FRAME));
        if (eof) begin
          in_packet = 1;
          open_words.push_back(data);
          done.push_back(close(VERDICT_FRAME));
        end else begin
          in_packet = 1;
          open_words.push_back(data);
        end
        return WORD_PACKET;
      end

      if (resync) begin
        if (eof) resync = 0;
        return WORD_DROPPED;
      end

      if (!in_packet) return eof ? WORD_DROPPED : WORD_STATUS;

      if (eof) done.push_back(close(judge(data)));
      else open_words.push_back(data);
      return WORD_PACKET;
    endfunction
  endclass

  // One port's scheduler: classes by strict priority and WRR, sources by DRR.
  // A pointer or WRR turn of -1 is unknown; a pick that needs it forks into one copy for
  // each value that can matter, and the tracker below keeps the copies that match the link.
  localparam int PICK_NO_CREDIT = -1;
  localparam int PICK_NONE = -2;
  localparam int PICK_FORK = -3;
  localparam int UNKNOWN = -1;

  class port_model;
    int port;
    int status[CLASSES][SOURCES];
    int weight[CLASSES][SOURCES];
    int deficit[CLASSES][SOURCES];
    int pointer[CLASSES];
    int wrr_weight[WRR_CLASSES];
    int wrr_class;
    int wrr_count;
    bit wrr_ended;
    longint picks;
    longint credits;

    function new(int port_index);
      port = port_index;
      foreach (status[c, s]) begin
        status[c][s] = STATUS_EMPTY;
        weight[c][s] = 0;
        deficit[c][s] = 0;
      end
      foreach (pointer[c]) pointer[c] = UNKNOWN;
      foreach (wrr_weight[c]) wrr_weight[c] = 0;
      wrr_class = UNKNOWN;
      wrr_count = 0;
      wrr_ended = 0;
      picks = 0;
      credits = 0;
    endfunction

    function port_model copy();
      port_model other;
      other = new(port);
      other.status = status;
      other.weight = weight;
      other.deficit = deficit;
      other.pointer = pointer;
      other.wrr_weight = wrr_weight;
      other.wrr_class = wrr_class;
      other.wrr_count = wrr_count;
      other.wrr_ended = wrr_ended;
      other.picks = picks;
      other.credits = credits;
      return other;
    endfunction

    function bit same_state(port_model other);
      if (wrr_class != other.wrr_class || wrr_count != other.wrr_count || wrr_ended != other.wrr_ended) return 0;
      if (pointer != other.pointer) return 0;
      if (deficit != other.deficit) return 0;
      return 1;
    endfunction

    function void set_status(int class_index, int source, int value);
      status[class_index][source] = value;
      if (value == STATUS_EMPTY) deficit[class_index][source] = 0;
    endfunction

    function void set_weight(int class_index, int source, int value);
      weight[class_index][source] = value & 15;
    endfunction

    function void set_wrr(logic [31:0] value);
      for (int c = 0; c < WRR_CLASSES; c++) wrr_weight[c] = value[4*c +: 4];
    endfunction

    function bit class_active(int class_index);
      for (int s = 0; s < SOURCES; s++)
        if (status[class_index][s] != STATUS_EMPTY) return 1;
      return 0;
    endfunction

    function bit port_active();
      for (int c = 0; c < CLASSES; c++)
        if (class_active(c)) return 1;
      return 0;
    endfunction

    // class of the next pick and whether it starts a new WRR turn; -1 when the turn is unknown
    function int next_class(output bit new_turn);
      int next;
      new_turn = 0;
      if (class_active(7)) return 7;
      if (class_active(6)) return 6;
      if (wrr_class == UNKNOWN) return UNKNOWN;
      if (class_active(wrr_class) && !wrr_ended) return wrr_class;
      next = wrr_class;
      for (int step = 0; step < WRR_CLASSES; step++) begin
        next = (next == 0) ? WRR_CLASSES - 1 : next - 1;
        if (class_active(next)) break;
      end
      new_turn = 1;
      return next;
    endfunction

    // One pick: the VOQ of its credit, PICK_NO_CREDIT, PICK_NONE with nothing active, or
    // PICK_FORK with the resolved copies in forked.
    function int pick(ref port_model forked[$]);
      int class_index;
      int source;
      int gain;
      bit credit;
      bit new_turn;
      port_model other;
      if (!port_active()) return PICK_NONE;

      class_index = next_class(new_turn);
      if (class_index == UNKNOWN) begin
        for (int c = 0; c < WRR_CLASSES; c++)
          if (class_active(c))
            for (int count = 0; count <= wrr_weight[c]; count++) begin
              other = copy();
              other.wrr_class = c;
              other.wrr_count = count;
              forked.push_back(other);
            end
        return PICK_FORK;
      end

      if (pointer[class_index] == UNKNOWN) begin
        for (int s = 0; s < SOURCES; s++)
          if (status[class_index][s] != STATUS_EMPTY) begin
            other = copy();
            other.pointer[class_index] = s;
            forked.push_back(other);
          end
        return PICK_FORK;
      end

      // class turn
      if (class_index < WRR_CLASSES) begin
        if (new_turn) begin
          wrr_class = class_index;
          wrr_count = 0;
        end
        // A weight lowered inside a turn ends the turn at this pick, and one raised after the
        // last pick of a turn does not reopen it
        wrr_ended = wrr_count >= wrr_weight[class_index];
        wrr_count++;
      end

      // first active source at or after the pointer
      source = pointer[class_index];
      for (int step = 0; step < SOURCES; step++) begin
        if (status[class_index][source] != STATUS_EMPTY) break;
        source = (source + 1) % SOURCES;
      end
      picks++;

      // deficit update
      gain = quantum(weight[class_index][source], status[class_index][source]);
      if (deficit[class_index][source] < CREDIT_COST) deficit[class_index][source] += gain;
      credit = deficit[class_index][source] >= CREDIT_COST;
      if (credit) deficit[class_index][source] -= CREDIT_COST;
      if (deficit[class_index][source] < CREDIT_COST) pointer[class_index] = (source + 1) % SOURCES;
      if (!credit) return PICK_NO_CREDIT;
      credits++;
      return voq_id(port, class_index, source);
    endfunction
  endclass

  // Next credit of a model, over every fork; each result model stands just after its credit
  function automatic void predict_credit(port_model start, ref port_model models[$],
                                         ref int voqs[$]);
    port_model work[$];
    port_model current;
    port_model forked[$];
    int result;
    work.push_back(start.copy());
    while (work.size() > 0) begin
      current = work.pop_front();
      for (int attempt = 0; attempt < 4 * CLASSES * SOURCES; attempt++) begin
        forked.delete();
        result = current.pick(forked);
        if (result == PICK_FORK) begin
          foreach (forked[i]) work.push_back(forked[i]);
          break;
        end
        if (result == PICK_NONE) break;
        if (result >= 0) begin
          models.push_back(current);
          voqs.push_back(result);
          break;
        end
      end
    end
  endfunction

  // Set of port states that agree with every credit seen so far
  class port_tracker;
    int port;
    port_model candidates[$];
    longint matched;
    int candidate_limit;

    function new(port_model start);
      port = start.port;
      candidates.delete();
      candidates.push_back(start.copy());
      matched = 0;
      candidate_limit = 3000;
    endfunction

    function void keep_distinct(ref port_model models[$]);
      port_model kept[$];
      bit seen;
      foreach (models[i]) begin
        seen = 0;
        foreach (kept[k])
          if (kept[k].same_state(models[i])) begin
            seen = 1;
            break;
          end
        if (!seen) kept.push_back(models[i]);
      end
      models = kept;
    endfunction

    // Returns an empty string when the credit is one that some candidate predicts
    function string observe(int voq);
      port_model next[$];
      port_model predicted[$];
      int voqs[$];
      string expected;
      expected = "";
      foreach (candidates[i]) begin
        predicted.delete();
        voqs.delete();
        predict_credit(candidates[i], predicted, voqs);
        foreach (voqs[k]) begin
          if (voqs[k] == voq) next.push_back(predicted[k]);
          else if (expected.len() < 60) expected = {expected, $sformatf(" %04h", voqs[k])};
        end
      end
      if (next.size() == 0)
        return $sformatf("port %0d credit %0d: VOQ %04h, model expects one of%s", port, matched,
                         voq, expected);
      keep_distinct(next);
      if (next.size() > candidate_limit)
        return $sformatf("port %0d: %0d candidate states, tracker cannot follow", port,
                         next.size());
      candidates = next;
      matched++;
      return "";
    endfunction

    // Credits lost in a reset: the next credit seen may be up to count credits further on
    function void allow_skips(int count);
      port_model frontier[$];
      port_model all[$];
      port_model predicted[$];
      int voqs[$];
      all = candidates;
      frontier = candidates;
      for (int step = 0; step < count; step++) begin
        predicted.delete();
        voqs.delete();
        foreach (frontier[i]) predict_credit(frontier[i], predicted, voqs);
        keep_distinct(predicted);
        frontier = predicted;
        foreach (predicted[i]) all.push_back(predicted[i]);
      end
      keep_distinct(all);
      candidates = all;
    endfunction
  endclass

  // DRR share of two VOQs that stayed active in one class: credits x 16 / quantum counts
  // visits, which differ by at most one between the two, and each count is off by at most
  // 16 / quantum from the deficit left at either end of the window.
  function automatic bit share_within(longint credits_a, int quantum_a, longint credits_b,
                                      int quantum_b, int slack_credits);
    real visits_a;
    real visits_b;
    real limit;
    visits_a = real'(credits_a) * CREDIT_COST / quantum_a;
    visits_b = real'(credits_b) * CREDIT_COST / quantum_b;
    limit = 1.0 + real'(CREDIT_COST) / quantum_a + real'(CREDIT_COST) / quantum_b
            + real'(slack_credits) * CREDIT_COST / (quantum_a < quantum_b ? quantum_a : quantum_b);
    return (visits_a - visits_b <= limit) && (visits_b - visits_a <= limit);
  endfunction

endpackage
