// SECDED Hamming encoder
module wb_secded_enc #(
  parameter int DATA_W  = 14,
  parameter int CHECK_W = $clog2(DATA_W + $clog2(DATA_W + 1) + 1) + 1
) (
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  localparam int HAMMING_W = CHECK_W - 1;

  // Data bit i takes the i-th syndrome value that is neither zero nor a power
  // of two, so the Hamming bits themselves own the one-hot syndromes.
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

  logic [HAMMING_W-1:0] hamming;

  for (genvar j = 0; j < HAMMING_W; j++) begin : g_hamming
    localparam logic [DATA_W-1:0] COVER = coverage(j);
    assign hamming[j] = ^(data & COVER);
  end

  // overall parity for double-error detection
  assign check = {^{data, hamming}, hamming};

endmodule
