// Reset pin synchronizer, bypassed in test mode
module fvs_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic reset_request
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
  end

  // In test mode the pin drives the reset directly so that capture cycles control it
  assign reset_request = (test_mode & !rst_pin_n) | (!test_mode & !stage2_q);

endmodule
