// Behavioural model of the ECP5 CLKDIVF, DIV "2.0" or "3.5"
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
  parameter        GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  // counted in input half periods; the 3.5 output is high for four of seven
  localparam int LENGTH = DIV == "3.5" ? 7 : 4;
  localparam int HIGH   = DIV == "3.5" ? 4 : 2;

  int count;

  initial begin
    if (DIV != "2.0" && DIV != "3.5")
      $fatal(1, "CLKDIVF model: DIV %s is not supported", DIV);
    count = 0;
    CDIVX = 1'b0;
  end

  always @(posedge CLKI or negedge CLKI or posedge RST)
    if (RST) begin
      count = 0;
      CDIVX = 1'b0;
    end else begin
      CDIVX = count < HIGH;
      count = count == LENGTH - 1 ? 0 : count + 1;
    end

endmodule
