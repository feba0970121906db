// Clock gate, ECP5 version on a DCCA
// Every gate takes one primary clock buffer and one primary clock net, of
// which the device has few, so gates belong on whole domains only.
module wb_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  DCCA gate (.CLKI(clk), .CE(enable), .CLKO(gated_clk));

endmodule
