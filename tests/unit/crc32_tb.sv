// Unit test of fvs_crc32 against the zlib vectors in tests/cases
`timescale 1ns / 1ps
module crc32_tb;

  localparam int VECTOR_WORDS = 4096;
  localparam logic [63:0] END_OF_VECTORS = '1;
  localparam logic [63:0] UNREAD = 64'hDEAD_0000_0000_BEEF;

  logic [63:0] vector_words [VECTOR_WORDS];
  logic [31:0] crc;
  logic [63:0] data;
  logic [31:0] crc_next;
  string       vector_file;
  int          index;
  int          count;
  int          passed;
  int          failed;

  fvs_crc32 dut (
    .crc      (crc),
    .data     (data),
    .crc_next (crc_next)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/crc32_vectors.hex";
    end
    foreach (vector_words[i]) begin
      vector_words[i] = UNREAD;
    end
    $readmemh(vector_file, vector_words);
    passed = 0;
    failed = 0;
    index = 0;

    while (vector_words[index] != END_OF_VECTORS) begin
      if (vector_words[index] == UNREAD || index >= VECTOR_WORDS - 1) begin
        $display("FAIL: vector file %s unreadable or not terminated at word %0d", vector_file, index);
        $fatal(1);
      end
      count = int'(vector_words[index]);
      index++;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++) begin
        data = vector_words[index];
        #1;
        crc = crc_next;
        index++;
      end
      if (~crc == vector_words[index][31:0]) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL: vector ending at word %0d: crc %08x, expected %08x", index, ~crc, vector_words[index][31:0]);
      end
      index++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
