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

  logic rise_data;
  logic fall_data;
  logic fall_hold;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  // D1 is held over the falling edge so the pad never shows a half-updated pair
  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_hold <= 1'b0;
    else
      fall_hold <= fall_data;

  assign Q = SCLK ? rise_data : fall_hold;

endmodule
