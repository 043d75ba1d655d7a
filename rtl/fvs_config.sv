// Config unit: packet buffer, command execution, register file and counters.
// Commands of the open packet are buffered and run only after an end entry with a good verdict
// and a matching header, in order and one at a time, while the update pipeline waits. A FLOW
// access goes through its bank queue, and a read first reserves a credit FIFO slot and then
// waits until its response has been merged, so responses leave in command order.
module fvs_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         entry_valid,
  input  logic [1:0]   entry_tag,
  // Command bits [59:48] are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [61:0]  entry_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         busy,

  output logic         control_enable,
  output logic [15:0]  port_stop,
  output logic [15:0]  pace_paced,
  output logic [255:0] pace_rate,
  output logic [383:0] wrr_weight,

  input  logic [31:0]  status_count,
  input  logic [15:0]  drop_count_gray,
  input  logic         pick_started,
  input  logic         credit_written,
  input  logic [7:0]   bank_operations,

  output logic         reserve_request,
  input  logic         reserve_grant,

  output logic         request_valid,
  output logic         request_read,
  output logic [12:0]  request_voq,
  output logic [3:0]   request_weight,
  input  logic         request_accepted,

  output logic         response_valid,
  output logic [15:0]  response_address,
  output logic [31:0]  response_data,
  input  logic         response_taken,
  input  logic         flow_read_done,

  output logic         idle
);

  localparam logic [1:0] TAG_START = 2'b01;
  localparam logic [1:0] TAG_DATA = 2'b10;
  localparam logic [1:0] TAG_END = 2'b11;

  localparam logic [1:0] VERDICT_GOOD = 2'd0;
  localparam logic [1:0] VERDICT_CRC = 2'd1;
  localparam logic [1:0] VERDICT_FRAMING = 2'd2;
  localparam logic [1:0] VERDICT_FOREIGN = 2'd3;

  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_READ = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_RESERVE,
    STATE_BANK,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  typedef struct packed {
    logic [1:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  state_t      state_q;
  logic [3:0]  index_q;
  logic        open_q;
  logic        match_q;
  logic [3:0]  command_count_q;
  command_t [7:0] buffer;
  command_t    command;
  logic        is_flow;
  logic        is_start;
  logic        is_data;
  logic        is_end;
  logic [1:0]  verdict;
  logic        execute;

  logic        control_q;
  logic [15:0] port_stop_q;
  logic [15:0][16:0] pace;
  logic [15:0][23:0] wrr;
  logic        register_write;

  logic [31:0] good_count_q;
  logic [31:0] crc_count_q;
  logic [31:0] frame_count_q;
  logic [31:0] foreign_count_q;
  logic [31:0] credit_count_q;
  logic [31:0] pick_count_q;
  logic [31:0] operation_count_q;
  logic [1:0]  frame_increment;
  logic [3:0]  operation_increment;
  logic        good_event_q;
  logic        crc_event_q;
  logic        foreign_event_q;
  logic [1:0]  frame_increment_q;
  logic        credit_event_q;
  logic        pick_event_q;
  logic [3:0]  operation_increment_q;
  logic [15:0] drop_count;
  logic [31:0] read_data;

  // Packet entries
  assign is_start = entry_valid & (entry_tag == TAG_START);
  assign is_data = entry_valid & (entry_tag == TAG_DATA);
  assign is_end = entry_valid & (entry_tag == TAG_END);
  assign verdict = entry_data[1:0];
  assign execute = is_end & open_q & match_q & (verdict == VERDICT_GOOD) & !flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      match_q <= 1'b0;
      command_count_q <= 4'd0;
    end else if (flush) begin
      open_q <= 1'b0;
    end else if (is_start) begin
      open_q <= 1'b1;
      match_q <= entry_data[0];
      command_count_q <= 4'd0;
    end else if (is_data & open_q & (command_count_q != 4'd8)) begin
      command_count_q <= command_count_q + 4'd1;
    end else if (is_end) begin
      open_q <= 1'b0;
    end
  end

  // Command buffer, one clock gate an entry
  for (genvar slot = 0; slot < 8; slot++) begin : gen_buffer
    logic     buffer_clk;
    command_t buffer_q;

    fvs_clock_gate u_gate (
      .clk         (clk),
      .enable      (is_data & open_q & (command_count_q == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q <= {entry_data[61:60], entry_data[47:32], entry_data[31:0]};
    end

    assign buffer[slot] = buffer_q;
  end

  // Execution
  assign command = buffer[index_q[2:0]];
  assign is_flow = command.address[15:13] == 3'b001;
  assign register_write = (state_q == STATE_DECODE) & !flush & (index_q != command_count_q)
                        & (command.opcode == OPCODE_WRITE) & !is_flow;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      index_q <= 4'd0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (execute) begin
            state_q <= STATE_DECODE;
            index_q <= 4'd0;
          end
        end
        STATE_DECODE: begin
          if (flush | (index_q == command_count_q)) begin
            state_q <= STATE_IDLE;
          end else if (command.opcode == OPCODE_READ) begin
            state_q <= STATE_RESERVE;
          end else if ((command.opcode == OPCODE_WRITE) & is_flow) begin
            state_q <= STATE_BANK;
          end else begin
            index_q <= index_q + 4'd1;
          end
        end
        STATE_RESERVE: begin
          if (flush) begin
            state_q <= STATE_IDLE;
          end else if (reserve_grant) begin
            state_q <= is_flow ? STATE_BANK : STATE_RESPOND;
          end
        end
        STATE_BANK: begin
          // A read holds a slot, so it goes on under flush and its response is dropped at the merge
          if (request_accepted) begin
            state_q <= request_read ? STATE_WAIT : STATE_DECODE;
            index_q <= request_read ? index_q : index_q + 4'd1;
          end else if (flush & !request_read) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_WAIT: begin
          if (flow_read_done) begin
            state_q <= STATE_DECODE;
            index_q <= index_q + 4'd1;
          end
        end
        STATE_RESPOND: begin
          if (response_taken) begin
            state_q <= STATE_DECODE;
            index_q <= index_q + 4'd1;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = state_q != STATE_IDLE;
  assign idle = state_q == STATE_IDLE;
  assign reserve_request = (state_q == STATE_RESERVE) & !flush;
  assign request_valid = state_q == STATE_BANK;
  assign request_read = command.opcode == OPCODE_READ;
  assign request_voq = command.address[12:0];
  assign request_weight = command.data[3:0];
  assign response_valid = state_q == STATE_RESPOND;

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      control_q <= 1'b1;
    end else if (register_write & (command.address == 16'h0001)) begin
      control_q <= command.data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_stop_q <= 16'd0;
    end else if (register_write & (command.address == 16'h0002)) begin
      port_stop_q <= command.data[15:0];
    end
  end

  for (genvar port = 0; port < 16; port++) begin : gen_port_register
    logic        pace_clk;
    logic        wrr_clk;
    logic [16:0] pace_q;
    logic [23:0] wrr_q;

    fvs_clock_gate u_pace_gate (
      .clk         (clk),
      .enable      (reset | (register_write & (command.address == 16'h0010 + 16'(port)))),
      .test_enable (scan_en),
      .gated_clk   (pace_clk)
    );

    always_ff @(posedge pace_clk) begin
      if (reset) begin
        pace_q <= 17'd0;
      end else begin
        pace_q <= command.data[16:0];
      end
    end

    fvs_clock_gate u_wrr_gate (
      .clk         (clk),
      .enable      (reset | (register_write & (command.address == 16'h0020 + 16'(port)))),
      .test_enable (scan_en),
      .gated_clk   (wrr_clk)
    );

    always_ff @(posedge wrr_clk) begin
      if (reset) begin
        wrr_q <= 24'd0;
      end else begin
        wrr_q <= command.data[23:0];
      end
    end

    assign pace[port] = pace_q;
    assign wrr[port] = wrr_q;
    assign pace_paced[port] = pace_q[16];
    assign pace_rate[16 * port +: 16] = pace_q[15:0];
    assign wrr_weight[24 * port +: 24] = wrr_q;
  end

  assign control_enable = control_q;
  assign port_stop = port_stop_q;

  // Packet counters. The core never saw the start of a packet that arrives with no packet open
  // (it was cut by a core reset), so only a framing verdict counts then: it is the one-word packet.
  assign frame_increment = {1'b0, is_start & open_q & !flush}
                         + {1'b0, is_end & !flush & (verdict == VERDICT_FRAMING)}
                         + {1'b0, is_end & !flush & open_q & entry_data[2]};

  always_comb begin
    operation_increment = 4'd0;
    for (int bank = 0; bank < 8; bank++) begin
      operation_increment = operation_increment + 4'(bank_operations[bank]);
    end
  end

  // Counters run one cycle behind their events to keep the event logic off the carry chains
  always_ff @(posedge clk) begin
    if (reset) begin
      good_event_q <= 1'b0;
      crc_event_q <= 1'b0;
      foreign_event_q <= 1'b0;
      frame_increment_q <= 2'd0;
      credit_event_q <= 1'b0;
      pick_event_q <= 1'b0;
      operation_increment_q <= 4'd0;
    end else begin
      good_event_q <= execute;
      crc_event_q <= is_end & open_q & !flush & (verdict == VERDICT_CRC);
      foreign_event_q <= is_end & open_q & !flush & ((verdict == VERDICT_FOREIGN) | ((verdict == VERDICT_GOOD) & !match_q));
      frame_increment_q <= frame_increment;
      credit_event_q <= credit_written;
      pick_event_q <= pick_started;
      operation_increment_q <= operation_increment;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      good_count_q <= 32'd0;
      crc_count_q <= 32'd0;
      frame_count_q <= 32'd0;
      foreign_count_q <= 32'd0;
      credit_count_q <= 32'd0;
      pick_count_q <= 32'd0;
      operation_count_q <= 32'd0;
    end else begin
      if (good_event_q) begin
        good_count_q <= good_count_q + 32'd1;
      end
      if (crc_event_q) begin
        crc_count_q <= crc_count_q + 32'd1;
      end
      if (foreign_event_q) begin
        foreign_count_q <= foreign_count_q + 32'd1;
      end
      if (credit_event_q) begin
        credit_count_q <= credit_count_q + 32'd1;
      end
      if (pick_event_q) begin
        pick_count_q <= pick_count_q + 32'd1;
      end
      frame_count_q <= frame_count_q + 32'(frame_increment_q);
      operation_count_q <= operation_count_q + 32'(operation_increment_q);
    end
  end

  // Register reads
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      drop_count[bit_index] = ^(drop_count_gray >> bit_index);
    end
  end

  always_comb begin
    read_data = 32'd0;
    case (command.address[15:4])
      12'h000: begin
        if (command.address[3:0] == 4'h0) begin
          read_data = 32'h4656_5301;
        end else if (command.address[3:0] == 4'h1) begin
          read_data = {31'd0, control_q};
        end else if (command.address[3:0] == 4'h2) begin
          read_data = {16'd0, port_stop_q};
        end
      end
      12'h001: read_data = {15'd0, pace[command.address[3:0]]};
      12'h002: read_data = {8'd0, wrr[command.address[3:0]]};
      12'h004: begin
        case (command.address[3:0])
          4'h0: read_data = status_count;
          4'h1: read_data = good_count_q;
          4'h2: read_data = crc_count_q;
          4'h3: read_data = frame_count_q;
          4'h4: read_data = foreign_count_q;
          4'h5: read_data = {16'd0, drop_count};
          4'h6: read_data = credit_count_q;
          4'h7: read_data = pick_count_q;
          4'h8: read_data = operation_count_q;
          default: read_data = 32'd0;
        endcase
      end
      default: read_data = 32'd0;
    endcase
  end

  // Response register, loaded when the slot is granted
  logic response_clk;

  fvs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (reserve_request & reserve_grant & !is_flow),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_address <= command.address;
    response_data <= read_data;
  end

  // Assertions
  no_entry_while_busy: assert property (@(posedge clk) disable iff (reset)
    entry_valid |-> !busy);

  read_done_only_when_waiting: assert property (@(posedge clk) disable iff (reset)
    flow_read_done |-> state_q == STATE_WAIT);

endmodule
