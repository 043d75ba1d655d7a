// Core-domain reset and flush controller.
// A core pin reset freezes the core at once but resets the core logic only after the fabric
// side has closed its ports and cleared its pointers (fab_ack). A fabric reset makes the core
// flush, and once the core has drained it acknowledges and clears its own pointers. Every
// handshake signal is a level, so any start state settles once the pins have been held for
// the minimum length.
module fvs_core_reset (
  input  logic clk,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic fab_request,
  input  logic fab_ack,
  input  logic drained,
  input  logic init_done,
  output logic core_request,
  output logic core_reset,
  output logic core_freeze,
  output logic core_flush,
  output logic core_ack,
  output logic core_clear,
  output logic core_ready
);

  logic pin_request;
  logic fab_request_sync;
  logic fab_ack_sync;
  logic request_q;
  logic reset_q;
  logic flush_q;
  logic ack_q;
  logic ready_q;

  fvs_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_pin_n     (rst_core_n),
    .test_mode     (test_mode),
    .reset_request (pin_request)
  );

  fvs_sync u_sync_fab_request (
    .clk (clk),
    .d   (fab_request),
    .q   (fab_request_sync)
  );

  fvs_sync u_sync_fab_ack (
    .clk (clk),
    .d   (fab_ack),
    .q   (fab_ack_sync)
  );

  // Signals to the fabric are gated before their flops so that each crossing starts at a flop
  always_ff @(posedge clk) begin
    request_q <= pin_request & !test_mode;
    reset_q <= fab_ack_sync;
    flush_q <= fab_request_sync;
    ack_q <= !test_mode & fab_request_sync & flush_q & (drained | ack_q);
    ready_q <= !test_mode & init_done & !pin_request & !fab_ack_sync & !fab_request_sync;
  end

  assign core_request = request_q;
  assign core_ack = ack_q;
  assign core_ready = ready_q;

  // Core-domain controls
  assign core_reset = (test_mode & !rst_core_n) | (!test_mode & reset_q);
  assign core_freeze = !test_mode & (request_q | reset_q);
  assign core_flush = !test_mode & flush_q;
  assign core_clear = !test_mode & (reset_q | ack_q);

endmodule
