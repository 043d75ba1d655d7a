// Bank crossbar: routes status, pick and config requests to the eight bank queues (stage 5),
// and merges bank results and config responses into the credit path, one a cycle, round robin.
// A pick that finds its bank queue full waits here, one place a port, and each bank takes its
// waiting picks round robin ahead of a new arrival, so every port keeps its share of a busy bank.
module fvs_bank_xbar (
  input  logic         clk,
  input  logic         reset,
  input  logic         freeze,

  input  logic         select_valid,
  input  logic         select_found,
  input  logic [3:0]   select_port,
  input  logic [2:0]   select_class,
  input  logic [5:0]   select_source,
  output logic         early_done_valid,
  output logic [3:0]   early_done_port,

  input  logic         status_valid,
  input  logic [12:0]  status_voq,

  input  logic         config_valid,
  input  logic [12:0]  config_voq,
  output logic         config_accepted,

  input  logic [7:0]   bank_room_one,
  input  logic [7:0]   bank_room_two,
  output logic [7:0]   bank_status_valid,
  output logic [7:0]   bank_pick_valid,
  output logic [7:0]   bank_config_valid,
  output logic [12:0]  pick_voq,
  output logic [103:0] bank_pick_voq,

  input  logic [7:0]   result_valid,
  input  logic [7:0]   result_read,
  input  logic [7:0]   result_credit,
  input  logic [7:0]   result_stay,
  input  logic [103:0] result_voq,
  input  logic [127:0] result_state,
  output logic [7:0]   result_pop,

  input  logic         response_valid,
  input  logic [15:0]  response_address,
  input  logic [31:0]  response_data,
  output logic         response_taken,

  output logic         merge_valid,
  output logic         merge_pick,
  output logic         merge_credit,
  output logic         merge_stay,
  output logic [12:0]  merge_voq,
  output logic         merge_response,
  output logic [15:0]  merge_address,
  output logic [31:0]  merge_data,
  output logic         flow_read_done
);

  logic [2:0]  status_bank;
  logic [2:0]  pick_bank;
  logic [2:0]  config_bank;
  logic        pick_found;
  logic        pick_accept;
  logic [7:0]  bank_room;
  logic [7:0]  bank_waiting;
  logic [7:0]  bank_take_waiting;
  logic [3:0]  bank_waiting_port [8];

  logic [15:0]      waiting_q;
  logic [15:0][2:0] waiting_bank_q;
  logic [15:0][2:0] waiting_class_q;
  logic [15:0][5:0] waiting_source_q;
  logic [15:0]      waiting_taken;

  // Only the low bits of port, class and source select the bank
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] bank_of(logic [12:0] voq);
    return voq[2:0] ^ voq[8:6] ^ voq[11:9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [3:0] first_of_16(logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        index = 4'(position);
      end
    end
    return index;
  endfunction

  // Stage 5 routing: a status request goes first, a config request only into a bank with no
  // other arrival, and it takes the bank from a pick so that a stream of picks cannot hold it off.
  // A bank with waiting picks takes one of them, and a new pick for it joins the waiting ones.
  assign pick_voq = {select_port, select_class, select_source};
  assign status_bank = bank_of(status_voq);
  assign pick_bank = bank_of(pick_voq);
  assign config_bank = bank_of(config_voq);
  assign pick_found = select_valid & select_found;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_route
    logic [15:0] waiting_here;
    logic [15:0] ahead;
    logic [3:0]  pointer_q;
    logic [3:0]  grant;

    for (genvar port = 0; port < 16; port++) begin : gen_waiting
      assign waiting_here[port] = waiting_q[port] & (waiting_bank_q[port] == 3'(bank));
    end

    assign ahead = 16'hffff << pointer_q;
    assign grant = ((waiting_here & ahead) != 16'd0) ? first_of_16(waiting_here & ahead) : first_of_16(waiting_here);
    assign bank_waiting[bank] = waiting_here != 16'd0;
    assign bank_waiting_port[bank] = grant;

    assign bank_status_valid[bank] = status_valid & (status_bank == 3'(bank));
    assign bank_config_valid[bank] = config_valid & (config_bank == 3'(bank)) & !bank_status_valid[bank] & bank_room_one[bank];
    assign bank_room[bank] = (bank_status_valid[bank] ? bank_room_two[bank] : bank_room_one[bank]) & !bank_config_valid[bank];
    assign bank_take_waiting[bank] = bank_waiting[bank] & bank_room[bank];
    assign bank_pick_valid[bank] = bank_take_waiting[bank] | (pick_accept & (pick_bank == 3'(bank)));
    assign bank_pick_voq[13 * bank +: 13] = bank_waiting[bank]
                                          ? {grant, waiting_class_q[grant], waiting_source_q[grant]}
                                          : pick_voq;

    always_ff @(posedge clk) begin
      if (reset) begin
        pointer_q <= 4'd0;
      end else if (bank_take_waiting[bank]) begin
        pointer_q <= grant + 4'd1;
      end
    end
  end

  assign pick_accept = pick_found & !bank_waiting[pick_bank] & bank_room[pick_bank];
  assign config_accepted = bank_config_valid != 8'd0;

  // Waiting picks, one a port, since a port has at most one pick in flight
  always_comb begin
    waiting_taken = 16'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_take_waiting[bank]) begin
        waiting_taken[bank_waiting_port[bank]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= 16'd0;
    end else begin
      for (int port = 0; port < 16; port++) begin
        if (pick_found & !pick_accept & (select_port == 4'(port))) begin
          waiting_q[port] <= 1'b1;
        end else if (waiting_taken[port]) begin
          waiting_q[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_found & !pick_accept) begin
      waiting_bank_q[select_port] <= pick_bank;
      waiting_class_q[select_port] <= select_class;
      waiting_source_q[select_port] <= select_source;
    end
  end

  // A pick with an empty row completes here without a credit
  assign early_done_valid = select_valid & !select_found;
  assign early_done_port = select_port;

  // Result merge over the eight banks and the config response
  logic [8:0]  request;
  logic [8:0]  ahead;
  logic [3:0]  pointer_q;
  logic [3:0]  grant;
  logic [2:0]  bank_grant;
  logic        response_grant;

  function automatic logic [3:0] first_of_9(logic [8:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int position = 8; position >= 0; position--) begin
      if (bits[position]) begin
        index = 4'(position);
      end
    end
    return index;
  endfunction

  assign request = {response_valid, result_valid};

  assign ahead = 9'h1ff << pointer_q;

  assign grant = ((request & ahead) != 9'd0) ? first_of_9(request & ahead) : first_of_9(request);
  assign merge_valid = !freeze & (request != 9'd0);
  assign response_grant = grant == 4'd8;
  assign bank_grant = grant[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= 4'd0;
    end else if (merge_valid) begin
      pointer_q <= response_grant ? 4'd0 : grant + 4'd1;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_pop
    assign result_pop[bank] = merge_valid & (grant == 4'(bank));
  end

  assign response_taken = merge_valid & response_grant;
  assign merge_pick = !response_grant & !result_read[bank_grant];
  assign merge_credit = merge_pick & result_credit[bank_grant];
  assign merge_stay = merge_pick & result_stay[bank_grant];
  assign merge_voq = result_voq[13 * bank_grant +: 13];
  assign merge_response = response_grant | result_read[bank_grant];
  assign merge_address = response_grant ? response_address : {3'b001, result_voq[13 * bank_grant +: 13]};
  assign merge_data = response_grant ? response_data : {16'd0, result_state[16 * bank_grant +: 16]};
  assign flow_read_done = merge_valid & !response_grant & result_read[bank_grant];

  // Assertions
  status_has_room: assert property (@(posedge clk) disable iff (reset)
    status_valid |-> bank_room_one[status_bank]);

  waiting_port_has_no_other_pick: assert property (@(posedge clk) disable iff (reset)
    pick_found |-> !waiting_q[select_port]);

endmodule
