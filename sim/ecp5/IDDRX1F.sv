// Behavioural model of the ECP5 IDDRX1F: the bit taken on a rising edge (Q0)
// and the bit taken on the following falling edge (Q1) appear together on the
// next rising edge
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample;
  logic fall_sample;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0          <= rise_sample;
      Q1          <= fall_sample;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;

endmodule
