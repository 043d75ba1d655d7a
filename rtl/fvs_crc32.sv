// CRC-32 (Ethernet, reflected 0x04C11DB7) next state for one 64-bit word, least significant byte first
module fvs_crc32 (
  input  logic [31:0] crc,
  input  logic [63:0] data,
  output logic [31:0] crc_next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // Bit-serial reference unrolled over the word, synthesis flattens it into XOR trees
  always_comb begin
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++) begin
      if (state[0] ^ data[i]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    crc_next = state;
  end

endmodule
