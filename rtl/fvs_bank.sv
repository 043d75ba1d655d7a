// Flow-state bank: a request queue in front of one single-port 256 x 64 macro, four VOQ states a row.
// Every request is a read-modify-write: read at t, macro data registered at t+1, update at t+2 and
// write-back at t+3, with writes taking the macro ahead of reads. At issue we compare the row with
// the two reads still in flight, so the update takes the modified-row register, the row written one
// cycle earlier or the macro data. Only the update itself, from the modified-row register back
// into it, has to close in one cycle.
module fvs_bank #(
  parameter int BANK_QUEUE_DEPTH = 4,
  parameter int BANK_INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        init_valid,
  input  logic [7:0]  init_address,

  input  logic        status_valid,
  input  logic [7:0]  status_row,
  input  logic [1:0]  status_slot,
  input  logic [1:0]  status_value,
  input  logic        pick_valid,
  input  logic [7:0]  pick_row,
  input  logic [1:0]  pick_slot,
  input  logic        config_valid,
  input  logic        config_read,
  input  logic [7:0]  config_row,
  input  logic [1:0]  config_slot,
  input  logic [3:0]  config_weight,
  output logic        room_one,
  output logic        room_two,

  output logic        result_valid,
  output logic        result_read,
  output logic        result_credit,
  output logic        result_stay,
  output logic [12:0] result_voq,
  output logic [15:0] result_state,
  input  logic        result_pop,

  output logic        operation_done,
  output logic        idle
);

  localparam int INDEX_WIDTH = (BANK_QUEUE_DEPTH > 4) ? 3 : ((BANK_QUEUE_DEPTH > 2) ? 2 : 1);
  localparam int COUNT_WIDTH = (BANK_QUEUE_DEPTH > 7) ? 4 : ((BANK_QUEUE_DEPTH > 3) ? 3 : 2);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(BANK_QUEUE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(BANK_QUEUE_DEPTH);
  localparam logic [2:0] BANK = 3'(BANK_INDEX);

  localparam logic [1:0] KIND_STATUS = 2'd0;
  localparam logic [1:0] KIND_PICK = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  // Queue entry: kind, row, slot, status or weight
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] row;
    logic [1:0] slot;
    logic [3:0] argument;
  } request_t;

  request_t [BANK_QUEUE_DEPTH-1:0] entries;
  logic [INDEX_WIDTH-1:0]   head_q;
  logic [INDEX_WIDTH-1:0]   tail_q;
  logic [COUNT_WIDTH-1:0]   count_q;

  request_t                 first_request;
  request_t                 second_request;
  logic                     first_valid;
  logic                     second_valid;
  logic [INDEX_WIDTH-1:0]   tail_plus_one;
  logic [INDEX_WIDTH-1:0]   tail_plus_two;
  logic [INDEX_WIDTH-1:0]   head_plus_one;
  request_t                 head_request;
  logic                     issue;

  logic                     stage1_valid_q;
  request_t                 stage1_request_q;
  logic                     stage1_forward_modified_q;
  logic                     stage1_forward_written_q;
  logic                     stage2_valid_q;
  request_t                 stage2_request_q;
  logic                     stage2_forward_modified_q;
  logic                     stage2_forward_written_q;
  logic [63:0]              macro_rdata;
  logic [63:0]              macro_data_q;
  logic                     stage3_valid_q;
  logic [7:0]               stage3_row_q;
  logic [63:0]              modified_row_q;
  logic [63:0]              written_row_q;

  logic                     macro_ce;
  logic                     macro_we;
  logic [7:0]               macro_address;
  logic [63:0]              macro_wdata;

  logic [63:0]              row_in;
  logic [15:0]              old_state;
  logic [1:0]               old_status;
  logic [3:0]               old_weight;
  logic [9:0]               old_deficit;
  logic [4:0]               weight_plus_one;
  logic [9:0]               quantum;
  logic [9:0]               topped;
  logic                     earns;
  logic [9:0]               remaining;
  logic [15:0]              new_state;
  logic                     new_credit;
  logic                     new_stay;
  logic [63:0]              new_row;

  logic [1:0]               result_count_q;
  logic [1:0]               result_head_q;
  logic [1:0]               result_head_plus_one;
  logic [1:0]               result_tail;
  logic                     result_push;
  logic [2:0]               results_ahead;

  typedef struct packed {
    logic        read;
    logic        credit;
    logic        stay;
    logic [7:0]  row;
    logic [1:0]  slot;
    logic [15:0] state;
  } result_t;

  result_t                  result_q [3];
  result_t                  result_head;

  // Arrivals: a status request goes ahead of a pick in the same cycle
  assign first_valid = status_valid | pick_valid | config_valid;
  assign second_valid = status_valid & pick_valid;

  always_comb begin
    second_request.kind = KIND_PICK;
    second_request.row = pick_row;
    second_request.slot = pick_slot;
    second_request.argument = 4'd0;
    if (status_valid) begin
      first_request.kind = KIND_STATUS;
      first_request.row = status_row;
      first_request.slot = status_slot;
      first_request.argument = {2'b00, status_value};
    end else if (pick_valid) begin
      first_request = second_request;
    end else begin
      first_request.kind = config_read ? KIND_READ : KIND_WRITE;
      first_request.row = config_row;
      first_request.slot = config_slot;
      first_request.argument = config_weight;
    end
  end

  assign room_one = count_q < DEPTH;
  assign room_two = count_q < DEPTH - 1'b1;

  // Queue pointers
  assign tail_plus_one = (tail_q == LAST_INDEX) ? '0 : tail_q + 1'b1;
  assign tail_plus_two = (tail_plus_one == LAST_INDEX) ? '0 : tail_plus_one + 1'b1;
  assign head_plus_one = (head_q == LAST_INDEX) ? '0 : head_q + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (issue) begin
        head_q <= head_plus_one;
      end
      if (second_valid) begin
        tail_q <= tail_plus_two;
      end else if (first_valid) begin
        tail_q <= tail_plus_one;
      end
      count_q <= count_q + COUNT_WIDTH'(first_valid) + COUNT_WIDTH'(second_valid) - COUNT_WIDTH'(issue);
    end
  end

  // Queue payloads, one clock gate an entry
  for (genvar index = 0; index < BANK_QUEUE_DEPTH; index++) begin : gen_entry
    logic     first_here;
    logic     second_here;
    logic     entry_clk;
    request_t entry_q;

    assign first_here = first_valid & (tail_q == INDEX_WIDTH'(index));
    assign second_here = second_valid & (tail_plus_one == INDEX_WIDTH'(index));

    fvs_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here | second_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= second_here ? second_request : first_request;
    end

    assign entries[index] = entry_q;
  end

  assign head_request = entries[head_q];

  // Issue: the write-back of a read three cycles ago takes the macro, and a request with a
  // result issues only while the result queue has room for every result already on its way.
  // Three result entries let three reads go out back to back ahead of their three write-backs,
  // so a stream of picks to one bank keeps the macro busy every cycle.
  assign results_ahead = {1'b0, result_count_q}
                       + {2'b00, stage1_valid_q & stage1_request_q.kind[0]}
                       + {2'b00, stage2_valid_q & stage2_request_q.kind[0]};
  assign issue = (count_q != '0) & !stage3_valid_q & (!head_request.kind[0] | (results_ahead < 3'd3));

  // Macro port
  assign macro_ce = init_valid | stage3_valid_q | issue;
  assign macro_we = init_valid | stage3_valid_q;
  assign macro_address = init_valid ? init_address : (stage3_valid_q ? stage3_row_q : head_request.row);
  assign macro_wdata = init_valid ? 64'd0 : modified_row_q;

  fvs_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // Read stage: remember which older read of the same row is still ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_request_q <= head_request;
      stage1_forward_modified_q <= stage1_valid_q & (stage1_request_q.row == head_request.row);
      stage1_forward_written_q <= stage2_valid_q & (stage2_request_q.row == head_request.row);
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid_q) begin
      stage2_request_q <= stage1_request_q;
      stage2_forward_modified_q <= stage1_forward_modified_q;
      stage2_forward_written_q <= stage1_forward_written_q;
    end
  end

  // Macro data register
  logic macro_data_clk;

  fvs_clock_gate u_macro_data_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (macro_data_clk)
  );

  always_ff @(posedge macro_data_clk) begin
    macro_data_q <= macro_rdata;
  end

  // Flow-state loop
  always_comb begin
    if (stage2_forward_modified_q) begin
      row_in = modified_row_q;
    end else if (stage2_forward_written_q) begin
      row_in = written_row_q;
    end else begin
      row_in = macro_data_q;
    end
  end

  assign old_state = row_in[16 * stage2_request_q.slot +: 16];
  assign old_status = old_state[15:14];
  assign old_weight = old_state[13:10];
  assign old_deficit = old_state[9:0];

  // Quantum is (weight + 1) times 8, 16 or 32
  assign weight_plus_one = {1'b0, old_weight} + 5'd1;

  always_comb begin
    case (old_status)
      2'd1:    quantum = {2'b00, weight_plus_one, 3'b000};
      2'd2:    quantum = {1'b0, weight_plus_one, 4'b0000};
      default: quantum = {weight_plus_one, 5'b00000};
    endcase
  end

  // The add only happens below 16, so the deficit stays under 528 and never saturates
  assign topped = (old_deficit[9:4] == 6'd0) ? old_deficit + quantum : old_deficit;
  assign earns = (old_status != 2'd0) & (topped[9:4] != 6'd0);
  assign remaining = earns ? topped - 10'd16 : topped;

  always_comb begin
    new_state = old_state;
    new_credit = 1'b0;
    new_stay = 1'b0;
    case (stage2_request_q.kind)
      KIND_STATUS: begin
        new_state[15:14] = stage2_request_q.argument[1:0];
        if (stage2_request_q.argument[1:0] == 2'd0) begin
          new_state[9:0] = 10'd0;
        end
      end
      KIND_PICK: begin
        if (old_status != 2'd0) begin
          new_state[9:0] = remaining;
        end
        new_credit = earns;
        new_stay = earns & (remaining[9:4] != 6'd0);
      end
      KIND_WRITE: begin
        new_state[13:10] = stage2_request_q.argument;
      end
      KIND_READ: begin
      end
    endcase
  end

  // Each slot is written under its own compare. Yosys turns a variable part-select write into a
  // shift by a negative amount, and Verilator misreads the Verilog that Yosys writes for it, so
  // the netlist simulations would lose every update to slots 1 to 3.
  always_comb begin
    new_row = row_in;
    for (int slot = 0; slot < 4; slot++) begin
      if (stage2_request_q.slot == 2'(slot)) begin
        new_row[16 * slot +: 16] = new_state;
      end
    end
  end

  // Write-back stage
  logic modified_row_clk;
  logic written_row_clk;

  fvs_clock_gate u_modified_row_gate (
    .clk         (clk),
    .enable      (stage2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (modified_row_clk)
  );

  always_ff @(posedge modified_row_clk) begin
    modified_row_q <= new_row;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid_q) begin
      stage3_row_q <= stage2_request_q.row;
    end
  end

  fvs_clock_gate u_written_row_gate (
    .clk         (clk),
    .enable      (stage3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (written_row_clk)
  );

  always_ff @(posedge written_row_clk) begin
    written_row_q <= modified_row_q;
  end

  // Result queue
  assign result_push = stage2_valid_q & stage2_request_q.kind[0];
  assign result_head_plus_one = (result_head_q == 2'd2) ? 2'd0 : result_head_q + 2'd1;

  always_comb begin
    case (result_count_q)
      2'd0:    result_tail = result_head_q;
      2'd1:    result_tail = result_head_plus_one;
      default: result_tail = (result_head_plus_one == 2'd2) ? 2'd0 : result_head_plus_one + 2'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_count_q <= 2'd0;
      result_head_q <= 2'd0;
    end else begin
      if (result_pop) begin
        result_head_q <= result_head_plus_one;
      end
      result_count_q <= result_count_q + 2'(result_push) - 2'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_q[result_tail].read <= stage2_request_q.kind[1];
      result_q[result_tail].credit <= new_credit;
      result_q[result_tail].stay <= new_stay;
      result_q[result_tail].row <= stage2_request_q.row;
      result_q[result_tail].slot <= stage2_request_q.slot;
      result_q[result_tail].state <= old_state;
    end
  end

  assign result_head = result_q[result_head_q];
  assign result_valid = result_count_q != 2'd0;
  assign result_read = result_head.read;
  assign result_credit = result_head.credit;
  assign result_stay = result_head.stay;
  assign result_state = result_head.state;
  assign result_voq = {result_head.row, result_head.slot, BANK ^ result_head.row[3:1] ^ result_head.row[6:4]};

  assign operation_done = stage3_valid_q;
  assign idle = (count_q == '0) & !stage1_valid_q & !stage2_valid_q & !stage3_valid_q & (result_count_q == 2'd0);

  // Assertions

  // Shadow of the macro contents, kept for the forwarding check only
  logic [63:0] shadow_row [256];

  always_ff @(posedge clk) begin
    if (macro_we) begin
      shadow_row[macro_address] <= macro_wdata;
    end
  end

  forwarding_matches_last_write: assert property (@(posedge clk) disable iff (reset)
    stage2_valid_q |-> row_in == ((stage3_valid_q && (stage3_row_q == stage2_request_q.row)) ? modified_row_q : shadow_row[stage2_request_q.row]));

  result_queue_never_full_on_arrival: assert property (@(posedge clk) disable iff (reset)
    result_push |-> result_count_q != 2'd3);

  result_pop_only_when_valid: assert property (@(posedge clk) disable iff (reset)
    result_pop |-> result_valid);

  queue_never_overflows: assert property (@(posedge clk) disable iff (reset)
    (!second_valid || room_two) && (!first_valid || room_one));

  config_arrives_alone: assert property (@(posedge clk) disable iff (reset)
    config_valid |-> !status_valid && !pick_valid);

  nothing_during_init: assert property (@(posedge clk) disable iff (reset)
    init_valid |-> !first_valid && count_q == '0 && !stage1_valid_q && !stage2_valid_q && !stage3_valid_q);

endmodule
