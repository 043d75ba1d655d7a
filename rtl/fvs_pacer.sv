// Port pacer: one token bucket a port, in units of 1/65,536 credit, capped at two credits
module fvs_pacer (
  input  logic         clk,
  input  logic         reset,
  input  logic [15:0]  paced,
  input  logic [255:0] rate,
  input  logic         charge_valid,
  input  logic [3:0]   charge_port,
  output logic [15:0]  port_ready
);

  logic       charge_valid_q;
  logic [3:0] charge_port_q;

  // The charge is applied one cycle after the credit write to keep the merge off the bucket
  // adders. Until then the port needs two credits in its bucket to be ready.
  always_ff @(posedge clk) begin
    if (reset) begin
      charge_valid_q <= 1'b0;
    end else begin
      charge_valid_q <= charge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (charge_valid) begin
      charge_port_q <= charge_port;
    end
  end

  // A bucket holds at most 2^17 and gains less than 2^16 a cycle, so the sum fits in 18 bits and
  // a charge never has to be capped
  for (genvar port = 0; port < 16; port++) begin : gen_bucket
    logic [17:0] level_q;
    logic [17:0] filled;
    logic        charge;

    assign charge = charge_valid_q & (charge_port_q == 4'(port));
    assign filled = level_q + (paced[port] ? {2'b00, rate[16 * port +: 16]} : 18'd0);

    // A port that was unpaced at its pick can be charged from an empty bucket, so the charge stops at zero
    always_ff @(posedge clk) begin
      if (reset) begin
        level_q <= 18'd0;
      end else if (charge) begin
        level_q <= (filled[17:16] == 2'd0) ? 18'd0 : {filled[17:16] - 2'd1, filled[15:0]};
      end else begin
        level_q <= filled[17] ? 18'h20000 : filled;
      end
    end

    assign port_ready[port] = !paced[port] | (charge ? level_q[17] : (level_q[17:16] != 2'b00));
  end

endmodule
