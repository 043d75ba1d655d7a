// Update pipeline: pops the status FIFO, applies status entries to the bitmap and their bank,
// and passes packet entries to the config unit
module fvs_update (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        config_busy,

  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rd_ready,

  input  logic [7:0]  bank_room,
  output logic        status_valid,
  output logic [12:0] status_voq,
  output logic [1:0]  status_value,

  output logic        bitmap_write,
  output logic [6:0]  bitmap_row,
  output logic [5:0]  bitmap_source,
  output logic        bitmap_set,

  output logic        entry_valid,
  output logic [1:0]  entry_tag,
  output logic [61:0] entry_data,

  output logic [31:0] status_count
);

  logic        is_status;
  logic [2:0]  bank;
  logic        pop;
  logic [31:0] status_count_q;
  logic        status_event_q;

  assign is_status = rd_data[63:62] == 2'b00;
  assign status_voq = rd_data[12:0];
  assign status_value = rd_data[17:16];
  assign bank = status_voq[2:0] ^ status_voq[8:6] ^ status_voq[11:9];

  // Everything waits while a packet executes, so that later status follows its commands
  assign rd_ready = enable & !config_busy & (!is_status | bank_room[bank]);
  assign pop = rd_valid & rd_ready;

  assign status_valid = pop & is_status;
  assign bitmap_write = status_valid;
  assign bitmap_row = status_voq[12:6];
  assign bitmap_source = status_voq[5:0];
  assign bitmap_set = status_value != 2'd0;

  assign entry_valid = pop & !is_status;
  assign entry_tag = rd_data[63:62];
  assign entry_data = rd_data[61:0];

  // The count runs one cycle behind the pop to keep the pop logic off the carry chain. A read
  // of the counter waits at least two cycles behind the packet's end entry, so it never sees the lag.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_event_q <= 1'b0;
      status_count_q <= 32'd0;
    end else begin
      status_event_q <= status_valid;
      if (status_event_q) begin
        status_count_q <= status_count_q + 32'd1;
      end
    end
  end

  assign status_count = status_count_q;

endmodule
