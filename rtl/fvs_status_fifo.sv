// Status FIFO, 64 x 64 on the two-clock register file, written on clk_fab and read on clk_core.
// Gray copies of both 7-bit pointers cross through fvs_sync. The read side fetches ahead into a
// four-entry queue so that the macro read and its output register stay hidden, and one entry
// can be popped in every core cycle. The fetch pointer is what the write side sees, so an entry
// is free again as soon as it has left the macro.
module fvs_status_fifo (
  input  logic        clk_fab,
  input  logic        wr_clear,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [6:0]  wr_free,

  input  logic        clk_core,
  input  logic        rd_clear,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready
);

  localparam int DEPTH = 64;
  localparam int QUEUE_DEPTH = 4;

  logic [6:0]  wr_gray_q;
  logic [6:0]  fetch_gray_q;
  logic        issue;
  logic [5:0]  read_address;
  logic [63:0] ram_rdata;

  // Write side
  logic       write;
  logic [6:0] wr_bin_q;
  logic [6:0] wr_bin_next;
  logic [6:0] wr_free_q;
  logic [6:0] rd_gray_sync;
  logic [6:0] rd_bin_sync;

  assign write = wr_valid & !wr_clear;
  assign wr_bin_next = wr_bin_q + {6'd0, write};

  fvs_sync #(.WIDTH(7)) u_sync_rd_gray (
    .clk (clk_fab),
    .d   (fetch_gray_q),
    .q   (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rd_bin_sync[i] = ^(rd_gray_sync >> i);
    end
  end

  // Report no room while clearing, the read pointer may still be moving to zero
  always_ff @(posedge clk_fab) begin
    if (wr_clear) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      wr_free_q <= '0;
    end else begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      wr_free_q <= 7'(DEPTH) - (wr_bin_next - rd_bin_sync);
    end
  end

  assign wr_free = wr_free_q;

  // The writer must leave room, an overflow would overwrite an entry not yet fetched
  status_fifo_overflow: assert property (@(posedge clk_fab) disable iff (wr_clear) !(wr_valid && wr_free_q == 7'd0));

  fvs_sram_64x64 u_ram (
    .wclk  (clk_fab),
    .wen   (write),
    .waddr (wr_bin_q[5:0]),
    .wdata (wr_data),
    .rclk  (clk_core),
    .ren   (issue),
    .raddr (read_address),
    .rdata (ram_rdata)
  );

  // Read side
  logic [6:0]  wr_gray_sync;
  logic [6:0]  fetch_bin_q;
  logic [6:0]  fetch_bin_next;
  logic [2:0]  slots_q;
  logic        issue_q;
  logic        ram_valid_q;
  logic [63:0] ram_data_q;
  logic [63:0] queue [QUEUE_DEPTH];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;
  logic [2:0]  count_next;
  logic        rd_valid_q;
  logic        pop;

  fvs_sync #(.WIDTH(7)) u_sync_wr_gray (
    .clk (clk_core),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  // Fetch control
  assign pop = rd_valid_q & rd_ready;
  assign issue = !rd_clear & (fetch_gray_q != wr_gray_sync) & (slots_q != 3'(QUEUE_DEPTH));
  assign read_address = fetch_bin_q[5:0];
  assign fetch_bin_next = fetch_bin_q + {6'd0, issue};

  always_ff @(posedge clk_core) begin
    if (rd_clear) begin
      fetch_bin_q <= '0;
      fetch_gray_q <= '0;
      slots_q <= '0;
      issue_q <= 1'b0;
      ram_valid_q <= 1'b0;
    end else begin
      fetch_bin_q <= fetch_bin_next;
      fetch_gray_q <= fetch_bin_next ^ (fetch_bin_next >> 1);
      slots_q <= slots_q + {2'd0, issue} - {2'd0, pop};
      issue_q <= issue;
      ram_valid_q <= issue_q;
    end
  end

  // Macro output register
  always_ff @(posedge clk_core) begin
    ram_data_q <= ram_rdata;
  end

  // Show-ahead queue
  assign count_next = count_q + {2'd0, ram_valid_q} - {2'd0, pop};

  always_ff @(posedge clk_core) begin
    if (ram_valid_q) begin
      queue[tail_q] <= ram_data_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_clear) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      head_q <= head_q + {1'b0, pop};
      tail_q <= tail_q + {1'b0, ram_valid_q};
      count_q <= count_next;
      rd_valid_q <= count_next != 3'd0;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = queue[head_q];

endmodule
