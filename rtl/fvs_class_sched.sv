// Port and class scheduler, the first pick stage.
// Ports with an active class, no pick in flight, pacer credit and no stop bit are served round
// robin, and at most one pick starts a cycle. In the chosen port class 7 goes first, then class
// 6, and classes 5 to 0 share by weighted round robin, counted in picks that reach a VOQ. Every
// port's class choice is worked out in parallel so that the port grant only steers the last mux.
module fvs_class_sched (
  input  logic         clk,
  input  logic         reset,
  input  logic         start_enable,
  input  logic         slot_ready,
  input  logic [127:0] row_active,
  input  logic [15:0]  port_ready,
  input  logic [15:0]  port_stop,
  input  logic [383:0] wrr_weight,

  input  logic         early_done_valid,
  input  logic [3:0]   early_done_port,
  input  logic         merge_done_valid,
  input  logic [3:0]   merge_done_port,

  output logic         pick_start,
  output logic         pick_valid,
  output logic [3:0]   pick_port,
  output logic [2:0]   pick_class,
  output logic         picks_in_flight
);

  logic [15:0] in_flight_q;
  logic [15:0] eligible;
  logic [15:0] ahead;
  logic [3:0]  pointer_q;
  logic [3:0]  grant;
  logic [2:0]  class_choice [16];
  logic        pick_valid_q;
  logic [3:0]  pick_port_q;
  logic [2:0]  pick_class_q;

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

  function automatic logic [2:0] first_of_6(logic [5:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int position = 5; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  // Port round robin
  for (genvar port = 0; port < 16; port++) begin : gen_port
    assign eligible[port] = (row_active[8 * port +: 8] != 8'd0) & !in_flight_q[port] & port_ready[port] & !port_stop[port];
  end

  assign ahead = 16'hffff << pointer_q;
  assign grant = ((eligible & ahead) != 16'd0) ? first_of_16(eligible & ahead) : first_of_16(eligible);
  assign pick_start = start_enable & slot_ready & (eligible != 16'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_q <= 4'd0;
    end else if (pick_start) begin
      pointer_q <= grant + 4'd1;
    end
  end

  // Class choice of every port; WRR goes down from the turn class and wraps from 0 to 5
  for (genvar port = 0; port < 16; port++) begin : gen_class
    logic [7:0] active;
    logic [5:0] reversed;
    logic [5:0] reversed_ahead;
    logic [2:0] reversed_turn;
    logic [2:0] reversed_pick;
    logic [2:0] wrr_class;
    logic [2:0] turn_q;
    logic [3:0] count_q;
    logic [2:0] saved_turn_q;
    logic [3:0] saved_count_q;
    logic [3:0] used;
    logic [3:0] weight;
    logic       weighted;

    assign active = row_active[8 * port +: 8];

    for (genvar position = 0; position < 6; position++) begin : gen_reverse
      assign reversed[position] = active[5 - position];
    end

    assign reversed_turn = 3'd5 - turn_q;
    assign reversed_ahead = 6'h3f << reversed_turn;
    assign reversed_pick = ((reversed & reversed_ahead) != 6'd0) ? first_of_6(reversed & reversed_ahead) : first_of_6(reversed);
    assign wrr_class = 3'd5 - reversed_pick;
    assign weighted = !active[7] & !active[6];

    always_comb begin
      if (active[7]) begin
        class_choice[port] = 3'd7;
      end else if (active[6]) begin
        class_choice[port] = 3'd6;
      end else begin
        class_choice[port] = wrr_class;
      end
    end

    assign used = (wrr_class == turn_q) ? count_q : 4'd0;
    assign weight = wrr_weight[24 * port + 4 * wrr_class +: 4];

    // A pick that ends at stage 5 reached no VOQ, so it gives its WRR turn back. The port has
    // no other pick in flight, so the state saved at the pick is still the one to restore.
    always_ff @(posedge clk) begin
      if (pick_start & (grant == 4'(port))) begin
        saved_turn_q <= turn_q;
        saved_count_q <= count_q;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        turn_q <= 3'd5;
        count_q <= 4'd0;
      end else if (early_done_valid & (early_done_port == 4'(port))) begin
        turn_q <= saved_turn_q;
        count_q <= saved_count_q;
      end else if (pick_start & (grant == 4'(port)) & weighted) begin
        if (used >= weight) begin
          turn_q <= (wrr_class == 3'd0) ? 3'd5 : wrr_class - 3'd1;
          count_q <= 4'd0;
        end else begin
          turn_q <= wrr_class;
          count_q <= used + 4'd1;
        end
      end
    end
  end

  // In-flight flags
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight_q <= 16'd0;
    end else begin
      for (int port = 0; port < 16; port++) begin
        if (pick_start & (grant == 4'(port))) begin
          in_flight_q[port] <= 1'b1;
        end else if ((early_done_valid & (early_done_port == 4'(port))) | (merge_done_valid & (merge_done_port == 4'(port)))) begin
          in_flight_q[port] <= 1'b0;
        end
      end
    end
  end

  // Stage 1 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_start) begin
      pick_port_q <= grant;
      pick_class_q <= class_choice[grant];
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_port = pick_port_q;
  assign pick_class = pick_class_q;
  assign picks_in_flight = in_flight_q != 16'd0;

  // Assertions
  done_only_in_flight: assert property (@(posedge clk) disable iff (reset)
    (!early_done_valid || in_flight_q[early_done_port]) && (!merge_done_valid || in_flight_q[merge_done_port]));

  two_completions_differ: assert property (@(posedge clk) disable iff (reset)
    early_done_valid && merge_done_valid |-> early_done_port != merge_done_port);

endmodule
