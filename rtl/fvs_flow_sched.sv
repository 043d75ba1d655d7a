// Flow scheduler, pick stages 2 to 4, with the active bitmap and the row-active flags.
// Stage 2 reads the pick's bitmap row and its round-robin pointer, stage 3 registers the macro
// data and the pointer's mask, and stage 4 finds the first active source at or after the pointer.
// A flag is cleared only when its row read empty and no set-write reached the row from the
// read cycle on, because the macro returns the old row on a same-cycle read and write.
module fvs_flow_sched (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         init_valid,
  input  logic [6:0]   init_row,

  input  logic         pick_valid,
  input  logic [3:0]   pick_port,
  input  logic [2:0]   pick_class,

  input  logic         bitmap_write,
  input  logic [6:0]   bitmap_row,
  input  logic [5:0]   bitmap_source,
  input  logic         bitmap_set,

  input  logic         done_valid,
  input  logic [3:0]   done_port,
  input  logic [2:0]   done_class,
  input  logic [5:0]   done_source,
  input  logic         done_stay,

  output logic [127:0] row_active,
  output logic         select_valid,
  output logic         select_found,
  output logic [3:0]   select_port,
  output logic [2:0]   select_class,
  output logic [5:0]   select_source
);

  logic [6:0]   pick_row;
  logic         set_write;
  logic [127:0][5:0] pointers;
  logic         macro_wen;
  logic [6:0]   macro_waddr;
  logic [63:0]  macro_wdata;
  logic [63:0]  macro_wmask;
  logic [63:0]  macro_rdata;

  logic         stage3_valid_q;
  logic [6:0]   stage3_row_q;
  logic [5:0]   stage3_pointer_q;
  logic         stage3_was_set_q;
  logic         stage4_valid_q;
  logic [6:0]   stage4_row_q;
  logic [63:0]  stage4_data_q;
  logic [63:0]  stage4_mask_q;
  logic         stage4_was_set_q;
  logic [63:0]  mask;
  logic [63:0]  masked;
  logic         found;
  logic [5:0]   source;
  logic         clear_flag;
  logic [127:0] row_active_q;

  logic         select_valid_q;
  logic         select_found_q;
  logic [6:0]   select_row_q;
  logic [5:0]   select_source_q;

  function automatic logic [5:0] first_of_64(logic [63:0] bits);
    logic [5:0] index;
    index = 6'd0;
    for (int position = 63; position >= 0; position--) begin
      if (bits[position]) begin
        index = 6'(position);
      end
    end
    return index;
  endfunction

  assign pick_row = {pick_port, pick_class};
  assign set_write = bitmap_write & bitmap_set;

  // Bitmap macro, cleared by init with every bit enabled
  assign macro_wen = init_valid | bitmap_write;
  assign macro_waddr = init_valid ? init_row : bitmap_row;
  assign macro_wdata = {64{!init_valid & bitmap_set}};
  assign macro_wmask = init_valid ? {64{1'b1}} : (64'd1 << bitmap_source);

  fvs_sram_128x64 u_bitmap (
    .clk   (clk),
    .ren   (pick_valid),
    .raddr (pick_row),
    .rdata (macro_rdata),
    .wen   (macro_wen),
    .waddr (macro_waddr),
    .wdata (macro_wdata),
    .wmask (macro_wmask)
  );

  // Stage 2: bitmap read and pointer read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid_q <= 1'b0;
      stage4_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= pick_valid;
      stage4_valid_q <= stage3_valid_q;
      select_valid_q <= stage4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      stage3_row_q <= pick_row;
      stage3_pointer_q <= pointers[pick_row];
      stage3_was_set_q <= set_write & (bitmap_row == pick_row);
    end
  end

  // Stage 3: macro data and pointer mask
  logic stage4_data_clk;

  fvs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage4_data_clk)
  );

  always_ff @(posedge stage4_data_clk) begin
    stage4_data_q <= macro_rdata;
  end

  assign mask = {64{1'b1}} << stage3_pointer_q;

  always_ff @(posedge clk) begin
    if (stage3_valid_q) begin
      stage4_row_q <= stage3_row_q;
      stage4_mask_q <= mask;
      stage4_was_set_q <= stage3_was_set_q | (set_write & (bitmap_row == stage3_row_q));
    end
  end

  // Stage 4: first active source at or after the pointer, wrapping
  assign masked = stage4_data_q & stage4_mask_q;
  assign found = stage4_data_q != 64'd0;
  assign source = (masked != 64'd0) ? first_of_64(masked) : first_of_64(stage4_data_q);
  assign clear_flag = stage4_valid_q & !found & !stage4_was_set_q;

  always_ff @(posedge clk) begin
    if (stage4_valid_q) begin
      select_found_q <= found;
      select_row_q <= stage4_row_q;
      select_source_q <= source;
    end
  end

  // Row-active flags, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      row_active_q <= 128'd0;
    end else begin
      for (int row = 0; row < 128; row++) begin
        if (set_write & (bitmap_row == 7'(row))) begin
          row_active_q[row] <= 1'b1;
        end else if (clear_flag & (stage4_row_q == 7'(row))) begin
          row_active_q[row] <= 1'b0;
        end
      end
    end
  end

  // Round-robin pointers, one clock gate for the eight rows of a port
  for (genvar port = 0; port < 16; port++) begin : gen_pointer
    logic            pointer_clk;
    logic [7:0][5:0] pointer_q;

    fvs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (done_valid & (done_port == 4'(port)))),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        if (reset) begin
          pointer_q[class_index] <= 6'd0;
        end else if (done_class == 3'(class_index)) begin
          pointer_q[class_index] <= done_stay ? done_source : done_source + 6'd1;
        end
      end
    end

    assign pointers[8 * port +: 8] = pointer_q;
  end

  assign row_active = row_active_q;
  assign select_valid = select_valid_q;
  assign select_found = select_found_q;
  assign select_port = select_row_q[6:3];
  assign select_class = select_row_q[2:0];
  assign select_source = select_source_q;

  // Assertions

  // Shadow of the bitmap contents, kept for the row-active check only
  logic [63:0] shadow_row [128];

  always_ff @(posedge clk) begin
    if (macro_wen) begin
      shadow_row[macro_waddr] <= (shadow_row[macro_waddr] & ~macro_wmask) | (macro_wdata & macro_wmask);
    end
  end

  // A row with any bit set keeps its flag once the pick that read it retires
  row_flag_kept: assert property (@(posedge clk) disable iff (reset)
    stage4_valid_q |=> (shadow_row[select_row_q] == 64'd0) || row_active_q[select_row_q]);

  no_pick_during_init: assert property (@(posedge clk) disable iff (reset)
    init_valid |-> !pick_valid && !bitmap_write);

endmodule
