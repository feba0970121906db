// Behavioural model of the ECP5 DCCA primary clock buffer; CE passes while
// CLKI is low, so that the gated clock has no runt pulses, and a buffer with
// CE tied high passes a level that never toggles as well (the core reset)
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enabled;

  always_latch
    if (!CLKI)
      enabled = CE;

  assign CLKO = CLKI & enabled;

endmodule
