// Fabric-domain reset and flush controller.
// The fabric side asks the core for a flush while rst_fab_n is low and clears its own FIFO
// pointers only while the core holds its side stopped, either because the core is in reset
// (core_request) or because it has drained and acknowledged (core_ack). Every handshake signal
// is a level, so any start state settles once the pins have been held for the minimum length.
module fvs_fab_reset (
  input  logic clk,
  input  logic rst_fab_n,
  input  logic test_mode,
  input  logic core_request,
  input  logic core_ack,
  input  logic core_ready,
  output logic fab_request,
  output logic fab_reset,
  output logic fab_clear,
  output logic fab_ack,
  output logic fab_open
);

  logic pin_request;
  logic core_request_sync;
  logic core_ack_sync;
  logic core_ready_sync;
  logic request_q;
  logic ack_q;

  fvs_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_pin_n     (rst_fab_n),
    .test_mode     (test_mode),
    .reset_request (pin_request)
  );

  fvs_sync u_sync_core_request (
    .clk (clk),
    .d   (core_request),
    .q   (core_request_sync)
  );

  fvs_sync u_sync_core_ack (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  fvs_sync u_sync_core_ready (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Handshake registers, gated before the flop so that the crossing starts at a flop
  always_ff @(posedge clk) begin
    request_q <= pin_request & !test_mode;
    ack_q <= core_request_sync & !test_mode;
  end

  assign fab_request = request_q;
  assign fab_reset = (test_mode & !rst_fab_n) | (!test_mode & request_q);

  // The acknowledge leaves one cycle after the clear has begun, so the fabric pointers are at
  // zero before the core can see it
  assign fab_clear = !test_mode & (core_request_sync | core_ack_sync);
  assign fab_ack = ack_q;

  // The port closes on the raw pin request, in the same cycle as fab_request rises
  assign fab_open = !test_mode & core_ready_sync & !pin_request & !request_q & !fab_clear;

endmodule
