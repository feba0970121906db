// Behavioural model of the ECP5 ODDR71B 7:1 serializer
// The word is taken on SCLK and shifted out on both edges of ECLK, D0 first.
// Both this model and the CLKDIVF model count ECLK edges from the end of
// RST, so a serializer and its divider released together stay word-aligned.
/* verilator lint_off UNUSEDPARAM */
module ODDR71B #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D6, D5, D4, D3, D2, D1, D0,
  output logic Q
);

  logic [6:0] word;
  logic [6:0] shift;
  int         count;

  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= '0;
    else
      word <= {D6, D5, D4, D3, D2, D1, D0};

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      count <= 0;
      shift <= '0;
      Q     <= 1'b0;
    end else begin
      if (count == 0) begin
        Q     <= word[0];
        shift <= word >> 1;
      end else begin
        Q     <= shift[0];
        shift <= shift >> 1;
      end
      count <= count == 6 ? 0 : count + 1;
    end

endmodule
