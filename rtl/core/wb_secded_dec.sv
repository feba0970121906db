// SECDED Hamming decoder
module wb_secded_dec #(
  parameter int DATA_W  = 14,
  parameter int CHECK_W = $clog2(DATA_W + $clog2(DATA_W + 1) + 1) + 1
) (
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [DATA_W-1:0]  data_out,
  output logic               corrected,
  output logic               uncorrectable
);

  localparam int HAMMING_W = CHECK_W - 1;

  // same column assignment as wb_secded_enc
  function automatic int syndrome_of(input int column);
    int value;
    value = 2;
    for (int index = 0; index <= column; index++) begin
      value++;
      while ((value & (value - 1)) == 0)
        value++;
    end
    return value;
  endfunction

  function automatic logic [DATA_W-1:0] coverage(input int bit_index);
    coverage = '0;
    for (int column = 0; column < DATA_W; column++)
      coverage[column] = 1'((syndrome_of(column) >> bit_index) & 1);
  endfunction

  // syndrome and parity
  logic [HAMMING_W-1:0] syndrome;
  logic                 parity_error;

  for (genvar j = 0; j < HAMMING_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] COVER = coverage(j);
    assign syndrome[j] = ^(data & COVER) ^ check[j];
  end

  assign parity_error = ^{data, check};

  // single-bit repair
  // The flip ignores the parity bit to keep the data path short. A double
  // error can then flip a third bit, but that word is flagged uncorrectable
  // and its data is not used.
  logic [DATA_W-1:0] flip;

  for (genvar i = 0; i < DATA_W; i++) begin : g_flip
    localparam logic [HAMMING_W-1:0] COLUMN = HAMMING_W'(syndrome_of(i));
    assign flip[i] = syndrome == COLUMN;
  end

  assign data_out = data ^ flip;

  // An odd error count whose syndrome names no bit of the word has at least
  // three flips, so it is reported as uncorrectable rather than ignored.
  logic check_bit_hit;

  always_comb begin
    check_bit_hit = syndrome == '0;
    for (int j = 0; j < HAMMING_W; j++)
      if (syndrome == HAMMING_W'(1 << j))
        check_bit_hit = 1'b1;
  end

  assign corrected     = parity_error && (check_bit_hit || |flip);
  assign uncorrectable = parity_error ? !(check_bit_hit || |flip) : syndrome != '0;

endmodule
