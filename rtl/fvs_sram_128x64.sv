// 128 x 64 register file, one read and one bit-masked write port on one clock
module fvs_sram_128x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
