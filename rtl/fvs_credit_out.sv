// Credit output: slot reservation, credit and response formatting, and the credit FIFO.
// A pick or a config read reserves its slot before it starts, so a merged result always finds
// room. Every merged result uses up its reservation, by a write or, without a credit or under
// flush, by a release.
module fvs_credit_out (
  input  logic        clk_core,
  input  logic        core_clear,
  input  logic        flush,

  input  logic        pick_reserve,
  input  logic        config_reserve_request,
  output logic        config_reserve_grant,
  output logic        pick_slot_ready,
  input  logic        early_release,

  input  logic        merge_valid,
  input  logic        merge_credit,
  input  logic        merge_response,
  input  logic [12:0] merge_voq,
  input  logic [15:0] merge_address,
  input  logic [31:0] merge_data,
  output logic        credit_written,

  input  logic        clk_fab,
  input  logic        fab_clear,
  input  logic        fab_open,
  output logic        crd_valid,
  output logic [63:0] crd_data,
  input  logic        crd_ready
);

  logic [4:0]  used;
  logic [4:0]  reserved_q;
  logic [5:0]  occupied;
  logic        write;
  logic [63:0] message;

  assign occupied = {1'b0, used} + {1'b0, reserved_q};
  assign config_reserve_grant = config_reserve_request & (occupied < 6'd16);
  assign pick_slot_ready = (occupied + 6'(config_reserve_request)) < 6'd16;

  assign write = merge_valid & (merge_credit | merge_response) & !flush;
  assign credit_written = write & !merge_response;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      reserved_q <= 5'd0;
    end else begin
      reserved_q <= reserved_q + 5'(pick_reserve) + 5'(config_reserve_grant) - 5'(early_release) - 5'(merge_valid);
    end
  end

  assign message = merge_response ? {2'b10, 14'd0, merge_address, merge_data} : {2'b01, 49'd0, merge_voq};

  fvs_credit_fifo u_credit_fifo (
    .clk_core  (clk_core),
    .wr_clear  (core_clear),
    .wr_valid  (write),
    .wr_data   (message),
    .wr_used   (used),
    .clk_fab   (clk_fab),
    .rd_clear  (fab_clear),
    .rd_open   (fab_open),
    .crd_valid (crd_valid),
    .crd_data  (crd_data),
    .crd_ready (crd_ready)
  );

  // Assertions: every reserved slot is written or released exactly once
  reservation_never_negative: assert property (@(posedge clk_core) disable iff (core_clear)
    {1'b0, reserved_q} + 6'(pick_reserve) + 6'(config_reserve_grant) >= 6'(early_release) + 6'(merge_valid));

  reservation_within_fifo: assert property (@(posedge clk_core) disable iff (core_clear)
    reserved_q <= 5'd16 && occupied <= 6'd16);

  write_has_room: assert property (@(posedge clk_core) disable iff (core_clear)
    write |-> used < 5'd16);

endmodule
