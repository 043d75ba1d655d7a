// Status link receiver on clk_fab.
// The link is registered first, then every accepted word is classified by its tags and the
// framing state (outside, inside or resync) and becomes at most one status FIFO entry with a
// tag in bits [63:62]. Inside a packet we run the CRC-32 over the header and command words one
// word per cycle, and the end entry carries the packet's verdict. Words dropped while
// resynchronizing, and stray ends, are counted in a Gray-coded RX_DROP for the core.
module fvs_rx (
  input  logic        clk,
  input  logic        fab_reset,
  input  logic        fab_open,

  input  logic        stat_valid,
  input  logic        stat_sof,
  input  logic        stat_eof,
  // Bits [63:62] are reserved on the link and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] stat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        stat_ready,

  input  logic [6:0]  wr_free,
  output logic        wr_valid,
  output logic [63:0] wr_data,

  output logic [15:0] drop_count_gray
);

  localparam logic [1:0] TAG_STATUS = 2'b00;
  localparam logic [1:0] TAG_START = 2'b01;
  localparam logic [1:0] TAG_DATA = 2'b10;
  localparam logic [1:0] TAG_END = 2'b11;

  localparam logic [1:0] VERDICT_GOOD = 2'd0;
  localparam logic [1:0] VERDICT_CRC = 2'd1;
  localparam logic [1:0] VERDICT_FRAMING = 2'd2;
  localparam logic [1:0] VERDICT_FOREIGN = 2'd3;

  localparam logic [1:0] OUTSIDE = 2'd0;
  localparam logic [1:0] INSIDE = 2'd1;
  localparam logic [1:0] RESYNC = 2'd2;

  localparam logic [47:0] DESTINATION = 48'h0022_680D_9248;
  localparam logic [15:0] PROTOCOL = 16'h0800;
  localparam logic [3:0]  MAX_COMMANDS = 4'd8;

  // stat_ready is decided three cycles before the free count can show the words taken under
  // it, so four words (those three and the next one) must still fit
  localparam logic [6:0] READY_ROOM = 7'd4;

  // Link register
  logic        stat_ready_q;
  logic        transfer;
  logic        link_valid_q;
  logic        link_sof_q;
  logic        link_eof_q;
  logic [61:0] link_data_q;

  assign transfer = stat_valid & stat_ready_q;

  always_ff @(posedge clk) begin
    if (fab_reset) begin
      stat_ready_q <= 1'b0;
      link_valid_q <= 1'b0;
    end else begin
      stat_ready_q <= fab_open & (wr_free >= READY_ROOM);
      link_valid_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      link_sof_q <= stat_sof;
      link_eof_q <= stat_eof;
      link_data_q <= stat_data[61:0];
    end
  end

  assign stat_ready = stat_ready_q;

  // Word checks
  logic [1:0]  state_q;
  logic [31:0] crc_q;
  logic        header_q;
  logic [3:0]  count_q;
  logic        overlong_q;
  logic [63:0] word;
  logic        header_match;
  logic        crc_match;
  logic [1:0]  verdict;
  logic        in_packet;
  logic [31:0] crc_start;
  logic [31:0] crc_update;

  // The reserved bits [63:62] are not kept, they count as zero in the header match and the CRC
  assign word = {2'b00, link_data_q};
  assign header_match = (word[63:16] == DESTINATION) & (word[15:0] == PROTOCOL);
  assign crc_match = ~crc_q == link_data_q[31:0];
  assign in_packet = state_q == INSIDE;

  assign crc_start = link_sof_q ? 32'hFFFF_FFFF : crc_q;

  fvs_crc32 u_crc (
    .crc      (crc_start),
    .data     (word),
    .crc_next (crc_update)
  );

  always_comb begin
    if (overlong_q) begin
      verdict = VERDICT_FRAMING;
    end else if (!header_q) begin
      verdict = VERDICT_FOREIGN;
    end else if (!crc_match) begin
      verdict = VERDICT_CRC;
    end else begin
      verdict = VERDICT_GOOD;
    end
  end

  // Framing
  logic        entry_valid;
  logic [63:0] entry_data;
  logic [1:0]  state_next;
  logic        drop;
  logic        packet_start;
  logic        command;

  assign packet_start = link_valid_q & link_sof_q & !link_eof_q;
  assign command = link_valid_q & !link_sof_q & !link_eof_q & in_packet;

  always_comb begin
    entry_valid = 1'b0;
    entry_data = {TAG_STATUS, word[61:0]};
    state_next = state_q;
    drop = 1'b0;
    if (link_valid_q) begin
      if (link_sof_q & link_eof_q) begin
        entry_valid = 1'b1;
        entry_data = {TAG_END, 59'd0, in_packet, VERDICT_FRAMING};
        state_next = OUTSIDE;
      end else if (link_sof_q) begin
        entry_valid = 1'b1;
        entry_data = {TAG_START, 60'd0, in_packet, header_match};
        state_next = INSIDE;
      end else if (link_eof_q) begin
        entry_valid = in_packet;
        entry_data = {TAG_END, 59'd0, 1'b0, verdict};
        drop = !in_packet;
        state_next = OUTSIDE;
      end else if (in_packet) begin
        entry_valid = count_q != MAX_COMMANDS;
        entry_data = {TAG_DATA, word[61:0]};
      end else if (state_q == OUTSIDE) begin
        entry_valid = 1'b1;
      end else begin
        drop = 1'b1;
      end
    end
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (fab_reset) begin
      state_q <= RESYNC;
      header_q <= 1'b0;
      count_q <= '0;
      overlong_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (packet_start) begin
        header_q <= header_match;
        count_q <= '0;
        overlong_q <= 1'b0;
      end else if (command & (count_q == MAX_COMMANDS)) begin
        overlong_q <= 1'b1;
      end else if (command) begin
        count_q <= count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start | (command & (count_q != MAX_COMMANDS))) begin
      crc_q <= crc_update;
    end
  end

  // FIFO write
  logic        wr_valid_q;
  logic [63:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (fab_reset) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      wr_data_q <= entry_data;
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_data = wr_data_q;

  // RX_DROP
  logic [15:0] drop_count_q;
  logic [15:0] drop_count_next;
  logic [15:0] drop_count_gray_q;

  assign drop_count_next = drop_count_q + {15'd0, drop};

  always_ff @(posedge clk) begin
    if (fab_reset) begin
      drop_count_q <= '0;
      drop_count_gray_q <= '0;
    end else begin
      drop_count_q <= drop_count_next;
      drop_count_gray_q <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  assign drop_count_gray = drop_count_gray_q;

endmodule
