// Memory clear after core reset: one bank row and one bitmap row a cycle, then init_done
module fvs_init (
  input  logic       clk,
  input  logic       reset,
  output logic       init_valid,
  output logic [7:0] init_address,
  output logic       init_done
);

  logic       running_q;
  logic       done_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      address_q <= 8'd0;
    end else if (running_q) begin
      address_q <= address_q + 8'd1;
      if (address_q == 8'd255) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
      end
    end else if (!done_q) begin
      running_q <= 1'b1;
    end
  end

  assign init_valid = running_q;
  assign init_address = address_q;
  assign init_done = done_q;

endmodule
