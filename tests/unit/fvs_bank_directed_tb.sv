// Directed cases of fvs_bank, checked cycle by cycle on the macro pins and the result port
`timescale 1ns/1ps
module fvs_bank_directed_tb;

  parameter int BANK_QUEUE_DEPTH = 8;
  parameter int BANK_INDEX = 5;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        init_valid = 1'b0;
  logic [7:0]  init_address = 8'd0;
  logic        status_valid = 1'b0;
  logic [7:0]  status_row = 8'd0;
  logic [1:0]  status_slot = 2'd0;
  logic [1:0]  status_value = 2'd0;
  logic        pick_valid = 1'b0;
  logic [7:0]  pick_row = 8'd0;
  logic [1:0]  pick_slot = 2'd0;
  logic        config_valid = 1'b0;
  logic        config_read = 1'b0;
  logic [7:0]  config_row = 8'd0;
  logic [1:0]  config_slot = 2'd0;
  logic [3:0]  config_weight = 4'd0;
  logic        room_one;
  logic        room_two;
  logic        result_valid;
  logic        result_read;
  logic        result_credit;
  logic        result_stay;
  logic [12:0] result_voq;
  logic [15:0] result_state;
  logic        result_pop = 1'b0;
  logic        operation_done;
  logic        idle;

  fvs_bank #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH),
    .BANK_INDEX       (BANK_INDEX)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .init_valid     (init_valid),
    .init_address   (init_address),
    .status_valid   (status_valid),
    .status_row     (status_row),
    .status_slot    (status_slot),
    .status_value   (status_value),
    .pick_valid     (pick_valid),
    .pick_row       (pick_row),
    .pick_slot      (pick_slot),
    .config_valid   (config_valid),
    .config_read    (config_read),
    .config_row     (config_row),
    .config_slot    (config_slot),
    .config_weight  (config_weight),
    .room_one       (room_one),
    .room_two       (room_two),
    .result_valid   (result_valid),
    .result_read    (result_read),
    .result_credit  (result_credit),
    .result_stay    (result_stay),
    .result_voq     (result_voq),
    .result_state   (result_state),
    .result_pop     (result_pop),
    .operation_done (operation_done),
    .idle           (idle)
  );

  always #5 clk = !clk;

  // Status codes and flow-state words {status, weight, deficit}
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] SLOW = 2'd1;
  localparam logic [1:0] NORMAL = 2'd2;
  localparam logic [1:0] FAST = 2'd3;

  function automatic logic [15:0] flow_state(logic [1:0] status, logic [3:0] weight, logic [9:0] deficit);
    return {status, weight, deficit};
  endfunction

  function automatic logic [12:0] voq_of(logic [7:0] row, logic [1:0] slot);
    return {row, slot, 3'(BANK_INDEX) ^ row[3:1] ^ row[6:4]};
  endfunction

  // Macro pins seen through the hierarchy, as "-", "R rr" or "W rr"
  function automatic string macro_use();
    if (!dut.u_ram.u_macro.ce_in) begin
      return "-";
    end
    return $sformatf("%s %h", dut.u_ram.u_macro.we_in ? "W" : "R", dut.u_ram.u_macro.addr_in);
  endfunction

  function automatic string read_of(logic [7:0] row);
    return $sformatf("R %h", row);
  endfunction

  function automatic string write_of(logic [7:0] row);
    return $sformatf("W %h", row);
  endfunction

  // Check bookkeeping
  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  task automatic report(string name);
    if (errors == 0) begin
      $display("PASS: %s, depth %0d", name, BANK_QUEUE_DEPTH);
      passed++;
    end else begin
      $display("FAIL: %s, depth %0d, %0d errors", name, BANK_QUEUE_DEPTH, errors);
      failed++;
    end
    errors = 0;
  endtask

  // Set-up requests, one a cycle
  task automatic send_status(logic [7:0] row, logic [1:0] slot, logic [1:0] value);
    while (!room_one) begin
      @(negedge clk);
    end
    status_valid = 1'b1;
    status_row = row;
    status_slot = slot;
    status_value = value;
    @(negedge clk);
    status_valid = 1'b0;
  endtask

  task automatic send_weight(logic [7:0] row, logic [1:0] slot, logic [3:0] weight);
    while (!room_one) begin
      @(negedge clk);
    end
    config_valid = 1'b1;
    config_read = 1'b0;
    config_row = row;
    config_slot = slot;
    config_weight = weight;
    @(negedge clk);
    config_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (!idle && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check(idle, "bank did not go idle");
  endtask

  // Read one flow state back through a configuration read
  task automatic expect_state(logic [7:0] row, logic [1:0] slot, logic [15:0] expected);
    int cycles;
    while (!room_one) begin
      @(negedge clk);
    end
    config_valid = 1'b1;
    config_read = 1'b1;
    config_row = row;
    config_slot = slot;
    config_weight = 4'd0;
    @(negedge clk);
    config_valid = 1'b0;

    cycles = 0;
    while (!result_valid && cycles < 20) begin
      @(negedge clk);
      cycles++;
    end
    check(result_valid, $sformatf("no response to the read of row %h slot %0d", row, slot));
    if (result_valid) begin
      check(result_read && result_voq == voq_of(row, slot) && result_state == expected,
            $sformatf("row %h slot %0d reads %h (read %b voq %h), expected %h",
                      row, slot, result_state, result_read, result_voq, expected));
      result_pop = 1'b1;
      @(negedge clk);
      result_pop = 1'b0;
    end
  endtask

  // Case 1: status on A, request on B, pick on A, issued in cycles 0, 1 and 2
  localparam logic [7:0] ROW_A = 8'h21;
  localparam logic [7:0] ROW_B = 8'h84;

  task automatic forwarding_case();
    logic [15:0] slot0_normal;
    logic [15:0] slot1_before;
    logic [15:0] slot1_after;
    logic [15:0] b_slow;
    logic [63:0] row_a_status;
    logic [63:0] row_a_pick;
    logic [63:0] row_b_status;
    string       macro_plan [9];
    logic [63:0] data_plan [9];
    string       seen;

    // Weight 5 on slot 0 shows that the status write keeps the weight
    send_weight(ROW_A, 2'd0, 4'd5);
    send_weight(ROW_A, 2'd1, 4'd2);
    send_status(ROW_A, 2'd1, FAST);
    wait_idle();

    // A fast VOQ of weight 2 gains 3 x 32 = 96, pays 16 and keeps 80, so the pick stays
    slot0_normal = flow_state(NORMAL, 4'd5, 10'd0);
    slot1_before = flow_state(FAST, 4'd2, 10'd0);
    slot1_after = flow_state(FAST, 4'd2, 10'd80);
    b_slow = flow_state(SLOW, 4'd0, 10'd0);
    row_a_status = {16'd0, 16'd0, slot1_before, slot0_normal};
    row_a_pick = {16'd0, 16'd0, slot1_after, slot0_normal};
    row_b_status = {b_slow, 16'd0, 16'd0, 16'd0};

    // Macro use in cycles -1 to 7. The plan is filled element by element, because Verilator
    // 5.046 leaves every function call but the first in an unpacked array pattern at zero.
    for (int index = 0; index < 9; index++) begin
      macro_plan[index] = "-";
      data_plan[index] = 64'd0;
    end
    macro_plan[1] = read_of(ROW_A);
    macro_plan[2] = read_of(ROW_B);
    macro_plan[3] = read_of(ROW_A);
    macro_plan[4] = write_of(ROW_A);
    macro_plan[5] = write_of(ROW_B);
    macro_plan[6] = write_of(ROW_A);
    // The write data is the modified-row register, so cycle 4 also shows that it holds B
    data_plan[4] = row_a_status;
    data_plan[5] = row_b_status;
    data_plan[6] = row_a_pick;

    for (int cycle = -1; cycle <= 7; cycle++) begin
      seen = macro_use();
      check(seen == macro_plan[cycle + 1],
            $sformatf("cycle %0d: macro %s, expected %s", cycle, seen, macro_plan[cycle + 1]));
      if (seen[0] == "W" && seen == macro_plan[cycle + 1]) begin
        check(dut.u_ram.u_macro.wd_in == data_plan[cycle + 1],
              $sformatf("cycle %0d: write data %h, expected %h", cycle, dut.u_ram.u_macro.wd_in, data_plan[cycle + 1]));
      end
      check(operation_done == (cycle >= 3 && cycle <= 5),
            $sformatf("cycle %0d: operation_done %b", cycle, operation_done));
      check(result_valid == (cycle == 5), $sformatf("cycle %0d: result_valid %b", cycle, result_valid));

      status_valid = 1'b0;
      pick_valid = 1'b0;
      result_pop = 1'b0;
      case (cycle)
        -1: begin
          status_valid = 1'b1;
          status_row = ROW_A;
          status_slot = 2'd0;
          status_value = NORMAL;
        end
        0: begin
          status_valid = 1'b1;
          status_row = ROW_B;
          status_slot = 2'd3;
          status_value = SLOW;
        end
        1: begin
          pick_valid = 1'b1;
          pick_row = ROW_A;
          pick_slot = 2'd1;
        end
        5: begin
          if (result_valid) begin
            check(!result_read && result_voq == voq_of(ROW_A, 2'd1) && result_credit && result_stay,
                  $sformatf("pick result read %b voq %h credit %b stay %b, expected voq %h with credit and stay",
                            result_read, result_voq, result_credit, result_stay, voq_of(ROW_A, 2'd1)));
            result_pop = 1'b1;
          end
        end
        default: begin
        end
      endcase
      @(negedge clk);
    end
    result_pop = 1'b0;

    // Both updates of row A stand
    wait_idle();
    expect_state(ROW_A, 2'd0, slot0_normal);
    expect_state(ROW_A, 2'd1, slot1_after);
    expect_state(ROW_A, 2'd2, 16'd0);
    expect_state(ROW_A, 2'd3, 16'd0);
    expect_state(ROW_B, 2'd3, b_slow);
    wait_idle();
    report("forwarding from the row written one cycle earlier");
  endtask

  // Case 2: two status writes and three picks, twice, while the merge serves other banks
  typedef struct packed {
    logic       pick;
    logic [7:0] row;
    logic [1:0] slot;
    logic [1:0] value;
  } request_t;

  typedef struct packed {
    logic [12:0] voq;
    logic        credit;
    logic        stay;
  } outcome_t;

  localparam int POP_START = 14;
  localparam int LAST_CYCLE = 35;

  function automatic bit is_pick_row(logic [7:0] row);
    return row[7:4] == 4'h4;
  endfunction

  task automatic result_queue_case();
    request_t requests [10];
    outcome_t expected [6];
    outcome_t received [$];
    string    macro_plan [LAST_CYCLE + 1];
    bit       valid_plan [LAST_CYCLE + 1];
    int       sent;
    int       outstanding;
    int       worst_outstanding;
    string    seen;

    // Pick targets: fast, normal, slow and empty at weight 0, normal and slow at weight 1
    send_status(8'h40, 2'd0, FAST);
    send_status(8'h41, 2'd1, NORMAL);
    send_status(8'h42, 2'd2, SLOW);
    send_weight(8'h44, 2'd0, 4'd1);
    send_status(8'h44, 2'd0, NORMAL);
    send_weight(8'h45, 2'd1, 4'd1);
    send_status(8'h45, 2'd1, SLOW);
    wait_idle();

    requests = '{'{1'b0, 8'h50, 2'd0, NORMAL}, '{1'b0, 8'h51, 2'd0, NORMAL},
                 '{1'b1, 8'h40, 2'd0, EMPTY}, '{1'b1, 8'h41, 2'd1, EMPTY}, '{1'b1, 8'h42, 2'd2, EMPTY},
                 '{1'b1, 8'h43, 2'd3, EMPTY}, '{1'b0, 8'h52, 2'd0, NORMAL}, '{1'b0, 8'h53, 2'd0, NORMAL},
                 '{1'b1, 8'h44, 2'd0, EMPTY}, '{1'b1, 8'h45, 2'd1, EMPTY}};

    // Quanta 32, 16, 8, none, 32 and 16 against the credit price of 16
    expected[0] = '{voq_of(8'h40, 2'd0), 1'b1, 1'b1};
    expected[1] = '{voq_of(8'h41, 2'd1), 1'b1, 1'b0};
    expected[2] = '{voq_of(8'h42, 2'd2), 1'b0, 1'b0};
    expected[3] = '{voq_of(8'h43, 2'd3), 1'b0, 1'b0};
    expected[4] = '{voq_of(8'h44, 2'd0), 1'b1, 1'b1};
    expected[5] = '{voq_of(8'h45, 2'd1), 1'b1, 1'b0};

    // A result read may issue only while queued results plus result reads issued in the two
    // cycles before stay below 3. The fourth pick finds three results owed in cycle 9 and waits
    // until the merge, which pops in every valid cycle from cycle 14 on, has taken one.
    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      macro_plan[cycle] = "-";
      valid_plan[cycle] = 1'b0;
    end
    macro_plan[1] = read_of(8'h50);
    macro_plan[2] = read_of(8'h51);
    macro_plan[3] = read_of(8'h40);
    macro_plan[4] = write_of(8'h50);
    macro_plan[5] = write_of(8'h51);
    macro_plan[6] = write_of(8'h40);
    macro_plan[7] = read_of(8'h41);
    macro_plan[8] = read_of(8'h42);
    macro_plan[10] = write_of(8'h41);
    macro_plan[11] = write_of(8'h42);
    macro_plan[15] = read_of(8'h43);
    macro_plan[16] = read_of(8'h52);
    macro_plan[17] = read_of(8'h53);
    macro_plan[18] = write_of(8'h43);
    macro_plan[19] = write_of(8'h52);
    macro_plan[20] = write_of(8'h53);
    macro_plan[21] = read_of(8'h44);
    macro_plan[22] = read_of(8'h45);
    macro_plan[24] = write_of(8'h44);
    macro_plan[25] = write_of(8'h45);
    for (int cycle = 6; cycle <= 16; cycle++) begin
      valid_plan[cycle] = 1'b1;
    end
    valid_plan[18] = 1'b1;
    valid_plan[24] = 1'b1;
    valid_plan[25] = 1'b1;

    sent = 0;
    outstanding = 0;
    worst_outstanding = 0;
    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      seen = macro_use();
      check(seen == macro_plan[cycle], $sformatf("cycle %0d: macro %s, expected %s", cycle, seen, macro_plan[cycle]));
      check(result_valid == valid_plan[cycle], $sformatf("cycle %0d: result_valid %b, expected %b",
                                                         cycle, result_valid, valid_plan[cycle]));

      // Results owed to the queue, counted from the pins
      if (seen[0] == "R" && is_pick_row(dut.u_ram.u_macro.addr_in)) begin
        outstanding++;
      end
      if (outstanding > worst_outstanding) begin
        worst_outstanding = outstanding;
      end
      check(outstanding <= 3, $sformatf("cycle %0d: %0d pick results queued or in flight", cycle, outstanding));

      status_valid = 1'b0;
      pick_valid = 1'b0;
      result_pop = 1'b0;
      if (cycle >= POP_START && result_valid) begin
        received.push_back('{result_voq, result_credit, result_stay});
        check(!result_read, $sformatf("cycle %0d: result flagged as a read", cycle));
        result_pop = 1'b1;
        outstanding--;
      end
      if (sent < 10 && room_one) begin
        if (requests[sent].pick) begin
          pick_valid = 1'b1;
          pick_row = requests[sent].row;
          pick_slot = requests[sent].slot;
        end else begin
          status_valid = 1'b1;
          status_row = requests[sent].row;
          status_slot = requests[sent].slot;
          status_value = requests[sent].value;
        end
        sent++;
      end
      @(negedge clk);
    end
    status_valid = 1'b0;
    pick_valid = 1'b0;
    result_pop = 1'b0;

    // Every pick answered once, in order
    check(sent == 10, $sformatf("only %0d of 10 requests entered the queue", sent));
    check(worst_outstanding == 3, $sformatf("at most %0d pick results were owed, expected 3", worst_outstanding));
    check(received.size() == 6, $sformatf("%0d results for 6 picks", received.size()));
    for (int index = 0; index < 6; index++) begin
      if (index < received.size()) begin
        check(received[index] == expected[index],
              $sformatf("result %0d voq %h credit %b stay %b, expected voq %h credit %b stay %b", index,
                        received[index].voq, received[index].credit, received[index].stay,
                        expected[index].voq, expected[index].credit, expected[index].stay));
      end
    end
    for (int index = 0; index < 6; index++) begin
      int copies;
      copies = 0;
      foreach (received[position]) begin
        copies += int'(received[position].voq == expected[index].voq);
      end
      check(copies == 1, $sformatf("result of voq %h arrived %0d times", expected[index].voq, copies));
    end
    check(idle && !result_valid, "bank not idle after the last result");

    // Each pick changed its deficit exactly once
    expect_state(8'h40, 2'd0, flow_state(FAST, 4'd0, 10'd16));
    expect_state(8'h41, 2'd1, flow_state(NORMAL, 4'd0, 10'd0));
    expect_state(8'h42, 2'd2, flow_state(SLOW, 4'd0, 10'd8));
    expect_state(8'h43, 2'd3, flow_state(EMPTY, 4'd0, 10'd0));
    expect_state(8'h44, 2'd0, flow_state(NORMAL, 4'd1, 10'd16));
    expect_state(8'h45, 2'd1, flow_state(SLOW, 4'd1, 10'd0));
    expect_state(8'h53, 2'd0, flow_state(NORMAL, 4'd0, 10'd0));
    wait_idle();
    report("result queue never overflows");
  endtask

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Init clears every row
    for (int row = 0; row < 256; row++) begin
      init_valid = 1'b1;
      init_address = 8'(row);
      @(negedge clk);
    end
    init_valid = 1'b0;
    repeat (2) @(negedge clk);

    forwarding_case();
    result_queue_case();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != 2) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
