// Fosston-VCS top level: status link in, credit link out, core units between the two FIFOs
module fosston_vcs #(
  parameter int BANK_QUEUE_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,

  input  logic        stat_valid,
  input  logic        stat_sof,
  input  logic        stat_eof,
  input  logic [63:0] stat_data,
  output logic        stat_ready,

  output logic        crd_valid,
  output logic [63:0] crd_data,
  input  logic        crd_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // Resets and flush
  logic core_request;
  logic core_reset;
  logic core_freeze;
  logic core_flush;
  logic core_ack;
  logic core_clear;
  logic core_ready;
  logic fab_request;
  logic fab_reset;
  logic fab_clear;
  logic fab_ack;
  logic fab_open;
  logic drained;
  logic init_done;

  fvs_core_reset u_reset_core (
    .clk          (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .fab_request  (fab_request),
    .fab_ack      (fab_ack),
    .drained      (drained),
    .init_done    (init_done),
    .core_request (core_request),
    .core_reset   (core_reset),
    .core_freeze  (core_freeze),
    .core_flush   (core_flush),
    .core_ack     (core_ack),
    .core_clear   (core_clear),
    .core_ready   (core_ready)
  );

  fvs_fab_reset u_reset_fab (
    .clk          (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .test_mode    (test_mode),
    .core_request (core_request),
    .core_ack     (core_ack),
    .core_ready   (core_ready),
    .fab_request  (fab_request),
    .fab_reset    (fab_reset),
    .fab_clear    (fab_clear),
    .fab_ack      (fab_ack),
    .fab_open     (fab_open)
  );

  // Status receive
  logic        fifo_wr_valid;
  logic [63:0] fifo_wr_data;
  logic [6:0]  fifo_wr_free;
  logic [15:0] drop_count_gray;
  logic [15:0] drop_count_gray_sync;
  logic        fifo_rd_valid;
  logic [63:0] fifo_rd_data;
  logic        fifo_rd_ready;

  fvs_rx u_rx (
    .clk             (clk_fab),
    .fab_reset       (fab_reset),
    .fab_open        (fab_open),
    .stat_valid      (stat_valid),
    .stat_sof        (stat_sof),
    .stat_eof        (stat_eof),
    .stat_data       (stat_data),
    .stat_ready      (stat_ready),
    .wr_free         (fifo_wr_free),
    .wr_valid        (fifo_wr_valid),
    .wr_data         (fifo_wr_data),
    .drop_count_gray (drop_count_gray)
  );

  fvs_status_fifo u_status_fifo (
    .clk_fab  (clk_fab),
    .wr_clear (fab_clear),
    .wr_valid (fifo_wr_valid),
    .wr_data  (fifo_wr_data),
    .wr_free  (fifo_wr_free),
    .clk_core (clk_core),
    .rd_clear (core_clear),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_ready (fifo_rd_ready)
  );

  fvs_sync #(.WIDTH(16)) u_drop_sync (
    .clk (clk_core),
    .d   (drop_count_gray),
    .q   (drop_count_gray_sync)
  );

  // Memory clear
  logic       init_valid;
  logic [7:0] init_address;

  fvs_init u_init (
    .clk          (clk_core),
    .reset        (core_reset),
    .init_valid   (init_valid),
    .init_address (init_address),
    .init_done    (init_done)
  );

  // Update pipeline and config
  logic         status_valid;
  logic [12:0]  status_voq;
  logic [1:0]   status_value;
  logic         bitmap_write;
  logic [6:0]   bitmap_row;
  logic [5:0]   bitmap_source;
  logic         bitmap_set;
  logic         entry_valid;
  logic [1:0]   entry_tag;
  logic [61:0]  entry_data;
  logic [31:0]  status_count;
  logic         config_busy;
  logic         config_idle;
  logic         control_enable;
  logic [15:0]  port_stop;
  logic [15:0]  pace_paced;
  logic [255:0] pace_rate;
  logic [383:0] wrr_weight;
  logic         config_reserve_request;
  logic         config_reserve_grant;
  logic         config_valid;
  logic         config_read;
  logic [12:0]  config_voq;
  logic [3:0]   config_weight;
  logic         config_accepted;
  logic         response_valid;
  logic [15:0]  response_address;
  logic [31:0]  response_data;
  logic         response_taken;
  logic         flow_read_done;
  logic [7:0]   bank_room_one;
  logic [7:0]   bank_room_two;
  logic [7:0]   bank_operations;
  logic [7:0]   bank_idle;
  logic         pick_start;
  logic         credit_written;

  fvs_update u_update (
    .clk           (clk_core),
    .reset         (core_reset),
    .enable        (init_done & !core_freeze & !core_flush),
    .config_busy   (config_busy),
    .rd_valid      (fifo_rd_valid),
    .rd_data       (fifo_rd_data),
    .rd_ready      (fifo_rd_ready),
    .bank_room     (bank_room_one),
    .status_valid  (status_valid),
    .status_voq    (status_voq),
    .status_value  (status_value),
    .bitmap_write  (bitmap_write),
    .bitmap_row    (bitmap_row),
    .bitmap_source (bitmap_source),
    .bitmap_set    (bitmap_set),
    .entry_valid   (entry_valid),
    .entry_tag     (entry_tag),
    .entry_data    (entry_data),
    .status_count  (status_count)
  );

  fvs_config u_config (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .flush            (core_flush),
    .entry_valid      (entry_valid),
    .entry_tag        (entry_tag),
    .entry_data       (entry_data),
    .busy             (config_busy),
    .control_enable   (control_enable),
    .port_stop        (port_stop),
    .pace_paced       (pace_paced),
    .pace_rate        (pace_rate),
    .wrr_weight       (wrr_weight),
    .status_count     (status_count),
    .drop_count_gray  (drop_count_gray_sync),
    .pick_started     (pick_start),
    .credit_written   (credit_written),
    .bank_operations  (bank_operations),
    .reserve_request  (config_reserve_request),
    .reserve_grant    (config_reserve_grant),
    .request_valid    (config_valid),
    .request_read     (config_read),
    .request_voq      (config_voq),
    .request_weight   (config_weight),
    .request_accepted (config_accepted),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .flow_read_done   (flow_read_done),
    .idle             (config_idle)
  );

  // Pacer and schedulers
  logic [15:0]  port_ready;
  logic         pick_slot_ready;
  logic [127:0] row_active;
  logic         pick_valid;
  logic [3:0]   pick_port;
  logic [2:0]   pick_class;
  logic         picks_in_flight;
  logic         early_done_valid;
  logic [3:0]   early_done_port;
  logic         select_valid;
  logic         select_found;
  logic [3:0]   select_port;
  logic [2:0]   select_class;
  logic [5:0]   select_source;
  logic         merge_valid;
  logic         merge_pick;
  logic         merge_credit;
  logic         merge_stay;
  logic [12:0]  merge_voq;
  logic         merge_response;
  logic [15:0]  merge_address;
  logic [31:0]  merge_data;

  fvs_pacer u_pacer (
    .clk          (clk_core),
    .reset        (core_reset),
    .paced        (pace_paced),
    .rate         (pace_rate),
    .charge_valid (credit_written),
    .charge_port  (merge_voq[12:9]),
    .port_ready   (port_ready)
  );

  fvs_class_sched u_class_sched (
    .clk              (clk_core),
    .reset            (core_reset),
    .start_enable     (control_enable & init_done & !core_freeze & !core_flush),
    .slot_ready       (pick_slot_ready),
    .row_active       (row_active),
    .port_ready       (port_ready),
    .port_stop        (port_stop),
    .wrr_weight       (wrr_weight),
    .early_done_valid (early_done_valid),
    .early_done_port  (early_done_port),
    .merge_done_valid (merge_valid & merge_pick),
    .merge_done_port  (merge_voq[12:9]),
    .pick_start       (pick_start),
    .pick_valid       (pick_valid),
    .pick_port        (pick_port),
    .pick_class       (pick_class),
    .picks_in_flight  (picks_in_flight)
  );

  fvs_flow_sched u_flow_sched (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .init_valid    (init_valid),
    .init_row      (init_address[6:0]),
    .pick_valid    (pick_valid),
    .pick_port     (pick_port),
    .pick_class    (pick_class),
    .bitmap_write  (bitmap_write),
    .bitmap_row    (bitmap_row),
    .bitmap_source (bitmap_source),
    .bitmap_set    (bitmap_set),
    .done_valid    (merge_valid & merge_pick),
    .done_port     (merge_voq[12:9]),
    .done_class    (merge_voq[8:6]),
    .done_source   (merge_voq[5:0]),
    .done_stay     (merge_stay),
    .row_active    (row_active),
    .select_valid  (select_valid),
    .select_found  (select_found),
    .select_port   (select_port),
    .select_class  (select_class),
    .select_source (select_source)
  );

  // Crossbar and banks
  logic [7:0]   bank_status_valid;
  logic [7:0]   bank_pick_valid;
  logic [7:0]   bank_config_valid;
  logic [12:0]  pick_voq;
  logic [103:0] bank_pick_voq;
  logic [7:0]   result_valid;
  logic [7:0]   result_read;
  logic [7:0]   result_credit;
  logic [7:0]   result_stay;
  logic [103:0] result_voq;
  logic [127:0] result_state;
  logic [7:0]   result_pop;

  fvs_bank_xbar u_bank_xbar (
    .clk               (clk_core),
    .reset             (core_reset),
    .freeze            (core_freeze),
    .select_valid      (select_valid),
    .select_found      (select_found),
    .select_port       (select_port),
    .select_class      (select_class),
    .select_source     (select_source),
    .early_done_valid  (early_done_valid),
    .early_done_port   (early_done_port),
    .status_valid      (status_valid),
    .status_voq        (status_voq),
    .config_valid      (config_valid),
    .config_voq        (config_voq),
    .config_accepted   (config_accepted),
    .bank_room_one     (bank_room_one),
    .bank_room_two     (bank_room_two),
    .bank_status_valid (bank_status_valid),
    .bank_pick_valid   (bank_pick_valid),
    .bank_config_valid (bank_config_valid),
    .pick_voq          (pick_voq),
    .bank_pick_voq     (bank_pick_voq),
    .result_valid      (result_valid),
    .result_read       (result_read),
    .result_credit     (result_credit),
    .result_stay       (result_stay),
    .result_voq        (result_voq),
    .result_state      (result_state),
    .result_pop        (result_pop),
    .response_valid    (response_valid),
    .response_address  (response_address),
    .response_data     (response_data),
    .response_taken    (response_taken),
    .merge_valid       (merge_valid),
    .merge_pick        (merge_pick),
    .merge_credit      (merge_credit),
    .merge_stay        (merge_stay),
    .merge_voq         (merge_voq),
    .merge_response    (merge_response),
    .merge_address     (merge_address),
    .merge_data        (merge_data),
    .flow_read_done    (flow_read_done)
  );

  for (genvar index = 0; index < 8; index++) begin : gen_bank
    fvs_bank #(
      .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH),
      .BANK_INDEX       (index)
    ) u_bank (
      .clk            (clk_core),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .init_valid     (init_valid),
      .init_address   (init_address),
      .status_valid   (bank_status_valid[index]),
      .status_row     (status_voq[12:5]),
      .status_slot    (status_voq[4:3]),
      .status_value   (status_value),
      .pick_valid     (bank_pick_valid[index]),
      .pick_row       (bank_pick_voq[13 * index + 5 +: 8]),
      .pick_slot      (bank_pick_voq[13 * index + 3 +: 2]),
      .config_valid   (bank_config_valid[index]),
      .config_read    (config_read),
      .config_row     (config_voq[12:5]),
      .config_slot    (config_voq[4:3]),
      .config_weight  (config_weight),
      .room_one       (bank_room_one[index]),
      .room_two       (bank_room_two[index]),
      .result_valid   (result_valid[index]),
      .result_read    (result_read[index]),
      .result_credit  (result_credit[index]),
      .result_stay    (result_stay[index]),
      .result_voq     (result_voq[13 * index +: 13]),
      .result_state   (result_state[16 * index +: 16]),
      .result_pop     (result_pop[index]),
      .operation_done (bank_operations[index]),
      .idle           (bank_idle[index])
    );
  end

  // Credit output
  fvs_credit_out u_credit_out (
    .clk_core               (clk_core),
    .core_clear             (core_clear),
    .flush                  (core_flush),
    .pick_reserve           (pick_start),
    .config_reserve_request (config_reserve_request),
    .config_reserve_grant   (config_reserve_grant),
    .pick_slot_ready        (pick_slot_ready),
    .early_release          (early_done_valid),
    .merge_valid            (merge_valid),
    .merge_credit           (merge_credit),
    .merge_response         (merge_response),
    .merge_voq              (merge_voq),
    .merge_address          (merge_address),
    .merge_data             (merge_data),
    .credit_written         (credit_written),
    .clk_fab                (clk_fab),
    .fab_clear              (fab_clear),
    .fab_open               (fab_open),
    .crd_valid              (crd_valid),
    .crd_data               (crd_data),
    .crd_ready              (crd_ready)
  );

  assign drained = !picks_in_flight & config_idle & (bank_idle == 8'hff);

  // Assertions

  // Pick-to-credit latency: a pick that found its bank idle and whose result never waited at
  // the merge writes its credit in stage 9. The age is 1 in stage 2, so it is 7 in stage 9.
  logic [3:0]  pick_age [16];
  logic [15:0] pick_unobstructed;
  logic [2:0]  pick_bank;

  assign pick_bank = pick_voq[2:0] ^ pick_voq[8:6] ^ pick_voq[11:9];

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 16; port++) begin
      if (pick_valid && (pick_port == 4'(port))) begin
        pick_age[port] <= 4'd1;
        pick_unobstructed[port] <= 1'b1;
      end else begin
        if (pick_age[port] != 4'd15) begin
          pick_age[port] <= pick_age[port] + 4'd1;
        end
        if (select_valid && (select_port == 4'(port))) begin
          if (!bank_idle[pick_bank] || (bank_status_valid != 8'd0) || !bank_pick_valid[pick_bank]
              || (bank_pick_voq[13 * pick_bank +: 13] != pick_voq)) begin
            pick_unobstructed[port] <= 1'b0;
          end
        end
        for (int bank = 0; bank < 8; bank++) begin
          if (result_valid[bank] && !result_pop[bank] && !result_read[bank] && (result_voq[13 * bank + 9 +: 4] == 4'(port))) begin
            pick_unobstructed[port] <= 1'b0;
          end
        end
      end
    end
  end

  pick_to_credit_within_nine: assert property (@(posedge clk_core) disable iff (core_reset)
    credit_written && pick_unobstructed[merge_voq[12:9]] |-> pick_age[merge_voq[12:9]] <= 4'd7);

  pick_reaches_stage_five: assert property (@(posedge clk_core) disable iff (core_reset)
    $past(pick_start, 4) |-> select_valid);

endmodule
