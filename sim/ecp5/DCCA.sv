// Behavioural model of the ECP5 DCCA primary clock buffer; CE is taken on the
// falling edge so that the gated clock has no runt pulses
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enabled;

  initial enabled = 1'b0;

  always @(negedge CLKI)
    enabled <= CE;

  assign CLKO = CLKI & enabled;

endmodule
