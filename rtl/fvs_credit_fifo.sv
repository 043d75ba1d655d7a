// Credit FIFO, 16 x 64 flops, written on clk_core and read on clk_fab.
// Each side keeps a 5-bit binary pointer and a registered Gray copy that the other side
// synchronizes. The read side presents the entry at its pointer on crd_data from flops and
// advances the pointer only on a transfer, so an entry stays counted in wr_used until the
// fabric has taken it. Both clears come from the reset handshake, which holds the other side
// stopped while a pointer returns to zero.
module fvs_credit_fifo (
  input  logic        clk_core,
  input  logic        wr_clear,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [4:0]  wr_used,

  input  logic        clk_fab,
  input  logic        rd_clear,
  input  logic        rd_open,
  output logic        crd_valid,
  output logic [63:0] crd_data,
  input  logic        crd_ready
);

  localparam int DEPTH = 16;

  logic [63:0] storage [DEPTH];
  logic [4:0]  rd_gray_q;

  // Write side
  logic       write;
  logic [4:0] wr_bin_q;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray_q;
  logic [4:0] wr_used_q;
  logic [4:0] rd_gray_sync;
  logic [4:0] rd_bin_sync;

  assign write = wr_valid & !wr_clear;
  assign wr_bin_next = wr_bin_q + {4'd0, write};

  always_ff @(posedge clk_core) begin
    if (write) begin
      storage[wr_bin_q[3:0]] <= wr_data;
    end
  end

  fvs_sync #(.WIDTH(5)) u_sync_rd_gray (
    .clk (clk_core),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_bin_sync[i] = ^(rd_gray_sync >> i);
    end
  end

  // Report full while clearing so that nothing is reserved against a moving pointer
  always_ff @(posedge clk_core) begin
    if (wr_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      wr_used_q <= 5'(DEPTH);
    end else begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      wr_used_q <= wr_bin_next - rd_bin_sync;
    end
  end

  assign wr_used = wr_used_q;

  // Slots are reserved before a pick starts, so a write to a full FIFO is a lost credit
  credit_fifo_overflow: assert property (@(posedge clk_core) disable iff (wr_clear) !(wr_valid && wr_used_q == 5'(DEPTH)));

  // Read side
  logic [4:0]  rd_bin_q;
  logic [4:0]  rd_bin_plus;
  logic [4:0]  rd_gray_plus;
  logic [4:0]  wr_gray_sync;
  logic        crd_valid_q;
  logic [63:0] crd_data_q;
  logic        take;
  logic        current_ready;
  logic        following_ready;
  logic [63:0] current_entry;
  logic [63:0] following_entry;

  fvs_sync #(.WIDTH(5)) u_sync_wr_gray (
    .clk (clk_fab),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  // Both candidates are prepared from flops, so crd_ready only steers the last mux
  assign rd_bin_plus = rd_bin_q + 5'd1;
  assign rd_gray_plus = rd_bin_plus ^ (rd_bin_plus >> 1);
  assign current_ready = rd_gray_q != wr_gray_sync;
  assign following_ready = rd_gray_plus != wr_gray_sync;
  assign current_entry = storage[rd_bin_q[3:0]];
  assign following_entry = storage[rd_bin_plus[3:0]];

  assign take = crd_valid_q & crd_ready;

  always_ff @(posedge clk_fab) begin
    if (rd_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      crd_valid_q <= 1'b0;
    end else if (take) begin
      rd_bin_q <= rd_bin_plus;
      rd_gray_q <= rd_gray_plus;
      crd_valid_q <= rd_open & following_ready;
    end else begin
      crd_valid_q <= rd_open & current_ready;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (take & following_ready) begin
      crd_data_q <= following_entry;
    end else if (!crd_valid_q & current_ready) begin
      crd_data_q <= current_entry;
    end
  end

  assign crd_valid = crd_valid_q;
  assign crd_data = crd_data_q;

endmodule
