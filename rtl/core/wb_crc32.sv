// CRC-32 step (IEEE 802.3 polynomial, reflected), least significant data bit first
module wb_crc32 #(
  parameter int DATA_W = 8
) (
  input  logic [31:0]       crc,
  input  logic [DATA_W-1:0] data,
  output logic [31:0]       next
);

  always_comb begin
    next = crc;
    for (int i = 0; i < DATA_W; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
  end

endmodule
