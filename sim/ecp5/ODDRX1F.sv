// Behavioural model of the ECP5 ODDRX1F: D0 and D1 are taken on a rising
// edge, D0 drives the pad while SCLK is high and D1 while it is low
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic fall_data;

  // the pad is driven from edge-triggered state only, so it never glitches
  // when SCLK falls
  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      fall_data <= 1'b0;
      Q         <= 1'b0;
    end else if (SCLK) begin
      fall_data <= D1;
      Q         <= D0;
    end else begin
      Q <= fall_data;
    end

endmodule
