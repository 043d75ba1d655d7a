// Unit testbench of fvs_bank: random traffic on a few rows against a reference model
`timescale 1ns/1ps
module fvs_bank_tb;

  parameter int BANK_QUEUE_DEPTH = 4;
  parameter int BANK_INDEX = 5;
  parameter int SEED = 1;
  parameter int REQUESTS = 20000;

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

  // Reference model of the flow state and of the results in order
  typedef struct packed {
    logic        read;
    logic        credit;
    logic        stay;
    logic [12:0] voq;
    logic [15:0] state;
  } result_t;

  logic [15:0] model_state [256][4];
  result_t     expected [$];
  int          errors = 0;
  int          results_seen = 0;
  int          credits_seen = 0;
  int          stays_seen = 0;
  int          operations = 0;
  int          requests_sent = 0;
  int          forward_modified = 0;
  int          forward_written = 0;

  function automatic logic [12:0] voq_of(logic [7:0] row, logic [1:0] slot);
    logic [2:0] low;
    low = 3'(BANK_INDEX) ^ row[3:1] ^ row[6:4];
    return {row, slot, low};
  endfunction

  task automatic model_status(logic [7:0] row, logic [1:0] slot, logic [1:0] value);
    model_state[row][slot][15:14] = value;
    if (value == 2'd0) begin
      model_state[row][slot][9:0] = 10'd0;
    end
  endtask

  task automatic model_pick(logic [7:0] row, logic [1:0] slot);
    int status;
    int weight;
    int deficit;
    int quantum;
    logic credit;
    logic stay;
    status = int'(model_state[row][slot][15:14]);
    weight = int'(model_state[row][slot][13:10]);
    deficit = int'(model_state[row][slot][9:0]);
    credit = 1'b0;
    stay = 1'b0;
    if (status != 0) begin
      quantum = (weight + 1) * (4 << status);
      if (deficit < 16) begin
        deficit = deficit + quantum;
        if (deficit > 1023) begin
          deficit = 1023;
        end
      end
      if (deficit >= 16) begin
        credit = 1'b1;
        deficit = deficit - 16;
        stay = deficit >= 16;
      end
      model_state[row][slot][9:0] = 10'(deficit);
    end
    expected.push_back('{1'b0, credit, stay, voq_of(row, slot), 16'd0});
  endtask

  task automatic model_config(logic read, logic [7:0] row, logic [1:0] slot, logic [3:0] weight);
    if (read) begin
      expected.push_back('{1'b1, 1'b0, 1'b0, voq_of(row, slot), model_state[row][slot]});
    end else begin
      model_state[row][slot][13:10] = weight;
    end
  endtask

  // Result checker with random back-pressure
  int pop_percent = 70;

  always @(negedge clk) begin
    if (!reset) begin
      result_pop = result_valid && (($urandom % 100) < pop_percent);
      if (result_pop) begin
        result_t want;
        if (expected.size() == 0) begin
          $display("ERROR unexpected result voq %h", result_voq);
          errors++;
        end else begin
          want = expected.pop_front();
          if (result_read != want.read || result_voq != want.voq
              || (want.read && result_state != want.state)
              || (!want.read && (result_credit != want.credit || result_stay != want.stay))) begin
            $display("ERROR result read %b voq %h credit %b stay %b state %h, expected %h",
                     result_read, result_voq, result_credit, result_stay, result_state, want);
            errors++;
          end
        end
        results_seen++;
        if (!result_read && result_credit) begin
          credits_seen++;
        end
        if (!result_read && result_stay) begin
          stays_seen++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      operations += int'(operation_done);
      if (dut.stage2_valid_q && dut.stage2_forward_modified_q) begin
        forward_modified++;
      end
      if (dut.stage2_valid_q && dut.stage2_forward_written_q) begin
        forward_written++;
      end
    end
  end

  // Few rows, so that reads of one row follow each other closely
  function automatic logic [7:0] random_row();
    logic [7:0] rows [4];
    rows[0] = 8'h00;
    rows[1] = 8'h5a;
    rows[2] = 8'hff;
    rows[3] = 8'h81;
    return rows[$urandom % 4];
  endfunction

  task automatic send_random();
    logic want_status;
    logic want_pick;
    logic want_config;
    status_valid = 1'b0;
    pick_valid = 1'b0;
    config_valid = 1'b0;
    want_status = ($urandom % 100) < 35;
    want_pick = ($urandom % 100) < 45;
    want_config = !want_status && !want_pick && (($urandom % 100) < 30);
    if (want_status && room_one) begin
      status_valid = 1'b1;
      status_row = random_row();
      status_slot = 2'($urandom);
      // Empty less often, so that deficits build up
      status_value = (($urandom % 100) < 15) ? 2'd0 : 2'(1 + ($urandom % 3));
      model_status(status_row, status_slot, status_value);
      requests_sent++;
    end
    if (want_pick && (status_valid ? room_two : room_one)) begin
      pick_valid = 1'b1;
      pick_row = random_row();
      pick_slot = 2'($urandom);
      model_pick(pick_row, pick_slot);
      requests_sent++;
    end
    if (want_config && room_one) begin
      config_valid = 1'b1;
      config_read = 1'($urandom);
      config_row = random_row();
      config_slot = 2'($urandom);
      config_weight = 4'($urandom);
      model_config(config_read, config_row, config_slot, config_weight);
      requests_sent++;
    end
  endtask

  task automatic send_nothing();
    status_valid = 1'b0;
    pick_valid = 1'b0;
    config_valid = 1'b0;
  endtask

  initial begin
    int cycles;
    void'($urandom(SEED));
    for (int row = 0; row < 256; row++) begin
      for (int slot = 0; slot < 4; slot++) begin
        model_state[row][slot] = 16'd0;
      end
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Init clears every row
    for (int row = 0; row < 256; row++) begin
      init_valid = 1'b1;
      init_address = 8'(row);
      @(negedge clk);
    end
    init_valid = 1'b0;

    // Random traffic in bursts, with idle gaps so the queue also runs empty
    while (requests_sent < REQUESTS) begin
      if (($urandom % 100) < 5) begin
        send_nothing();
        pop_percent = 0;
        repeat ($urandom % 6) @(negedge clk);
        pop_percent = ($urandom % 2) ? 100 : 50;
      end
      send_random();
      @(negedge clk);
    end
    send_nothing();

    // Read back every state of the rows in use
    for (int index = 0; index < 4; index++) begin
      logic [7:0] row;
      row = (index == 0) ? 8'h00 : (index == 1) ? 8'h5a : (index == 2) ? 8'hff : 8'h81;
      for (int slot = 0; slot < 4; slot++) begin
        while (!room_one) begin
          @(negedge clk);
        end
        config_valid = 1'b1;
        config_read = 1'b1;
        config_row = row;
        config_slot = 2'(slot);
        model_config(1'b1, row, 2'(slot), 4'd0);
        @(negedge clk);
        config_valid = 1'b0;
      end
    end
    pop_percent = 100;

    cycles = 0;
    while ((!idle || expected.size() != 0) && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end

    $display("requests %0d results %0d credits %0d stays %0d operations %0d forward_modified %0d forward_written %0d",
             requests_sent, results_seen, credits_seen, stays_seen, operations, forward_modified, forward_written);
    if (!idle || expected.size() != 0) begin
      $display("ERROR bank did not drain, %0d results missing", expected.size());
      errors++;
    end
    if (operations != requests_sent + 16) begin
      $display("ERROR %0d read-modify-writes for %0d requests", operations, requests_sent + 16);
      errors++;
    end
    if (forward_modified == 0 || forward_written == 0 || stays_seen == 0) begin
      $display("ERROR traffic did not reach both forwarding paths and a stay");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS fvs_bank depth %0d", BANK_QUEUE_DEPTH);
    end else begin
      $display("UNIT FAIL fvs_bank depth %0d, %0d errors", BANK_QUEUE_DEPTH, errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("UNIT FAIL fvs_bank watchdog");
    $finish;
  end

endmodule
